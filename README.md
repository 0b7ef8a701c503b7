# Afognak-RSE

Afognak-RSE is a four-lane ring reduce-scatter engine for one quarter of a
64-port scale-up switch, in ASAP7 at 1.1 GHz (909 ps). Each lane takes
256-bit flits from the previous ring hop, adds the contribution that the
port's DMA has staged (FP32, or BF16 widened, added exactly and rounded once),
and sends the result on. A shared tracker counts every chunk's flits, moves
chunks from reduce-scatter to all-gather and releases parked flits. The lane
partition `rse_lane` is hardened once and placed four times in the block top
`rse_top`, which also carries a 530-bit pass-through bus in two register
stages.

![placed top](runs/images/rse_top_place.png)

The picture shows the placed top: four lanes (blue) stacked north to south, the
pass-through stages (orange) in their channels and the top logic with its two
SRAMs in the west column.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
protocol models in `doc/protocol_models.rst`. Every run that produced a figure
below is recorded in `runs/`.

## Targets and results

The table gives each target with the figure measured so far, the run that
measured it and the commit of that run. Figures that rest on the typical-only
SRAM views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps_min`) | at least 281.6 Gb/s | 281.63 Gb/s | bench `workload`, commit 1c165b3 |
| Staged reduce latency (`bench_reduce_latency_cycles`) | at most 11 cycles | 8 cycles | bench `workload`, commit 1c165b3 |
| Lane setup at SS after placement | WNS no worse than -45 ps | -48.3 ps, TNS -201.8 ps, missed by 3.3 ps (estimate) | `runs/lane_place.rst` |
| Top setup at SS after placement | WNS no worse than -45 ps | 0.0 ps, lane from its placed abstract (estimate) | `runs/top_place.rst` |
| SLVT share | at most 28% of cells | lane 1.8% of 51,427 cells | placed lane, `flow/common/vt_count.tcl` |
| Scan chains | at most 700 flops | 17 lane chains of 667 to 668 | placed lane, `scripts/check_layout.py` |
| Static IR drop at 1.25 x peak | 3% per rail | not measured yet | |
| Tracker lookup and update | one cycle | held by assertions in every bench run | bench |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | not run yet: the block is placed, not routed | |

## Status

The block is not signed off. Both levels are synthesized and placed at full
size, and sign-off's lock, design and bench checks pass on both levels. The
following are open:

- clock trees, routing, GDS, the full sign-off run and the IR analysis of both
  levels;
- mutants: with no mutant on, the `tracker` run fails on the RTL as Yosys
  reads it, so no mutant is drawn yet (`runs/bench.rst`);
- coverage and gate-level simulation, not run yet;
- `signoff --early` on the top, which needs a top netlist that CI can build
  without the placed lane;
- the lane's placed setup, 3.3 ps short of the placement target, with the
  parking free-entry search as the critical path;
- the lane's synthesized size (50,935 cells with buffers) against the
  specification's ceiling of 50,000 cells, not yet judged by sign-off's size
  check.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS signs a level off), and OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3. `make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design and bench checks of both levels, the lane's flow through global placement with its checks and the layout check, and `signoff --early` on the placed lane |
| `tb/run.sh` | builds the top-level testbench once and runs all twelve runs |
| `make model` | the reference model's self-test and both protocol models (about 9 minutes) |
| `make lane-place`, `make top-place` | each level through detailed placement, restarting from the last stage whose inputs changed |
| `make checks` | the project's own checks of the final layouts: scan shift through every chain, reset to known control outputs, flat timing across the lane boundaries, the top's layout targets and clock slew (results in `build/checks/`) |
| `make checks-selftest` | feeds each of those checks one bad input, which it must fail |

Build products go to `build/`, which is not committed.
