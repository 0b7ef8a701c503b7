.. ------------------------------------------------------------------
.. flat_timing.rst    flat timing of the top with its four lanes
.. ------------------------------------------------------------------

=====================================
Flat timing of the top and its lanes
=====================================

1. Run
======

``make check-flat-timing`` times ``rse_top`` with ``u_lane0`` to ``u_lane3``
as one netlist in OpenSTA, in the func and shift modes at SS and FF. Each lane
is linked to the lane netlist and read with its own ``read_spef -path``. The
inputs are the netlists and parasitics that each level's sign-off timed, in
``build/signoff/rse_top`` (the main top) and ``build/signoff/rse_lane`` (the
first-pass lane that the top holds). The four sessions ran two at a time with
4 threads each and took 618 s in all. Each read its parasitics in 60 to 62 s
and held at most 4.8 GB.

2. Faults of the earlier check
==============================

The earlier session read the SDC before the parasitics and the propagated
clocks, and without ``clock_tree_built``. ``at_mean_arrival`` then gave
``-clock clk`` alone, so every port path was timed against the ideal edge. Its
worst path ended at ``scan_out[28]`` with 0.0 ps of capture clock, where the
top's sign-off places the budget at ``u_tracker.entry_arr_need[0]$_SDFFE_PP0P_``
at 698.5 ps. The input hold misses of up to 782.6 ps had the same cause. With
the clocks propagated, the procedure still counted the lanes' registers, which
the top's sign-off leaves out as macros. It then chose
``u_lane1/u_parking/g_entry[8].hdr_q[10]$_DFF_P_`` at 726.3 ps, 27.8 ps late,
and setup at SS read -212.7 ps. The session now reads the parasitics first,
sets ``clock_tree_built`` and narrows the procedure's register list to the top's
own registers each time the SDC sources it. In every mode and corner it
chooses the same register as sign-off, at the same arrival to 0.1 ps.

The kit's clock gate puts the condition ``ENA | SE`` on its falling arc. Where
scan_enable holds the gates open, OpenSTA times the gated clocks by that arc,
and the lane alone in shift at SS read 4,724.9 ps of setup slack against
sign-off's 4,707.5 ps. The check reads copies of the libraries without the
condition, as sign-off does, and then reproduces 4,707.5 ps.

The earlier check only noted unannotated drivers, took the crossing slack of
the first path group instead of the worst, and did not look for lane pins
without a timed path. It now fails on any of these.

The other suspects were cleared. The netlists written from the databases
equal sign-off's ``final.v`` once the 97,378 filler, decap and tap cells of
the top and the 73,282 of the lane are left out. The flow's lane SPEF equals
sign-off's ``SS.spef`` except for the escaped slashes in 1,310 clock net names
and the divider line, and OpenSTA reads both forms as the same names. Sign-off
reads the lane SPEF with ``|`` as the network's divider, but the Verilog
reader escapes the slashes of flat names, and that setting left 50,696 drivers
unannotated in a trial on the lane alone. The divider therefore stays ``/``.

3. Results
==========

The table gives the worst slack in ps of all paths and of each class: paths
wholly inside the top, wholly inside a lane, and through a lane pin. Every
loaded net was annotated, 1,892 drivers had no load (clock tree dummy loads
and four unused AXI address inputs), and each of the 3,216 lane pins had a
timed path or was a clock or a constant.

====== ====== ======= ======= ======= ======== ======= ======= ======= ========
Mode   Corner Setup   Top     Lane    Crossing Hold    Top     Lane    Crossing
====== ====== ======= ======= ======= ======== ======= ======= ======= ========
func   SS     -192.4  -47.3   -23.6   -192.4   11.0    11.0    11.4    20.9
func   FF     5.4     152.9   264.5   5.4      -28.8   -28.8   -5.5    -7.6
shift  SS     4526.6  4526.6  4655.5  7121.6   -131.3  -131.3  11.4    17.7
shift  FF     4698.4  4698.4  4810.0  7319.9   -100.7  -100.7  -5.5    -9.3
====== ====== ======= ======= ======= ======== ======= ======= ======= ========

The sign-off figures of each level alone, for the same classes, are these.
The top's boundary paths are timed there against the lane's Liberty view.

====== ====== ========== ============ ========== ============
Mode   Corner Top setup  Lane setup   Top hold   Lane hold
====== ====== ========== ============ ========== ============
func   SS     -47.3      -23.6        11.0       11.4
func   FF     152.9      275.4        -28.8      -5.5
shift  SS     4526.6     4707.5       -131.3     11.4
shift  FF     4698.4     4820.9       -100.7     -5.5
====== ====== ========== ============ ========== ============

Paths inside the top and hold inside the lanes match sign-off exactly. Setup
inside the lanes matches it too, except on the half-cycle paths from the
lockup latches to scan inputs (``u_lane1/scan_lockup_13_168`` to
``u_parking/g_entry[28].hdr_q[4]$_DFF_P_/SI``). The top's tree adds 91.5 ps
more latency to the falling edge than to the rising one. At SS in shift the
latch's clock then arrives 844.8 ps after the falling edge and the capture
flop's 656.1 ps after the rising edge, 188.7 ps apart against 97.2 ps alone,
and reconvergence gives back 39.4 ps of it. Those paths read 10.9 ps worse at
FF and 52.0 ps worse at SS in shift, and still pass by over 260 ps.

4. Paths across the lane pins
=============================

The worst crossing paths are listed below with the top's sign-off figure for
the same path against the lane's view. Setup fails in func at SS, and hold at
FF in both modes.

========================== ======= ======= ===========================================
Endpoint, check            Flat    Alone   Cause
========================== ======= ======= ===========================================
``scan_out[28]``, setup SS -192.4  -14.0   From ``u_lane1``'s scan_out[1], whose port
                                           net runs 5.3 kOhm and 66.8 fF inside the
                                           lane from a BUFx4. With the top's route the
                                           net has 1,215 ps of slew at ``wire5470/A``.
``u_lane0`` scan input,    -183.2  49.5    From ``scan_in[16]`` over 52.6 fF of top
setup SS                                   route. The lane's first hold buffer gets
                                           568 ps of slew and takes 293 ps.
``scan_out[25]``, setup SS -138.5  10.5    From ``u_lane0``'s scan_out[15] as above,
                                           1,091 ps of slew at ``place8666/A``.
``u_lane3`` ingress data,  -7.6    2.3     From ``ring_in3_data[196]`` through one
hold FF (-9.3 in shift)                    buffer. Lane 3's flop is clocked 141.5 ps
                                           after the reference, and the view reads
                                           this hold 10 ps high.
========================== ======= ======= ===========================================

The earlier report showed the first path as a 617 ps step at
``wire5470/Y (BUFx16f_ASAP7_75t_R)``, because input pins were not listed. It is
404.6 ps of the port net and 213.1 ps of the buffer under its slow input::

     1   87.5  205.5   44.3  888.5 ^ u_lane1/scan_out_buffer_7/Y (BUFx4_ASAP7_75t_L)
              1215.0  404.6 1293.1 ^ wire5470/A (BUFx16f_ASAP7_75t_R)
     1   37.9   72.9  213.1 1506.2 ^ wire5470/Y (BUFx16f_ASAP7_75t_R)

The lane's view gives 275.7 ps of slew at its pin for the same load, and the
top alone sees 312.1 ps at ``wire5470/A``. The lane's own sign-off loads
``scan_out`` with 10 fF only. Hold at FF misses on seven ingress data flops
of lane 3 in func and on eight in shift.

5. Before and after
===================

The table compares the worst slack in ps of the earlier check and of this one.

====== ====== ============ ============ ============ ============
Mode   Corner Setup before Setup after  Hold before  Hold after
====== ====== ============ ============ ============ ============
func   SS     -935.0       -192.4       -639.5       11.0
func   FF     -454.8       5.4          -434.5       -28.8
shift  SS     4676.5       4526.6       -782.6       -131.3
shift  FF     4828.7       4698.4       -504.8       -100.7
====== ====== ============ ============ ============ ============

6. Not checked
==============

Slew, capacitance and pulse width are not part of this check, although the
crossing paths of section 4 put slews of up to 1.2 ns on pins whose limit is
320 ps. The typical corner was not run. The SS and FF parasitics are one
extraction, since ASAP7 has one rule set. ``make checks-selftest`` feeds the
check a design whose path through the four lanes misses the clock and one
whose lane parasitics lack a net, and both were caught::

    flat_timing   caught in 6 s: A path from a top flop through all four lanes, 40 buffers each, back to a top flop: far longer than the 909 ps clock.
    flat_timing_rc caught in 6 s: The same path through 2 buffers a lane, which meets the clock, with one lane net missing from the lane's parasitics.
