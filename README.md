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

The picture shows the last routed top, its third ECO round (variant `eco3`
of `top_route_7`, flow of commit eb4267a, judged in `top_signoff_11`), on
the lane of `lane_signoff_15`, built before the ring link mend: the M8 and
M9 supply meshes over the four lanes, which are stacked north to south, the
top logic with its two SRAMs in the west column, the ring pins on the west
and east edges and the pass-through bus on the north and south edges.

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

The table gives each target with the figure measured on the latest layouts
and the run that measured it. Figures that rest on the typical-only SRAM
views are estimates.

The lane rows are of the lane rebuilt on the ring link mend
(`lane_route_6`) with its ECO in nine rounds, the last of them `lane_eco_20`
(variant `eco9`, flow of commit a733ea3; `runs/closure.rst`, sections 23 and
24), judged in full in `lane_signoff_23`, which reads **SIGNOFF PASS**.

No top has been built on the mended lane, so every top row is of a top
on the lane before the mend. The last finished top layout is the fourth
ECO round of `top_route_7` (`top_eco_18`, flow of commit eb4267a, on the
lane of `lane_signoff_15`), judged in sign-off's timing groups in
`top_slack_12`; its third round was judged in full in `top_signoff_11`
(SIGNOFF FAIL). Rows that those runs did not measure give the earlier top
on the lane of `lane_eco_5` (`top_route_6` with its ECO in five rounds,
judged in full in `top_signoff_9`, SIGNOFF OPEN), and name it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps_min`) | at least 281.6 Gb/s | 281.63 Gb/s | `lane_signoff_23` bench |
| Staged reduce latency (`bench_reduce_latency_cycles`) | at most 11 cycles | 8 cycles | `lane_signoff_23` bench |
| Synthesized cells | lane at most 50,000, top at most 32,000 | lane 48,406, top 25,138 (sign-off's counts) | `lane_signoff_23`, `top_signoff_9` |
| Die area | lane at most 23,873 um2, top at most 122,618 um2 | 23,872 um2, 122,618 um2 | `lane_signoff_23`, `top_signoff_9` |
| Routing | no violation | 0 router and deck markers at both levels | `lane_signoff_23`, `top_signoff_11` routing and drc |
| Lane slack at every corner | 0 ps | setup +20.1 ps (SS), hold +7.9 ps (FF) (estimate) | `lane_signoff_23` |
| Top slack at every corner | 0 ps | **missed**: setup -32.7 ps (SS, output `scan_out[12]` from lane 0; registers pass), hold +1.7 ps at FF (estimate); the earlier top read setup +11.1 ps and hold +1.65 ps in shift (`top_signoff_9`) | `top_slack_12` |
| Lane slew | 0.32 ns | no pin over at any corner | `lane_signoff_23` electrical |
| Top slew | 0.32 ns | no pin over | `top_slack_12` electrical |
| Lane static IR drop | 0.6% (the lane's share) | 0.45% on VDD, 0.49% on VSS (estimate) | `lane_signoff_23` ir |
| Combined IR drop at 1.25 times peak | 3% at every lane | 2.75% (u_lane0, VDD) (estimate) | `make check-ir-map` on the final layouts, `runs/closure.rst` section 19.5 |
| Clock slew at TT | 60 ps | lane 43.5 ps; top 41.7 ps on the earlier top (passes in `top_slack_12`) | `lane_signoff_23`, `top_signoff_9` |
| Port skew | 45.5 ps | lane 42.1 ps at SS, 32.3 ps at TT, 29.8 ps at FF; top 40.5 ps at SS, 29.3 ps at TT, 23.1 ps at FF on the earlier top (passes in `top_slack_12`) | `lane_signoff_23`, `top_signoff_9` |
| Mean port-register arrival at SS | budget in specification 5.4 | lane 368.6 ps from its clock pin (420 ps budgeted), top 418.9 ps on `clk` and 417.5 ps on `clk_axi` from the clock pins | `lane_signoff_23`, `make handoff` on `top_eco_10` |
| Scan chains | at most 700 flops | lane 17 of 659 to 660, top 10 of 409; 78 chains through the block shift 48,954 flops | `make check-scan-lane`, `make check-scan-top` on the final layouts |
| Mutants | 26 of 30, 14 of 20 in control | lane 29 and 19, top 29 and 17 (a further top mutant proven equivalent by the tool): the memory-test mutant is caught, and top mutant 20, lost while the BF16 cases stood among the others, is caught again with them in a pass of their own (`runs/bench.rst`, section 6) | `lane_signoff_23`, `top_mutants_m20`, `top_signoff_9` |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.7% and 99.8% | `lane_signoff_23`, `top_signoff_9` |
| Memory test on the final netlist | passes | passes at both levels; the fault runs that show the test can fail are in the record | sign-off `gatesim`, `runs/memory_test.rst` |
| SLVT share | at most 28% of cells | lane 2.13% of 56,943 cells; top **not measured on a final layout: a miss** (18.22% of 28,766 cells at placement) | `make check-vt-lane` on `lane_eco_20`'s eco9 (`lane_checks_15`); `top_route_8` placement |
| Power at TT on the workload | none | lane 59.15 mW (`lane_signoff_23`), block 274.1 mW (four lanes of `lane_eco_5` at 59.26 mW and the top's own cells and SRAMs) (estimates: SRAMs from their stated figures) | `lane_signoff_23`, `top_signoff_9` power |

## Status

The block is not signed off, and the block at this commit does not carry
the ring link mend: its top has not been built on the mended lane.

- **`rse_lane` reads SIGNOFF PASS in `lane_signoff_23`**, with 28 checks
  passed and no pending row, on the lane built on the ring link mend
  (commit 2d1c16d) with its ECO in nine rounds (variant `eco9`, flow of
  commit a733ea3): setup +20.1 ps at SS, hold +7.9 ps at FF, no pin over
  the slew limit, clock slew 43.5 ps at TT, port skew 42.1 ps at SS. The own
  scan, layout, clock slew, netlist reset and SLVT (2.13% of 56,943 cells)
  checks pass on the same layout (`lane_checks_15`). DEC and the egress and
  credit ports follow the link state of their own cycle, and the egress
  credit count saturates at 16; the bench checks the four ring link cases
  at the block's ports, and in every cycle that `ring_out_valid` and
  `ring_in_credit` are 1 only while their link is up (`runs/closure.rst`,
  section 24.6).
- **`rse_top` is not built on the mended lane.** The last finished top
  layout is the fourth ECO round of `top_route_7` (`top_eco_18`, variant
  `eco4`, flow of commit eb4267a). It carries the lane of `lane_signoff_15`,
  built before the ring link mend, so the ring link faults of that lane are
  in it. Sign-off's timing groups on it (`top_slack_12`) fail setup at SS
  on four of lane 0's scan outputs (`scan_out[12]` -32.7 ps, review finding
  C17), and its third round, judged in full, reads SIGNOFF FAIL
  (`top_signoff_11`: slack and electrical fail; drc, lvs and `levels`
  pass). The lane now signs off with a 500 ps budget on its scan outputs,
  which the top has not yet been judged on.
- The top's SLVT share on a final layout is not measured (18.22% of
  28,766 cells at placement, `top_route_8`), a listed miss until the top
  on the mended lane is finished; `make check-vt-top` judges it there.
- A build of the top on the mended lane from an empty build folder was
  started and is unfinished at this commit (`runs/closure.rst`, section
  25): the lane's rebuild repeats the
  earlier build's figures through its fourth ECO round (`lane_rebuild_1`),
  and the top's base layout and first two ECO rounds, on views of the
  lane's base layout, route to 0 markers (`top_route_8`, `top_eco_19`,
  `top_eco_20`; setup -37.6 ps at SS in the second round's estimate). The
  lane's last five rounds, the top's last two, and the sign-off and own
  checks of the result had not run at this commit. On this flow the whole
  build, `make signoff`, takes longer than eight hours: the lane's nine
  ECO rounds alone take some six.
- Pending row `rse_top:ir` (a `tool:` row): sign-off's IR analysis of the
  top gives each lane one supply terminal at its middle and reads 4.48% on
  VDD and 6.28% on VSS (`top_signoff_9`), which is not the block's drop. The
  own combined map (`make check-ir-map`), which hangs each lane's current on
  its V5 vias, stands in for it: 2.75% at 1.25 times peak on the top of
  `top_eco_10`, within 3% (`runs/closure.rst`, sections 16.5 and 19.5).
- Listed misses on the earlier tops: flat timing on `top_eco_10` (setup
  -31.3 ps, hold -1.9 ps; on `top_eco_18` setup -32.9 ps, `flat_eco4`); the
  hand-off check's shift hold at SS (2.2 ps off sign-off's, the clock gate
  view's conditional arcs). The top's timing models carry no check or arc
  for the AXI4-Lite port and `irq`; the hand-off SDC times them.
- Listed weaknesses: the rtl check's random comparison has failed on the
  same RTL on a loaded machine (`lane_signoff_17`, `lane_signoff_20`,
  `lane_signoff_22`) and passed on it; the lane's ninth round judges the
  far-load split on slews at the round's start only; the top's base layout
  and first three ECO rounds are timed on views of the lane's base layout,
  and only its last two rounds and sign-off on those of the lane's last
  round.
- Estimates: every figure on a path through an SRAM (both levels' slack),
  and power and IR drop, rest on the SRAMs' typical-only views and stated
  figures.
- The staging fill queue is down to the one entry it can use, proven by
  `make formal`.

## Release 1.0

Release 1.0 is not made. Its run, `make signoff` once on a clean clone,
is recorded in `runs/release_1_0.rst` as far as it has gone (the lane
before the mend, built from an empty build folder, equalled in netlist and
DEF the lane that `lane_signoff_15` signed off); it needs the top built on
the mended lane.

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
| `make lane-final`, `make top-final` | each level to GDS before its ECO; the top's stages to this point read views of the lane's routed base layout (`make lane-final`), so that they run beside the lane's ECO rounds |
| `make lane-eco`, `make top-eco` | the ECO of each routed level: repair of slew, setup and hold on the extracted parasitics (the top's in both modes); the lane runs nine rounds, each on the routed round before it: the first three keep the clock wires and route every signal net again, the last six keep every wire that their repairs do not touch, move far and late registers to other leaves, and route again after a pin without an access point, the last three also buffer weak registers of long nets at the driver and keep the wires of large untouched nets, and the last one puts the far loads of a resistive net behind repeaters on free sites (the signed-off layout is variant `eco9`); the top's first three rounds (`make top-eco-first`) read the views of the lane's base layout and its last two those of the lane's last round, whose abstract must equal the base layout's; the top runs two rounds, each keeping its clock wires, the first routing every signal net again and the second only the nets it changed, with repeaters on long output port nets, then an edit round (clock region stages and far clock sinks on the extracted clock wires, critical loads moved ahead of wide buffers) and two more repair rounds; the signed-off layout is variant `eco4` |
| `make check-rc LEVEL=lane WORK=...` | the global-route estimate of every net against sign-off's extraction, and the fit of the layer RC (`FIT=1`) |
| `make handoff` | the block's hand-off views in `build/handoff`: GDS, abstract LEF, one Liberty view a corner (each written in a session of its own), netlists, SPEF and stand-alone SDCs of both modes for each corner |
| `make handoff-check` | reads each hand-off SDC in a plain timing session and compares its port-path slack with sign-off's |
| `make signoff` | both levels to GDS with their ECOs (the lane's ECO beside the top's build and first three ECO rounds), a full sign-off run of each (the lane's beside the top's ECO), then the own checks, the reset simulation of the final netlists and the hand-off with its check; each step's start and end go to `build/signoff/steps.log`; fails where any step fails |
| `make checks` | the project's own checks of the final layouts: scan shift through every chain, reset to known control outputs, flat timing across the lane boundaries, the layout targets of both levels, clock slew, the SLVT share of each level and the static IR drop of both levels added at every lane (results in `build/checks/`) |
| `make checks-selftest` | feeds each of those checks one bad input, which it must fail |
| `make record-images` | the pictures in `runs/images` from the flow's final reports |

`LANE_WORK` and `TOP_WORK` name the folder of a run under `build/rse_lane`
and `build/rse_top` (`main` unless given), and `signoff/*.toml` take the same
folder with `-D work=...` and judge the results after the ECO unless `-D variant=base` names those before it. The
hand-off SDCs name the register whose clock arrival is nearest the mean at
each corner as the reference of the port budgets, so they need no file of the
sign-off tool. Build products go to `build/`, which is not committed.
