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

![routed top](runs/images/rse_top_route.png)

The picture shows the routed closure top (`top_route_4`): the M8 and M9
supply meshes over the four lanes, which are stacked north to south, the top
logic with its two SRAMs in the west column, the ring pins on the west and
east edges and the pass-through bus on the north and south edges.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
review findings in `doc/design_review.rst` and the protocol models in
`doc/protocol_models.rst`. Every run that produced a figure below is recorded
in `runs/`, the closure pass in `runs/closure.rst`.

The block holds 48,651 synthesized cells in each lane and 25,138 in the top,
about 220,000 in all, and some 260,000 placed standard cells (four lanes of
57,093 and the top's own), counting every cell except well taps, fillers,
decaps and macros. The first estimate of 116,000 placed cells left out the
reduction array's logic (21,740 cells a lane) and the ingress buffer's 16-way
read multiplexer (4,352 cells a lane). The counts by unit are in the
specification, section 8.1, from `scripts/cell_count.py`.

## Targets and results

The table gives each target with the figure measured on the latest layouts,
the run that measured it and the configuration's commit. The lane is the
closure lane after its ECO (`lane_route_3` and `lane_eco_3`, flow of commit
16ef519), signed off in full in `lane_signoff_6` (commit 4c2114f). The top is
the closure top built on it (`top_route_4`, flow of commit 16ef519), judged
before its ECO with `signoff --only` in `top_p4` (commit a06137a). The top's
last full run is `top_signoff_2` on the third-pass top. Figures that rest on
the typical-only SRAM views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps_min`) | at least 281.6 Gb/s | 281.63 Gb/s | `lane_signoff_6` bench |
| Staged reduce latency (`bench_reduce_latency_cycles`) | at most 11 cycles | 8 cycles | `lane_signoff_6` bench |
| Synthesized cells | lane at most 50,000, top at most 32,000 | lane 48,605 (sign-off's count), top 25,138 | `lane_signoff_6`, `top_signoff_2` |
| Die area | lane at most 23,873 um2, top at most 122,618 um2 | 23,872 um2, 122,618 um2 | `lane_signoff_6` goals, `top_signoff_2` figures |
| Routing | no violation | 0 router and deck markers at both levels | `lane_signoff_6`, `top_p4` routing |
| Lane slack at every corner | 0 ps | setup +2.1 ps (SS), hold -0.8 ps at FF on one input (estimate) | `lane_signoff_6` |
| Top slack at every corner | 0 ps | setup -105.9 ps (SS), output setup -62.5 ps, hold -0.1 ps (FF), shift hold -186.2 ps, before the top's ECO (estimate) | `top_p4` |
| Lane slew | 0.32 ns | no pin over | `lane_signoff_6` electrical |
| Top slew | 0.32 ns | 381 pins up to 0.51 ns at SS, before the top's ECO | `top_p4` electrical |
| Lane static IR drop | 0.6% (the lane's share) | 0.48% on VDD and on VSS | `lane_signoff_6` |
| Combined IR drop at 1.25 times peak | 3% at every lane | 2.54% (u_lane0, VDD) on the second-pass lane and third-pass top; not run on the closure layouts (estimate) | `make check-ir-map`, `runs/ir_map.rst` |
| Clock slew at TT | 60 ps | lane 59.0 ps; top 303.7 ps on two scheduler registers | `lane_signoff_6`, `top_p4` |
| Port skew | 45.5 ps | lane 43.3 ps at SS, 49.8 ps at TT, 55.2 ps at FF; top 60.6 ps at SS | `lane_signoff_6`, `top_p4` |
| Mean port-register arrival at SS | budget in specification 5.4 | lane 338.2 ps from its clock pin, top 406.4 ps (829 ps before) | `lane_signoff_6`, `top_p4` |
| Scan chains | at most 700 flops | lane 17 of 659 to 660, top 10 of 409 | layout check of `make lane-ci` (commit 2b89178), top from the third pass |
| Mutants | 26 of 30, 14 of 20 in control | lane 29 and 19, top 28 and 17 | `lane_signoff_6`, `top_signoff_2` |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.1% and 99.2% | `lane_signoff_6`, `top_signoff_2` |
| Memory test on the final netlist | passes | passes at both levels; a fault was injected into 2 of the 38 SRAMs | sign-off `gatesim`, `runs/memory_test.rst` |
| Power at TT on the workload | none | lane 59.3 mW (estimate: SRAMs from their stated figures) | `lane_signoff_6` power |

## Status

The block is not signed off.

- The closure lane (`lane_signoff_6`) ends SIGNOFF OPEN with 26 checks
  passing, among them drc, lvs, ir, electrical, mutants, coverage and gate
  simulation. Two are open: slack, with one input path 0.8 ps short of hold at
  FF, and clocks, with port skew at TT (49.8 ps) and FF (55.2 ps) against
  45.5 ps, while SS passes. The ECO closed setup and every slew miss. The
  ECO with hand-mended hold cells, run on the same lane as the variant
  `eco2`, passes slack at every corner (`lane_p3_eco2`, `--only`: setup
  +0.02 ps, hold +0.8 ps) and has had no full run yet.
- The closure top was routed on that lane and judged before its ECO. Its clock
  insertion fell from 829 to 406 ps and its crossings now pass, but its own
  register tree spreads over 226 ps, and setup (-105.9 ps), slew, port skew
  and clock slew are open. Its ECO (`make top-eco`) and a full sign-off run on
  it have not run. Each open row is in `signoff/pending`.
- Sign-off's IR analysis of the top draws each lane's current at the middle of
  its M6 straps, as its own current file shows (`runs/closure.rst`, section
  11). That row of `signoff/pending` is a `tool:` row, and the own combined
  map (`make check-ir-map`) stands in for it.
- The own checks (scan shift, reset, flat timing, layout targets, clock slew,
  combined IR map) last ran on the second-pass lane and third-pass top and
  have not run on the closure layouts.
- The staging fill queue is down to the one entry it can use, proven by
  `make formal`, and the RTL is otherwise as frozen at commit 81f4fa6.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS signs a level off), and OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, SymbiYosys and Python 3. `make model` also needs the Debian package
`rumur`, and `make record-images` ImageMagick's `convert`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, mutants and coverage checks of both levels, the four-state reset simulation of both levels, the lane's and the top's flows through global placement with the lane's layout check, and `signoff --early` on both placed levels |
| `tb/run.sh` | builds the top-level testbench once and runs all twelve runs |
| `make model` | the reference model's self-test and both protocol models (about 9 minutes) |
| `make formal` | the proofs of the staging fill queue (SymbiYosys) |
| `make lane-place`, `make top-place` | each level through detailed placement, restarting from the last stage whose inputs changed |
| `make lane-final`, `make top-final` | each level to GDS |
| `make lane-eco`, `make top-eco` | the ECO of each routed level: repair of slew, setup and hold on the extracted parasitics (the top's in both modes), routed wires kept, only the touched nets routed again |
| `make check-rc LEVEL=lane WORK=...` | the global-route estimate of every net against sign-off's extraction, and the fit of the layer RC (`FIT=1`) |
| `make handoff` | the block's hand-off views in `build/handoff`: GDS, abstract LEF, one Liberty view a corner (each written in a session of its own), netlists, SPEF and stand-alone SDCs of both modes for each corner |
| `make handoff-check` | reads each hand-off SDC in a plain timing session and compares its port-path slack with sign-off's |
| `make signoff` | both levels to GDS, a full sign-off run of each, then the own checks; fails where any of them fails |
| `make checks` | the project's own checks of the final layouts: scan shift through every chain, reset to known control outputs, flat timing across the lane boundaries, the layout targets of both levels, clock slew and the static IR drop of both levels added at every lane (results in `build/checks/`) |
| `make checks-selftest` | feeds each of those checks one bad input, which it must fail |
| `make record-images` | the pictures in `runs/images` from the flow's final reports |

`LANE_WORK` and `TOP_WORK` name the folder of a run under `build/rse_lane`
and `build/rse_top` (`main` unless given), and `signoff/*.toml` take the same
folder with `-D work=...` and the ECO's results with `-D variant=eco`. The
hand-off SDCs name the register whose clock arrival is nearest the mean at
each corner as the reference of the port budgets, so they need no file of the
sign-off tool. Build products go to `build/`, which is not committed.
