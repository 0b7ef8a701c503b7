#!/usr/bin/env python3
# ------------------------------------------------------------------
# checks_selftest.py    each check fed a bad input must fail
# ------------------------------------------------------------------

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
LANE_DB = ROOT / "build/rse_lane/main/results/asap7/rse_lane/base/3_place.odb"
TOP_DB = ROOT / "build/rse_top/main/results/asap7/rse_top/base/3_place.odb"

# ==================================================================
# bad inputs
# ==================================================================


def short_chains(folder):
    """A lane of 17 chains of two flops, whose chain 5 holds a third
    flop that the stitch report leaves out."""
    lines = ["module rse_lane (clk, scan_enable, test_mode, scan_in, scan_out);",
             " input clk;", " input scan_enable;", " input test_mode;",
             " input [16:0] scan_in;", " output [16:0] scan_out;"]
    rows = ["# chain position flop inverted_at_scan_out"]
    for chain in range(17):
        net = f"scan_in[{chain}]"
        for position in range(3 if chain == 5 else 2):
            name = f"flop_{chain}_{position}"
            lines.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK(clk), .D(test_mode), .QN(link_{chain}_{position}), "
                         f".SE(scan_enable), .SI({net}));")
            net = f"link_{chain}_{position}"
            if position < 2:
                rows.append(f"{chain} {position} {name} {1 - position}")
        lines.append(f" BUFx2_ASAP7_75t_L out_{chain} (.A({net}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    (folder / "short_chains.v").write_text("\n".join(lines) + "\n")
    (folder / "short_chains.rpt").write_text("\n".join(rows) + "\n")
    return ["scan_shift.py", "--level", "lane", "--netlist", folder / "short_chains.v",
            "--chains", folder / "short_chains.rpt", "--out", folder / "scan_shift"]


def unreset_output(folder):
    """A lane whose csr_busy comes from a flop that no reset reaches."""
    (folder / "unreset.v").write_text("""module rse_lane (clk, rst_n, csr_busy, ring_out_data, ring_out_hdr, scan_out);
 input clk;
 input rst_n;
 output csr_busy;
 output [1:0] ring_out_data;
 output [1:0] ring_out_hdr;
 output [0:0] scan_out;
 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L busy_q (.CLK(clk), .D(busy_n), .QN(busy_n), .SE(low), .SI(low));
 INVx1_ASAP7_75t_L busy_out (.A(busy_n), .Y(csr_busy));
endmodule
""")
    return ["reset_sim.py", "--level", "lane", "--source", "netlist", "--netlist", folder / "unreset.v",
            "--out", folder / "reset_sim"]


SPEF_HEADER = "\n".join(['*SPEF "IEEE 1481-1998"', '*DESIGN "{0}"', '*DATE "none"', '*VENDOR "none"',
                         '*PROGRAM "none"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
                         "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                         "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""])


def spef(design, nets):
    """SPEF text of nets given as {name: [driver, load, ...]}, where a
    name with a colon is an instance pin and any other a port."""
    text = [SPEF_HEADER.format(design)]
    for name, (driver, *loads) in nets.items():
        text += [f"*D_NET {name} {len(loads):.1f}", "*CONN"]
        text += [f"*{'I' if ':' in node else 'P'} {node} {'O' if node == driver else 'I'}" for node in (driver, *loads)]
        text += ["*CAP"] + [f"{number} {load} 1.0" for number, load in enumerate(loads, 1)]
        text += ["*RES"] + [f"{number} {driver} {load} 0.1" for number, load in enumerate(loads, 1)]
        text += ["*END", ""]
    return "\n".join(text)


def flat_design(folder, stages, dropped=()):
    """Sign-off folders of a top whose flop sends a path through all
    four lanes, a chain of buffers each, back to a second flop. The
    lane nets named in dropped have no parasitics."""
    lane = ["module rse_lane (a, y);", " input a;", " output y;"]
    lane_nets = {"a": ["a", "b0:A"], "y": [f"b{stages - 1}:Y", "y"]}
    for stage in range(stages):
        lane.append(f" BUFx2_ASAP7_75t_L b{stage} (.A({'a' if stage == 0 else f'n{stage - 1}'}), "
                    f".Y({'y' if stage == stages - 1 else f'n{stage}'}));")
        if stage < stages - 1:
            lane_nets[f"n{stage}"] = [f"b{stage}:Y", f"b{stage + 1}:A"]
    top = ["module rse_top (clk, scan_enable);", " input clk;", " input scan_enable;",
           " SDFHx1_ASAP7_75t_L launch (.CLK(clk), .D(back), .QN(l0), .SE(scan_enable), .SI(back));"]
    top_nets = {"clk": ["clk", "launch:CLK", "capture:CLK"], "scan_enable": ["scan_enable", "launch:SE", "capture:SE"],
                "back": ["capture:QN", "launch:D", "launch:SI"], "l4": ["u_lane3:y", "capture:D", "capture:SI"]}
    for number in range(4):
        top.append(f" rse_lane u_lane{number} (.a(l{number}), .y(l{number + 1}));")
        top_nets[f"l{number}"] = ["launch:QN" if number == 0 else f"u_lane{number - 1}:y", f"u_lane{number}:a"]
    top.append(" SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(l4), .QN(back), .SE(scan_enable), .SI(l4));")

    for level, netlist, design, nets in (("top", top, "rse_top", top_nets), ("lane", lane, "rse_lane", lane_nets)):
        (folder / level / "layout").mkdir(parents=True, exist_ok=True)
        (folder / level / "parasitics").mkdir(exist_ok=True)
        (folder / level / "layout" / "final.v").write_text("\n".join(netlist + ["endmodule"]) + "\n")
        kept = {name: pins for name, pins in nets.items() if level == "top" or name not in dropped}
        (folder / level / "parasitics" / "SS.spef").write_text(spef(design, kept))
    (folder / "sdc").mkdir(exist_ok=True)
    (folder / "sdc" / "func.sdc").write_text("create_clock -name clk -period 909 [get_ports clk]\n"
                                             "set_case_analysis 0 [get_ports scan_enable]\n")
    return ["flat_timing.py", "--top-signoff", folder / "top", "--lane-signoff", folder / "lane",
            "--sdc-dir", folder / "sdc", "--modes", "func", "--corners", "slow", "--out", folder / "flat_timing"]


def slow_crossing(folder):
    """A path from a top flop through all four lanes, 40 buffers each,
    back to a top flop: far longer than the 909 ps clock."""
    return flat_design(folder, 40)


def unannotated_lane_net(folder):
    """The same path through 2 buffers a lane, which meets the clock,
    with one lane net missing from the lane's parasitics."""
    return flat_design(folder, 2, dropped=["n0"])


def stray_stage_cell(folder):
    """The placed top with one cell of the first pass-through stage
    moved into lane 0."""
    script = folder / "stray.tcl"
    script.write_text(f"""read_db {TOP_DB}
set block [ord::get_db_block]
set lane [[$block findInst u_lane0] getBBox]
foreach inst [$block getInsts] {{
  if {{[string match u_pass_stage0* [$inst getName]]}} {{
    $inst setLocation [lindex [$inst getLocation] 0] [expr {{([$lane yMin] + [$lane yMax]) / 2}}]
    break
  }}
}}
write_db {folder / 'stray_stage.odb'}
""")
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
                   capture_output=True, timeout=600, check=True)
    return ["check_layout.py", "--level", "top", "--odb", folder / "stray_stage.odb",
            "--config", ROOT / "flow/rse_top/config.mk", "--targets", SCRIPTS / "check_layout_top.toml",
            "--report", folder / "layout_top/summary.txt"]


def hold_cell_to_wrong_lane(folder):
    """The placed top with a hold delay cell on fill0_chunk[2] whose
    output feeds lane 1's pin instead of lane 0's."""
    script = folder / "wrong_lane.tcl"
    script.write_text(f"""read_db {TOP_DB}
set block [ord::get_db_block]
set net [[$block findBTerm {{fill0_chunk[2]}}] getNet]
set pin ""
while {{$pin eq ""}} {{
  set next ""
  foreach iterm [$net getITerms] {{
    set inst [$iterm getInst]
    if {{[$inst getName] eq "u_lane0"}} {{
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
    }} elseif {{[$iterm isInputSignal]}} {{
      set next [[$inst getFirstOutput] getNet]
    }}
  }}
  if {{$pin eq ""}} {{ set net $next }}
}}
set hold [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] stray_hold]
[$hold findITerm A] connect $net
set out [odb::dbNet_create $block stray_hold_net]
[$hold findITerm Y] connect $out
set other [[$block findInst u_lane1] findITerm $pin]
$other disconnect
$other connect $out
write_db {folder / 'wrong_lane.odb'}
""")
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
                   capture_output=True, timeout=600, check=True)
    return ["check_layout.py", "--level", "top", "--odb", folder / "wrong_lane.odb",
            "--config", ROOT / "flow/rse_top/config.mk", "--targets", SCRIPTS / "check_layout_top.toml",
            "--report", folder / "layout_top/summary.txt"]


def no_clock_tree(folder):
    """The placed lane, whose clock net has no tree yet."""
    return ["clock_slew.py", "--level", "lane", "--odb", LANE_DB, "--modes", "func", "--corners", "typical",
            "--out", folder / "clock_slew"]


def stacked_drop(folder):
    """A lane, placed mirrored, whose own worst drop of 9 mV and the
    top's drop of 13 mV over that spot are each within 21 mV but add
    to 22 mV."""
    maps = folder / "maps"
    maps.mkdir(exist_ok=True)
    (maps / "lanes.csv").write_text("instance,orient,x0,y0,x1,y1\nu_lane0,MX,10.0,10.0,60.0,30.0\n")
    for net in ("VDD", "VSS"):
        lane = ["instance,x,y,drop_mv"]
        for column in range(12):
            for row in range(6):
                x, y = 2.0 + 4 * column, 1.5 + 3 * row
                hot = net == "VDD" and (column, row) == (6, 3)
                lane.append(f"cell_{column}_{row},{x:.1f},{y:.1f},{9.0 if hot else 3.0}")
        top = ["owner,instance,x,y,drop_mv"]
        for column in range(10):
            for row in range(4):
                x, y = 12.7 + 5.4 * column, 12.7 + 5.4 * row
                hot = net == "VDD" and abs(x - 36.0) < 6 and abs(y - 20.5) < 6
                top.append(f"u_lane0,tap_{column}_{row},{x:.2f},{y:.2f},{13.0 if hot else 6.0}")
        top += [f"top,cell_{number},{3.0 + 2 * number:.1f},40.0,4.0" for number in range(20)]
        (maps / f"lane_{net}.csv").write_text("\n".join(lane) + "\n")
        (maps / f"top_{net}.csv").write_text("\n".join(top) + "\n")
    return ["ir_map.py", "--maps", maps, "--out", folder / "ir_map"]


def slvt_lane(folder):
    """The placed lane with every cell that has an SLVT twin swapped to
    it."""
    script = folder / "slvt.tcl"
    script.write_text(f"""read_db {LANE_DB}
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {{
  set name [[$inst getMaster] getName]
  if {{![regsub {{_ASAP7_75t_[LR]$}} $name _ASAP7_75t_SL twin]}} continue
  set master [$db findMaster $twin]
  if {{$master ne "NULL"}} {{ $inst swapMaster $master }}
}}
write_db {folder / 'slvt.odb'}
""")
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
                   capture_output=True, timeout=600, check=True)
    return ["vt_share.py", "--level", "lane", "--odb", folder / "slvt.odb", "--limit", "28",
            "--out", folder / "vt"]


# Each case gives the text that its failure must print, so that a
# check which merely cannot run does not count as caught.
CASES = [
    ("scan_shift", short_chains, "flops shifted, report gives"),
    ("reset_sim", unreset_output, "control outputs X or Z after reset"),
    ("flat_timing", slow_crossing, "FAIL  func slow: setup WNS"),
    ("flat_timing_rc", unannotated_lane_net, "FAIL  func slow: 4 loaded nets unannotated"),
    ("check_layout", stray_stage_cell, "outside the channel"),
    ("check_layout_link", hold_cell_to_wrong_lane, "with no pin of their lane on the net: ['fill0_chunk[2]'"),
    ("clock_slew", no_clock_tree, "sinks over"),
    ("ir_map", stacked_drop, "over the limit of"),
    ("vt_share", slvt_lane, "cells, above 28"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="+", help="case names")
    args = parser.parse_args()

    passed = failed = 0
    for name, make, expected in CASES:
        if args.only and name not in args.only:
            continue
        folder = Path(args.out).resolve() / name
        folder.mkdir(parents=True, exist_ok=True)
        start = time.time()
        command = make(folder)
        result = subprocess.run([sys.executable, SCRIPTS / command[0], *map(str, command[1:])],
                                capture_output=True, text=True, timeout=3600)
        output = result.stdout + result.stderr
        (folder / "selftest.log").write_text(output)
        caught = result.returncode != 0 and expected in output
        passed, failed = passed + caught, failed + (not caught)
        verdict = "caught" if caught else f"NOT CAUGHT (exit {result.returncode})"
        case = " ".join(make.__doc__.split())
        print(f"{name:13s} {verdict} in {time.time() - start:.0f} s: {case}")
        if not caught:
            print("    " + "\n    ".join(output.strip().splitlines()[-6:]))
    print(f"checks-selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed else 1


if __name__ == "__main__":
    sys.exit(main())
