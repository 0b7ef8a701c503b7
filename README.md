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

The picture shows the routed top after its ECO (`top_eco_1`, built from an
empty build folder with the flow of commit 0d9e950): the M8 and M9 supply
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
and the run that measured it. Both levels were built from an empty build
folder with the flow of commit 0d9e950 and the targets that `make signoff`
runs (`runs/closure.rst`, section 13). The lane (`lane_route_4`, its ECO
`lane_eco_5`) repeats the closure lane figure for figure and was judged
in full in `lane_signoff_8` and `lane_signoff_9`. The top (`top_route_5`, its
ECO `top_eco_1`) is built on that lane's views and GDS and was judged in
full in `top_signoff_4`. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps_min`) | at least 281.6 Gb/s | 281.63 Gb/s | `lane_signoff_8` bench |
| Staged reduce latency (`bench_reduce_latency_cycles`) | at most 11 cycles | 8 cycles | `lane_signoff_8` bench |
| Synthesized cells | lane at most 50,000, top at most 32,000 | lane 48,660, top 25,138 (sign-off's counts) | `lane_signoff_8`, `top_signoff_4` |
| Die area | lane at most 23,873 um2, top at most 122,618 um2 | 23,872 um2, 122,618 um2 | `lane_signoff_8`, `top_signoff_4` |
| Routing | no violation | 0 router and deck markers at both levels | `lane_signoff_8`, `top_signoff_4` routing and drc |
| Lane slack at every corner | 0 ps | setup +0.02 ps (SS), hold +0.84 ps (FF) (estimate) | `lane_signoff_8` |
| Top slack at every corner | 0 ps | setup -37.5 ps (SS, 13 endpoints: lane tracker requests), output setup -28.8 ps (one lane scan output), hold -1.2 ps (FF, 9 ring inputs), shift hold -1.3 ps (estimate) | `top_signoff_4` |
| Lane slew | 0.32 ns | no pin over | `lane_signoff_8` electrical |
| Top slew | 0.32 ns | 2 pins at 0.325 ns at SS | `top_signoff_4` electrical |
| Lane static IR drop | 0.6% (the lane's share) | 0.48% on VDD and on VSS | `lane_signoff_8` ir |
| Combined IR drop at 1.25 times peak | 3% at every lane | 2.54% (u_lane0, VDD) on the second-pass lane and third-pass top; not run on the final layouts (estimate) | `make check-ir-map`, `runs/ir_map.rst` |
| Clock slew at TT | 60 ps | lane 59.3 ps; top 45.5 ps | `lane_signoff_8`, `top_signoff_4` |
| Port skew | 45.5 ps | lane 43.4 ps at SS, 50.0 ps at TT, 55.4 ps at FF; top 51.8 ps at SS (20 of 1,075 registers; TT and FF pass) | `lane_signoff_8`, `top_signoff_4` |
| Mean port-register arrival at SS | budget in specification 5.4 | lane 338.7 ps from its clock pin, top 419.5 ps on `clk` and 423.1 ps on `clk_axi` from the clock pins | `lane_signoff_8`, `top_signoff_4` |
| Scan chains | at most 700 flops | lane 17 of 659 to 660, top 10 of 409; 78 chains through the block shift 48,954 flops | `make check-scan-lane`, `make check-scan-top` on the final layouts |
| Mutants | 26 of 30, 14 of 20 in control | lane 29 and 19, top 28 and 17; with the new memory-test and BF16 checks, lane 29 and 19 and top 29 and 17: the memory-test mutant is caught, and top mutant 20, lost while the BF16 cases stood among the others, is caught again with them in a pass of their own (`runs/bench.rst`, section 6) | `lane_signoff_8`, `top_signoff_4`, `lane_mutants_m20`, `top_mutants_m20` |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 99.7% and 99.8% | `lane_signoff_8`, `top_signoff_4` |
| Memory test on the final netlist | passes | passes at both levels; the fault runs that show the test can fail are in the record | sign-off `gatesim`, `runs/memory_test.rst` |
| Power at TT on the workload | none | lane 59.3 mW, block 272.8 mW (four lanes and the top's own 35.7 mW) (estimates: SRAMs from their stated figures) | `lane_signoff_8`, `top_signoff_4` power |

## Status

The block is not signed off.

- The lane, rebuilt from an empty build folder, ends SIGNOFF OPEN in
  `lane_signoff_9` with 27 checks passing, among them slack (setup +0.02 ps,
  hold +0.84 ps), electrical, drc, lvs, ir, rtl, mutants, coverage and gate
  simulation. Clocks stay open: port skew at TT (50.0 ps) and FF (55.4 ps)
  against 45.5 ps, while SS passes, after three different trees
  (`runs/closure.rst`, section 14). Its first full run, `lane_signoff_8`,
  on the same layout, read SIGNOFF FAIL on a random comparison of the rtl
  check that the rerun and `lane_signoff_9` passed; that miss is listed in
  the record.
- The top after its ECO ends SIGNOFF FAIL with 23 checks passing in
  `top_signoff_4`. Setup misses by 37.5 ps on the tracker's lookup behind the lanes' requests,
  an output by 28.8 ps and hold by 1.2 ps; two pins exceed the slew limit by
  5 ps; port skew misses at SS by 6 ps in the south channel; and grid fails on
  the 210 hold cells of the ECO's shift session, whose supply pins were left
  on no net. The flow's fix for that (commit f59ef62) is in the rebuilt top's
  ECO, whose route was stopped (below).
  Its levels check failed because it read the lane's sign-off folder while
  `lane_signoff_9` was rewriting it; run again alone afterwards
  (`top_levels`), it reads OPEN, as the lane is open. Each open row is in
  `signoff/pending`.
- Sign-off's IR analysis of the top draws each lane's current at the middle of
  its M6 straps, as its own current file shows (`runs/closure.rst`, section
  11). That row of `signoff/pending` is a `tool:` row, and the own combined
  map (`make check-ir-map`) stands in for it. In `top_signoff_4` the analysis
  could not run at all because of the unconnected hold cells. Run again on
  the rebuilt top's routed base layout (`top_ir_base6`), it still gives each
  lane one supply terminal at its middle (`runs/closure.rst`, section 16.5).
- The own checks ran on the final layouts of both levels: scan shift through
  every chain, reset in RTL and on the final netlists, clock slew, the layout
  targets, the combined IR map (2.75% at 1.25 times peak, against 3%) and
  the hand-off check pass. Flat timing fails: setup by 198.6 ps on a scan
  input routed from the south edge to lane 0, and hold by 22.7 ps at FF on
  lane 0's west-end ingress registers (`runs/closure.rst`, section 15.4).
- Flat timing's misses come from the lane's timing views, which held the
  lane's own paths in their setup and hold checks without the derates and
  gave the pins no slew limit (`runs/closure.rst`, section 16). The views now
  carry both, and the top's outputs carry the same slew limit. The top was
  rebuilt on the amended views (`top_route_6`, routed with no marker) and its
  ECO reworked so that hold at the lane inputs is repaired (`top_eco_2`), but
  the ECO's detailed route stalled at 25 to 40 shorts at the west edges of
  lanes 1 and 2, among the ECO's hold delay cells, and was stopped. The
  rebuilt top has therefore not been judged, and every top figure above comes
  from the layout before it. Flat
  timing of the rebuilt top before its ECO (`flat_base6`) reads hold at FF
  within 4 ps of the top's own timing through the amended views (-22.0
  against -18.4 ps, where the old views read -1.2 against flat's -22.7 ps).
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
| `make lane-eco`, `make top-eco` | the ECO of each routed level: repair of slew, setup and hold on the extracted parasitics (the top's in both modes); the lane keeps its routed wires and routes only the touched nets again, the top keeps its clock wires and routes every signal net again |
| `make check-rc LEVEL=lane WORK=...` | the global-route estimate of every net against sign-off's extraction, and the fit of the layer RC (`FIT=1`) |
| `make handoff` | the block's hand-off views in `build/handoff`: GDS, abstract LEF, one Liberty view a corner (each written in a session of its own), netlists, SPEF and stand-alone SDCs of both modes for each corner |
| `make handoff-check` | reads each hand-off SDC in a plain timing session and compares its port-path slack with sign-off's |
| `make signoff` | both levels to GDS, a full sign-off run of each, then the own checks; fails where any of them fails |
| `make checks` | the project's own checks of the final layouts: scan shift through every chain, reset to known control outputs, flat timing across the lane boundaries, the layout targets of both levels, clock slew and the static IR drop of both levels added at every lane (results in `build/checks/`) |
| `make checks-selftest` | feeds each of those checks one bad input, which it must fail |
| `make record-images` | the pictures in `runs/images` from the flow's final reports |

`LANE_WORK` and `TOP_WORK` name the folder of a run under `build/rse_lane`
and `build/rse_top` (`main` unless given), and `signoff/*.toml` take the same
folder with `-D work=...` and judge the results after the ECO unless `-D variant=base` names those before it. The
hand-off SDCs name the register whose clock arrival is nearest the mean at
each corner as the reference of the port budgets, so they need no file of the
sign-off tool. Build products go to `build/`, which is not committed.
