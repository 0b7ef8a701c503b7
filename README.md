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
| Lane throughput (`bench_lane_gbps_min`) | at least 281.6 Gb/s | 281.63 Gb/s | bench `workload`, commit 1b410ed |
| Staged reduce latency (`bench_reduce_latency_cycles`) | at most 11 cycles | 8 cycles | bench `workload`, commit 1b410ed |
| Lane synthesised cells | at most 50,000 | 49,027 | sign-off `size`, commit 4b9cfe6 |
| Lane setup at SS after placement | WNS no worse than -45 ps | +6.8 ps, TNS 0 (estimate) | `lane_place_3` with the chains of commit 39a71c9 |
| Top setup at SS after placement | WNS no worse than -45 ps | +10.9 ps after placement repair, lane from its routed views (estimate) | `top_place_3`, commit d6a64b3 |
| Lane routing | no violation | 0 router and deck markers | `lane_route_1`, commit c805989 |
| Lane sign-off slack at every corner | 0 ps | setup -23.6 ps (SS), hold -5.5 ps (FF) (estimate) | `lane_signoff_3`, see `runs/lane_route.rst` |
| Lane sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, ir, slack, clocks and electrical pending | `lane_signoff_3` |
| Lane static IR drop | 0.6% (the lane's share) | 0.68% on VDD (estimate) | `lane_signoff_3` |
| SLVT share | at most 28% of cells | lane 0.75% of 52,064, top 16.8% of 29,076 after placement | `flow/common/vt_count.tcl` |
| Scan chains | at most 700 flops | lane 17 of 667 to 668 with 84 lockup latches, top 10 of 409 with 2 | `scripts/check_layout.py`, stitch report |
| Mutants | 26 of 30, 14 of 20 in control | lane 29 and 18, top 28 and 17 | sign-off `mutants`, commit 1b410ed |
| Coverage | 90% of lines and branches | lane 98.5% and 98.2%, top 98.9% and 98.8% | sign-off `coverage`, commit 1b410ed |
| Tracker lookup and update | one cycle | held by assertions in every bench run | bench |
| Top routing and sign-off | SIGNOFF PASS | not reached: the top is being routed on the routed lane's views | `runs/top_route.rst` |

## Status

The block is not signed off. The lane is routed to GDS, and its full sign-off
run (`lane_signoff_3`, on the layout of commit c805989) ends SIGNOFF OPEN with
24 checks passing, among them drc, lvs, routing, equiv, rtl, gate simulation,
power, bench, coverage, mutants and the run record. Slack, electrical, clocks
and IR drop fail, with their figures and causes in `signoff/pending` and
`runs/lane_route.rst`. The following are open:

- the top's routing, GDS and full sign-off run on the routed lane;
- the lane's clock tree: port registers up to 78 ps from the mean arrival
  (at most 45.5 ps) and clock slew of 76.6 ps at TT (at most 60 ps);
- the lane's grid, whose drop is 0.68% against its share of 0.6%;
- the own checks of the top's final layout (flat timing, the top's scan shift,
  reset and clock slew), which wait for the routed top; on the routed lane the
  scan shift and reset checks pass and the clock slew check fails as sign-off
  does; the combined IR map of the four lanes at 1.25 times peak
  (`make check-ir-map`) waits for the top's sign-off power table, and the
  top's SRAM keep-outs held cells on the last placement;
- RTL freeze, which waits for the first full sign-off of the top.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS signs a level off), and OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3. `make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, mutants and coverage checks of both levels, the four-state reset simulation of both levels, the lane's and the top's flows through global placement with the lane's layout check, and `signoff --early` on both placed levels |
| `tb/run.sh` | builds the top-level testbench once and runs all twelve runs |
| `make model` | the reference model's self-test and both protocol models (about 9 minutes) |
| `make lane-place`, `make top-place` | each level through detailed placement, restarting from the last stage whose inputs changed |
| `make lane-final`, `make lane-eco`, `make top-final` | each level to GDS; the lane's ECO repairs the routed database and routes only the nets it touched |
| `make signoff` | both levels to GDS, a full sign-off run of each, then the own checks; fails where any of them fails |
| `make checks` | the project's own checks of the final layouts: scan shift through every chain, reset to known control outputs, flat timing across the lane boundaries, the top's layout targets, clock slew and the static IR drop of both levels added at every lane (results in `build/checks/`) |
| `make checks-selftest` | feeds each of those checks one bad input, which it must fail |

Build products go to `build/`, which is not committed.
