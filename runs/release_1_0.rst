.. ------------------------------------------------------------------
.. release_1_0.rst    release 1.0: make signoff from a clean checkout
.. ------------------------------------------------------------------

=====================================
Release 1.0: ``make signoff``, clean
=====================================

1. What the release run is
==========================

Release 1.0 is one ``make signoff`` from a clean clone of the release commit
into an empty build folder, with an empty HOME and nothing taken from any
other build. ``make signoff`` builds the lane to GDS with its three ECO
rounds, signs the lane off beside the top's build, builds the top on the
lane's views to GDS with its five ECO rounds, signs the top off, and then
runs the own checks, the reset simulation of the final netlists, the
hand-off and the hand-off check. Each step's start and end go to
``build/signoff/steps.log``. Every stage is kept by the content of its
inputs, not by dates, so a run that a session end stops goes on from its
last finished stage when ``make signoff`` is called again in the same
clone; no stage of another build is copied in.

**State at this commit: the release run has not finished, and release 1.0
has no verdict.** Section 4 gives how far it got.

2. Earlier attempts
===================

Four earlier attempts were started and stopped, each on a clean clone into
an empty build folder. None of them is the release run, and no stage of
theirs was kept.

=========================== ================================================
Clone at                    Why it was stopped
=========================== ================================================
65c293b                     the lane's clock tree step changed under it
                            (commit 217b197)
217b197                     the lane's ECO route changed under it (4f618cb)
4f618cb, fast-forwarded to  it built the lane from synthesis to GDS; its
b39b87d and b5ff178         ECO was stopped twice, when a lane defect was
                            found: the input-path setup miss of
                            ``lane_signoff_10``, then the slew miss of
                            ``lane_timing_12`` (``runs/closure.rst``,
                            sections 20.4 to 20.6)
=========================== ================================================

3. The run
==========

The release run is a clean clone in a folder of its own, whose build folder
was emptied at 12:33:27 UTC on 2026-12-27, when the clone was at commit
**86faa86**. Since sign-off's record check compares a
run's figures with ``runs/signoff.csv`` of the commit it runs on, and the
lane's lock check compares the locked limits with the folder beside the
clone, the run was taken forward as below. No stage of another build was
copied in; each fast-forward kept only the stages whose inputs' content it
did not change.

========================= ========== =======================================
Call of ``make signoff``  Start      Clone at, and what happened
(UTC)
========================= ========== =======================================
first                     12:33:27   86faa86; stopped by the session's end in
                                     the lane's global route, after
                                     synthesis, floorplan, placement and the
                                     clock tree
second                    13:43:27   86faa86; the stages above kept; the
                                     lane built to its third ECO round
                                     (``lane-eco`` passed at 15:54:38).
                                     ``signoff-lane`` read **SIGNOFF FAIL**
                                     for ``rse_lane`` at 16:25:01, with 27
                                     checks passed and ``record`` failed:
                                     ``setup_slack_ns`` read 0.020171
                                     against 1.8e-05 recorded, since the
                                     figures of 86faa86's ``runs/signoff.csv``
                                     were those of the earlier lane. Stopped
                                     at 16:47 in the top's synthesis
third                     16:47:35   fast-forwarded to 1faff4b, which records
                                     the lane's figures of ``lane_signoff_15``
                                     and writes the views over the pins'
                                     transitions; every lane stage kept by
                                     its stamp. The lock check read N/A,
                                     since no locked limits lay beside the
                                     clone; stopped at 16:48
fourth                    16:49:18   1faff4b, with the locked limits linked
                                     beside the clone; the lane's stages
                                     kept (``lane-eco`` passed at 16:49:42),
                                     the lane's sign-off and the top's build
                                     from its views started at 16:49:42.
                                     ``signoff-lane`` read **SIGNOFF PASS**
                                     for ``rse_lane`` at 17:26:15, 29 checks
                                     passed, ``lock`` and ``record`` among
                                     them. The top was built to its base
                                     GDS; stopped at 18:40 in its first ECO
                                     round's detailed route, to free the
                                     memory that the main build's top needed
========================= ========== =======================================

Stage ends of the lane in the second call: global route 13:57:44, detailed
route 14:32:31, finishing 14:36:24, first ECO round 15:09:13. Its netlists
and DEF equal those of the main build of the same commit stage for stage:
``6_final.v`` and ``6_final.def`` of the base layout and of the third ECO
round, and ``6_final.v`` of the first, have the same SHA-256 in both builds.
The release lane is therefore the layout that ``lane_signoff_15`` signed off
in the main build.

The top's figures in ``runs/signoff.csv`` are still those of
``top_signoff_9``, so the release run's top sign-off can only pass its
record check once the top built on the new lane and views has been signed
off with ``--record`` in the main build and the clone taken forward to that
commit, before the run reaches the top's sign-off.

The top's base layout of the fourth call (synthesis to GDS) has the same
netlist, DEF and lane views, by SHA-256, as the main build at 1faff4b.

4. Verdicts
===========

================ ============================================================
Level            Verdict in the release run
================ ============================================================
``rse_lane``     **SIGNOFF PASS** at 1faff4b (fourth call, 17:26:15, 36.5 min
                 on 10 cores; figures equal to ``lane_signoff_15``'s)
``rse_top``      none. The top built on the new lane and views misses setup
                 at SS (``top_slack_11``, ``runs/closure.rst`` section 22),
                 and the flow that builds it is still changing, so the
                 release top is built once that flow is fixed
================ ============================================================

The second call's lane verdict above was read on the stale record of 86faa86
and is not a release verdict.

5. Own checks and their durations
=================================

Not yet run in the release run.
