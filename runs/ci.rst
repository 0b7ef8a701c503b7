.. ------------------------------------------------------------------
.. ci.rst    continuous-integration steps and their times
.. ------------------------------------------------------------------

===========================
Continuous-integration time
===========================

1. Run
======

``.ci/run`` was run on a clean clone of commit a06137a with an empty HOME on
the 15-core machine, beside other work at normal priority, with the run at
``nice 10``. It passed all 15 steps in 32 min 27 s. The run before, on commit
2dca1ee with one function group, took 44 min 46 s.

2. Steps
========

The steps run in three groups side by side: the lane's function checks, the
top's function checks, and the layout steps. Each group's steps follow one
another. Times are in seconds.

================ ======= ================ ======= ================ =======
Lane function    Time    Top function     Time    Layout           Time
================ ======= ================ ======= ================ =======
model-self-test  2       top-function     532     lane-place       710
formal           14      reset-top        16      lane-early       48
lane-function    529     top-mutants      819     top-place        290
reset-lane       4       top-coverage     577     top-early        65
lane-mutants     660
lane-coverage    588
Total            1,797   Total            1,944   Total            1,113
================ ======= ================ ======= ================ =======

The top's function group sets the time. Its function, mutant and coverage
steps each build the bench with Verilator in a sign-off folder of their own
and take 9 to 14 minutes each. A bench build shared between them would bring
CI towards the layout group's 19 minutes; sign-off builds each run in its own
folder, so that sharing is not done yet, and CI stays above its 20-minute aim.

3. Five groups
==============

The run of commit 1956e7e took 45 min 28 s: its top function group ran the
bench (784 s), the reset simulation (35 s), mutants (1,054 s) and coverage
(851 s) in a row, 45 min in all, while the layout group needed 24 min. From
commit c930978 each level's mutants run in a group of their own, beside that
level's bench, reset and coverage. The run of c930978 on a clean clone with an
empty HOME, at ``nice 10`` beside a 12-thread detailed route of the top,
passed all 15 steps in 28 min 59 s.

================ ======= ============= ======= ================ ======= ============= ======= ============ =======
Lane function    Time    Lane mutants  Time    Top function     Time    Top mutants   Time    Layout       Time
================ ======= ============= ======= ================ ======= ============= ======= ============ =======
model-self-test  2       lane-mutants  948     top-function     693     top-mutants   1,068   lane-place   1,068
formal           23                            reset-top        30                            lane-early   68
lane-function    845                           top-coverage     941                           top-place    485
reset-lane       8                                                                            top-early    76
lane-coverage    858
Total            1,736   Total         948     Total            1,664   Total         1,068   Total        1,697
================ ======= ============= ======= ================ ======= ============= ======= ============ =======

The lane's function group and the layout group now set the time, at 29 min
each on a loaded machine. Each function group's bench and coverage build the
bench with Verilator in a sign-off folder of their own, and the layout
group's lane placement took 1,068 s here against 900 s in the run before.
CI stays above its 20-minute aim. The run of commit 9af10bd, on a clean clone
with an empty HOME and no other work on the machine, passed all 15 steps in
29 min 31 s; its lane coverage step took 1,072 s and the lane's function
group 1,767 s, so the five groups' own contention sets the time there.
