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

The picture shows the routed top after its third ECO round on the
signed-off lane (variant `eco3`, built with the flow of commit eb4267a and
judged in `top_signoff_11`): the M8 and M9 supply
meshes over the four lanes, which are stacked north to south, the top logic
with its two SRAMs in the west column, the ring pins on the west and east
edges and the pass-through bus on the north and south edges.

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

The top rows are of the top built on the lane before it (`lane_eco_5`): the
top of `top_route_6` with its ECO in five rounds (`top_eco_6` to
`top_eco_10`, flows of commits 4963ccc and 53890a9; `runs/closure.rst`,
sections 16 to 19), judged in full in `top_signoff_9`. The top built again
on the lane of `lane_signoff_15`, with the lane's views written as tables
over the pins' transitions, was judged in full on its third ECO round in
`top_signoff_11` and in sign-off's timing groups on its fourth in
`top_slack_12` (SIGNOFF FAIL; sections 21 and 22); where its figures
differ, the rows give both.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps_min`) | at least 281.6 Gb/s | 281.63 Gb/s | `lane_signoff_23` bench |
| Staged reduce latency (`bench_reduce_latency_cycles`) | at most 11 cycles | 8 cycles | `lane_signoff_23` bench |
| Synthesized cells | lane at most 50,000, top at most 32,000 | lane 48,406, top 25,138 (sign-off's counts) | `lane_signoff_23`, `top_signoff_9` |
| Die area | lane at most 23,873 um2, top at most 122,618 um2 | 23,872 um2, 122,618 um2 | `lane_signoff_23`, `top_signoff_9` |
| Routing | no violation | 0 router and deck markers at both levels, also on the mended lane | `lane_signoff_23`, `top_signoff_9`, `top_signoff_11` routing and drc |
| Lane slack at every corner | 0 ps | setup +20.1 ps (SS), hold +7.9 ps (FF) (estimate) | `lane_signoff_23` |
| Top slack at every corner | 0 ps | setup +11.1 ps (SS, output `scan_out[14]`; registers +21.6 ps), hold +1.7 ps at FF (+1.65 ps in shift) (estimate); on the signed-off lane setup -32.7 ps (SS, output `scan_out[12]` from lane 0; registers pass), hold +1.7 ps (estimate) | `top_signoff_9`, `top_slack_12` |
| Lane slew | 0.32 ns | no pin over at any corner | `lane_signoff_23` electrical |
| Top slew | 0.32 ns | no pin over, also on the signed-off lane | `top_signoff_9`, `top_slack_12` electrical |
| Lane static IR drop | 0.6% (the lane's share) | 0.45% on VDD, 0.49% on VSS (estimate) | `lane_signoff_23` ir |
| Combined IR drop at 1.25 times peak | 3% at every lane | 2.75% (u_lane0, VDD) (estimate) | `make check-ir-map` on the final layouts, `runs/closure.rst` section 19.5 |
| Clock slew at TT | 60 ps | lane 43.5 ps (70.4 ps on the third ECO round, `lane_signoff_17`); top 41.7 ps | `lane_signoff_23`, `top_signoff_9` |
| Port skew | 45.5 ps | lane 42.1 ps at SS, 32.3 ps at TT, 29.8 ps at FF (48.0 ps at SS on the third ECO round, `lane_signoff_17`); top 40.5 ps at SS, 29.3 ps at TT, 23.1 ps at FF | `lane_signoff_23`, `top_signoff_9` |
| Mean port-register arrival at SS | budget in specification 5.4 | lane 368.6 ps from its clock pin (420 ps budgeted), top 418.9 ps on `clk` and 417.5 ps on `clk_axi` from the clock pins | `lane_signoff_23`, `make handoff` on `top_eco_10` |
| Scan chains | at most 700 flops | lane 17 of 659 to 660, top 10 of 409; 78 chains through the block shift 48,954 flops | `make check-scan-lane`, `make check-scan-top` on the final layouts |
| Mutants | 26 of 30, 14 of 20 in control | lane 29 and 19, top 29 and 17 (a further top mutant proven equivalent by the tool): the memory-test mutant is caught, and top mutant 20, lost while the BF16 cases stood among the others, is caught again with them in a pass of their own (`runs/bench.rst`, section 6) | `lane_signoff_23`, `top_mutants_m20`, `top_signoff_9` |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.7% and 99.8% | `lane_signoff_23`, `top_signoff_9` |
| Memory test on the final netlist | passes | passes at both levels; the fault runs that show the test can fail are in the record | sign-off `gatesim`, `runs/memory_test.rst` |
| SLVT share | at most 28% of cells | lane 2.13% of 56,943 cells; top not measured on a final layout (16.9% at placement, `top_place_4`) | `make check-vt-lane` on `lane_eco_20`'s eco9 (`lane_checks_15`) |
| Power at TT on the workload | none | lane 59.15 mW (`lane_signoff_23`), block 274.1 mW (four lanes of `lane_eco_5` at 59.26 mW and the top's own cells and SRAMs) (estimates: SRAMs from their stated figures) | `lane_signoff_15`, `top_signoff_9` power |

## Status

The block is not signed off.

- **The lane, rebuilt on a mended ring link (commit 2d1c16d), reads
  SIGNOFF PASS in `lane_signoff_23`**, with 28 checks passed and no pending
  row: setup +20.1 ps at SS, hold +7.9 ps at FF, no pin over the slew limit,
  clock slew 43.5 ps at TT, port skew 42.1 ps at SS. DEC and the egress and
  credit ports follow the link state of their own cycle, and the egress
  credit count saturates at 16. Its scan outputs have a function-mode
  budget of 500 ps, derived from the top's route to the south-edge ports
  (C17). The signed-off layout is the ninth ECO round (variant `eco9`):
  the later rounds keep every wire that their repairs do not touch, move
  far and late registers to other leaves of their tree, route a pin
  without an access point again, buffer weak registers of long nets at the
  driver, and put the far loads of a resistive net behind repeaters of
  their own on free sites (`runs/closure.rst`, section 24). The own scan,
  layout, clock slew (43.5 ps at TT), netlist reset and SLVT (2.13% of
  56,943 cells) checks pass on the same layout (`lane_checks_15`). The rtl
  check's random comparison passed there; it had failed in
  `lane_signoff_8`, `lane_signoff_17`, `lane_signoff_20` and
  `lane_signoff_22` (561 differences from cycle 0, each on a loaded
  machine), so a failure under load stays a listed weakness.
- The ring link mend is checked in the bench at the block's ports alone:
  four of the twelve runs (`park`, `release`, `fillstop`, `fillrace`) each
  end with one link case, and every run checks in every cycle that
  `ring_out_valid` and `ring_in_credit` are 1 only while their link is up.
  Each case fails on the RTL before the mend and passes on it
  (`runs/closure.rst`, section 24.6).
- The top has not been built on the mended lane. The top rows below are of
  the earlier top, on the lane built before the mend.

- The lane built before the mend read **SIGNOFF PASS in `lane_signoff_15`**,
  with 28 checks passed and no pending row (setup +20.2 ps at SS, hold +9.2 ps at
  FF, port skew 43.7 ps at FF, clock slew 46.99 ps at TT). The lane's own
  scan, layout, clock slew and netlist reset checks pass on the same layout
  (`runs/closure.rst`, section 20.7).
- The lane of `lane_eco_5` before it ended SIGNOFF OPEN in `lane_signoff_9`:
  port skew at TT (50.0 ps) and FF (55.4 ps) against 45.5 ps, after three
  trees (section 14). The cause was the tree builder's placement of the
  register tree's inner buffers at their H-tree points, up to 56 um from the
  centroid of their loads, so that the west-end port registers hung on 50 ps
  of branch wire at FF. Since commit 217b197 the tree step moves each such
  buffer onto its loads' centroid and gives a port register more than 38 ps
  before the mean a delay stage (section 20). The lane's ECO runs three
  rounds: the first round's router had stopped on a pin with no access point
  (fixed in commit 4f618cb), and its estimate read +13.3 ps where sign-off
  read -7.6 ps on two input paths (`lane_signoff_10`). The later rounds
  repair the routed round before them on its own extraction; the second
  also moves the one register that the tree builder left on an inner tree
  net to the nearest leaf, and the third splits a repeater net whose far
  loads saw 0.35 ns of slew at FF. An earlier full run on the layout of
  `lane_eco_5`, `lane_signoff_8`, read SIGNOFF FAIL on a random comparison
  of the rtl check that its rerun passed; that miss is listed in the record.
- The lane's views were written with an ideal edge at every pin, so the
  top's timing through them left out what a real edge costs inside the lane
  (`runs/closure.rst`, section 21): 12.9 ps of setup at the median for a
  40 ps edge at a data input, and 5.2 ps of hold and of clock to output delay
  at FF for the top's clock edge at the lane's clock pin. Since commit
  5a6a835 the views' checks and clock to output arcs are tables over the
  clock and data pins' transitions. The top rows below are of the top built
  on the earlier views and lane.
- The top has been built again on the signed-off lane and the new views
  (`top_route_7`; `runs/closure.rst`, sections 21.3 and 22). Its fourth ECO
  round misses setup at SS on four of lane 0's scan outputs alone
  (`scan_out[12]` -32.7 ps, `top_slack_12`), with electrical and clocks
  passing; the third round, judged in full in `top_signoff_11`, reads
  SIGNOFF FAIL with 26 checks passed (DRC, LVS and `levels` among them) and
  slack and electrical failing. The lane's own arc to those scan outputs
  takes 423 ps after its register's clock, since nine of its 17 chains end
  at ingress registers at its west end, and the top's route over the lanes
  below takes the rest. On the way, the second round (`top_signoff_10`)
  had missed setup on 26 lane inputs behind hold delay cells that drove the
  lanes' heavy input pins (up to 29.35 fF), and DRC and LVS on a flow defect:
  the top's GDS merged the lane's first ECO round, not its third (fixed in
  commit 36ae982). The edit round now moves such delay cells beside the lane
  pins, lays the lanes' scan outputs to the south ports along the margins
  and routes every signal net again, after its detailed route twice stopped
  on a pin with no access point (commits 09644f2 to eb4267a). Flat timing
  agrees with sign-off through the views within 1.8 ps (`flat_eco2`, `flat_eco4`).
  Faster scan outputs inside the lane, buffers at the lane's input pins and
  the two levels' trees balanced on extracted arrivals (the lanes' registers
  sit 54 ps after the top's at SS) are open, and need the lane and then the
  top built again.
- The top was rebuilt on the lane's amended views (`top_route_6`), which
  carry the lane's derates in their checks and a slew limit on every pin, and
  its ECO runs in five rounds (`runs/closure.rst`, sections 17 to 19). The
  first places its hold delay cells half way between driver and lane pin and
  routes every net globally again before the detailed route; the second
  repairs that routed layout on its own extraction and routes only the nets
  it changed, with repeaters on every output port net over 80 um and the
  function mode's setup room handed to the shift session. Since commit
  ea12ba7 an edit round balances the clock regions on the extracted clock
  wires (one BUFx12 stage ahead of the north channel's root), moves clock
  sinks more than 60 um from their leaf to a nearer one, and moves critical
  buffers out from behind wide buffers (the tracker request among them); two
  more repair rounds follow on the routed result (commit 53890a9). Every
  round's detailed route ended at 0 markers.
- The top ends SIGNOFF OPEN in `top_signoff_9`, with 27 checks passing, among
  them slack (setup +11.1 ps at SS, hold +1.65 ps at FF in shift), clocks
  (port skew 40.5 ps, clock slew 41.7 ps), drc, lvs, routing, electrical,
  equiv, rtl, bench, mutants, coverage and gate simulation. The tracker and
  scheduler paths of C6 pass with no RTL change. Open were `ir` (a `tool:`
  row, below) and `levels`, open while the lane was. The lane now passes, but
  on a new layout, so `levels` is judged again only on the top rebuilt on
  it. The third
  round's layout (`top_signoff_8`) had read clocks passing and setup -12.1 ps
  on scheduler paths that one of the edit round's load moves had loaded; it
  read SIGNOFF FAIL, since its slack row had been taken out of
  `signoff/pending`.
- Sign-off's IR analysis of the top draws each lane's current at the middle of
  its M6 straps, as its own current file shows (`runs/closure.rst`, sections
  11 and 16.5). Tried again on each ECO layout since, with every cell on its
  supplies, it still gives each lane one terminal at its middle and reads
  4.48% on VDD and 6.28% on VSS (`top_signoff_9`). That row of
  `signoff/pending` stays a `tool:` row, and the own combined map
  (`make check-ir-map`) stands in for it.
- The own checks on the final top (`runs/closure.rst`, section 19.5): scan
  shift through all 78 chains, the 37 layout targets, clock slew at every
  corner (41.7 ps at TT), reset on the final netlist and the combined IR map
  (2.75% at 1.25 times peak, within 3%) pass. The hand-off check fails in the
  shift mode at SS: the hand-off SDC now times the AXI registers in a plain
  session (commit 2cd9d21), but the platform's clock gate view, whose arcs
  carry conditions, reads the worst AXI hold 2.2 ps above sign-off's, which
  times the gate without them. Flat timing fails: setup -31.3 ps at SS on
  lane 2's `fill2_data[121]`, whose top input buffer drives a 188 ps slew into
  the lane's first cell, since the lane views' input checks are scalars
  written with an ideal edge at the pin; hold -1.9 ps at FF (-2.3 ps in
  shift) on a lane 0 ring input. Both are listed misses.
- The staging fill queue is down to the one entry it can use, proven by
  `make formal`, and the RTL is otherwise as frozen at commit 81f4fa6.

## Release 1.0

Release 1.0 is not made yet. Its run, `make signoff` once on a clean clone,
is recorded in `runs/release_1_0.rst` as far as it has gone: the lane it
built from an empty build folder equals, netlist and DEF, the lane that
`lane_signoff_15` signed off, and the top's build, both levels' sign-off in
that run, the own checks and the hand-off had not finished at this commit.

- Signed off: `rse_lane`, SIGNOFF PASS in `lane_signoff_23` on the
  mended lane (and in `lane_signoff_15` before the mend).
- Not signed off: `rse_top`. On the signed-off lane it misses setup on four
  of lane 0's scan outputs (-32.7 ps, `top_slack_12`; `top_signoff_11` reads
  SIGNOFF FAIL), so the release run has not built its top yet.
- Pending row `rse_top:ir`: sign-off's IR analysis of the top draws each
  lane's current at one point in the lane's middle, so its 4.48% on VDD and
  6.28% on VSS is not the block's drop; the own combined map stands in for it
  (2.75% at 1.25 times peak on the earlier top, within 3%).
- Listed misses on the earlier top (`top_eco_10`): flat timing (setup
  -31.3 ps, hold -1.9 ps, which the views over the pins' transitions
  address) and the hand-off check's shift hold at SS (2.2 ps off sign-off's).
  The top's timing models carry no check or arc for the AXI4-Lite port and
  `irq`.
- Estimates: every figure on a path through an SRAM (both levels' slack), and
  power and IR drop, rest on the SRAMs' typical-only views and stated
  figures.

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
| `make lane-eco`, `make top-eco` | the ECO of each routed level: repair of slew, setup and hold on the extracted parasitics (the top's in both modes); the lane runs nine rounds, each on the routed round before it: the first three keep the clock wires and route every signal net again, the last six keep every wire that their repairs do not touch, move far and late registers to other leaves, and route again after a pin without an access point, the last three also buffer weak registers of long nets at the driver and keep the wires of large untouched nets, and the last one puts the far loads of a resistive net behind repeaters on free sites (the signed-off layout is variant `eco9`); the top runs two rounds, each keeping its clock wires, the first routing every signal net again and the second only the nets it changed, with repeaters on long output port nets, then an edit round (clock region stages and far clock sinks on the extracted clock wires, critical loads moved ahead of wide buffers) and two more repair rounds; the signed-off layout is variant `eco4` |
| `make check-rc LEVEL=lane WORK=...` | the global-route estimate of every net against sign-off's extraction, and the fit of the layer RC (`FIT=1`) |
| `make handoff` | the block's hand-off views in `build/handoff`: GDS, abstract LEF, one Liberty view a corner (each written in a session of its own), netlists, SPEF and stand-alone SDCs of both modes for each corner |
| `make handoff-check` | reads each hand-off SDC in a plain timing session and compares its port-path slack with sign-off's |
| `make signoff` | both levels to GDS with their ECOs, a full sign-off run of each (the lane's beside the top's build), then the own checks, the reset simulation of the final netlists and the hand-off with its check; each step's start and end go to `build/signoff/steps.log`; fails where any step fails |
| `make checks` | the project's own checks of the final layouts: scan shift through every chain, reset to known control outputs, flat timing across the lane boundaries, the layout targets of both levels, clock slew, the SLVT share of each level and the static IR drop of both levels added at every lane (results in `build/checks/`) |
| `make checks-selftest` | feeds each of those checks one bad input, which it must fail |
| `make record-images` | the pictures in `runs/images` from the flow's final reports |

`LANE_WORK` and `TOP_WORK` name the folder of a run under `build/rse_lane`
and `build/rse_top` (`main` unless given), and `signoff/*.toml` take the same
folder with `-D work=...` and judge the results after the ECO unless `-D variant=base` names those before it. The
hand-off SDCs name the register whose clock arrival is nearest the mean at
each corner as the reference of the port budgets, so they need no file of the
sign-off tool. Build products go to `build/`, which is not committed.
