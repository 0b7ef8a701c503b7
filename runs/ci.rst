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
