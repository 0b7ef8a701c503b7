{
  "top": "rse_top",
  "files": [
    "rtl/common/rse_pkg.sv",
    "rtl/common/rse_clock_gate.sv",
    "rtl/common/rse_sram.sv",
    "rtl/common/rse_sync2.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=park",
      "+test=fillrace",
      "+test=fillstop",
      "+test=release",
      "+test=tracker",
      "+test=vectors",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_axi +seed=5",
      "+test=bist_fault +sram_fault=rse_tb.dut.u_lane2.u_staging.g_bank[1].g_sram[2].u_sram.g_128x64.u_ram",
      "+test=bist_fault +sram_fault=rse_tb.dut.u_lane1.u_parking.u_sram.g_64x256.u_ram"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "rse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_top/config.mk",
    "sdc": [
      "flow/rse_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
