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

The picture shows the routed top of run `top_route_3`: the M8 and M9 supply
meshes over the four lanes, which are stacked north to south, the top logic
with its two SRAMs in the west column, and the pins on the west and east edges
and the pass-through bus on the north and south edges.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
protocol models in `doc/protocol_models.rst`. Every run that produced a figure
below is recorded in `runs/`.

## Targets and results

The table gives each target with the figure measured on the layouts of this
pass, the run that measured it and the commit of that run. The lane is the
second-pass lane (`lane_route_2`, flow of commit 5f07e9a) and the top the
third-pass top built on it (`top_route_3`, flow of commit f6d77d5). Figures
that rest on the typical-only SRAM views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps_min`) | at least 281.6 Gb/s | 281.63 Gb/s | bench `workload`, commit f6d77d5 |
| Staged reduce latency (`bench_reduce_latency_cycles`) | at most 11 cycles | 8 cycles | bench `workload`, commit f6d77d5 |
| Synthesised cells | lane at most 50,000, top at most 32,000 | lane 49,027, top 25,138 | sign-off `size` |
| Routing | no violation | 0 router and deck markers at both levels | `lane_route_2`, `top_route_3`, sign-off `drc` |
| Lane slack at every corner | 0 ps | setup -63.6 ps (SS), hold -12.4 ps (FF) (estimate) | `lane_signoff_5`, commit 29a2251 |
| Top slack at every corner | 0 ps | setup -68.9 ps (SS), hold -4.2 ps (FF), shift hold -85.7 ps (estimate) | `top_signoff_2`, commit 29a2251 |
| Flat timing across the lanes | 0 ps | setup -187.0 ps at SS through lane scan ports, hold -12.4 ps (FF) inside a lane (estimate) | `make check-flat-timing`, commit 5322aa5 |
| Lane static IR drop | 0.6% (the lane's share) | 0.42% on VDD, 0.29% on VSS | `lane_signoff_5` |
| Combined IR drop at 1.25 times peak | 3% at every lane | 2.54% (u_lane0, VDD); the top's part 1.76% at peak against its 1.8% (estimate) | `make check-ir-map`, commit 05b8a92 |
| Clock slew at TT | 60 ps | lane 80.0 ps on 9 pins, top 61.5 ps on 1 register, 99.3 ps at the lanes' clock pins | sign-off `clocks`, `make check-clock-slew-top` |
| Port skew | 45.5 ps | lane 64.7 ps, top 59.7 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | lane 1.0% of 57,538, top 18.4% of 31,330 (final layouts) | `flow/common/vt_count.tcl` |
| Scan chains | at most 700 flops | lane 17 of 667 to 668, top 10 of 409; every chain shifts | `make check-scan-lane`, `check-scan-top` |
| Mutants | 26 of 30, 14 of 20 in control | lane 29 and 18, top 28 and 17 | sign-off `mutants` |
| Coverage | 90% of lines and branches | lane 98.9% and 98.7%, top 99.1% and 99.2% | sign-off `coverage` |
| Memory test on the final netlist | passes | passes at both levels (`bist_fault` runs in sign-off's gate simulation) | sign-off `gatesim` |
| Power at TT on the workload | none | lane 57.6 mW, block 262.6 mW (estimate: SRAMs from their stated figures) | sign-off `power` |

## Status

The block is not signed off. Both levels are routed to GDS at full size, and
each has had a full sign-off run.

- The lane's full run (`lane_signoff_5`) ends SIGNOFF OPEN with 24 checks
  passing. Slack, electrical and clocks are open, with their figures and
  causes in `signoff/pending` and `runs/lane_route.rst`.
- The top's full run (`top_signoff_2`) passed 23 checks, among them drc, lvs,
  routing, equiv, rtl, gate simulation with the memory test on the final
  netlist, bench, coverage and mutants. It ended SIGNOFF FAIL on crossings,
  ir, slack, clocks, electrical and levels before its pending list was
  written. Those checks, run again with the list in place, are OPEN
  (`runs/top_route.rst`, section 8).
- Sign-off's IR analysis of the top draws each lane's current at the middle
  of its M6 straps and reads 4.36% on VDD. That row of `signoff/pending` is a
  `tool:` row, and the own combined map (`make check-ir-map`), which spreads
  each lane's current over its supply vias, stands in for it.
- The own checks ran on the final layouts. Scan shift, the four-state reset
  simulation of both netlists, the layout targets of both levels and the
  combined IR map pass. Flat timing and clock slew fail, as listed above.
- The lane's ECO (`make lane-eco`) keeps the routed wires. A development run
  on the first-pass lane cleared every slew miss and left setup at -7.9 ps
  (`lane_eco_2`). The script was tuned after that run, and it has not been
  applied to the second-pass lane yet.
- The RTL is frozen at commit 81f4fa6 (the specification, section 1). The
  staging fill queue's second entry cannot be reached, as
  `tests/formal/staging_queue` proves, and stays open as a design finding.

The following are open:

- timing closure of both levels, by the ECO on each routed database, and the
  lane's scan-out drivers, whose 5 kohm nets miss flat timing at the top;
- the lane's port skew and clock slew, and the top's slew at the lanes'
  clock pins, which its lane delay buffers drive;
- the top's scan stitch, which put a lockup latch after the core reset
  synchronizer's first stage (sign-off `crossings`);
- the top's shift-mode hold at `rst_n` and at 42 outputs.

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
