.. ------------------------------------------------------------------
.. 08-release.rst  Sign-off of the release candidate and release 1.0
.. ------------------------------------------------------------------

==========================================
Runs 14 to 16: sign-off of release 1.0
==========================================

1 Run 14, the release candidate e2f2023
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
e2f2023 with an empty build folder, on 8 threads, in 29 minutes: 3 for the
flow to GDS, 22 for the views and the sign-off command (version 1.6d), and
4 for the project's own checks. The commit holds the frozen outline, the pins placed
by script, the M5 straps clear of the macro pins, the M7 keep-out 0.088 µm
past each band, the scan chains grouped by clock gate and the clock tree
budget (runs 11 to 13). The sign-off command ended:

::

    SIGNOFF PASS capuchin_mmu: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

It renewed ``runs/signoff.csv``. The routed DEF of the clone is equal, byte
for byte, to that of the same commit built in the working folder. The
main figures are listed below.

==================================  ==============================
Figure                              Run 14
==================================  ==============================
Setup slack, ``func`` SS            +123.8 ps
Hold slack, FF                      +8.2 ps
Setup slack, ``shift`` SS           +5.51 ns
``clk`` insertion, SS / TT / FF     267.5 / 199.8 / 161.8 ps
``aclk`` insertion, SS / TT / FF    256.4 / 189.2 / 149.4 ps
Clock skew, port skew, clock slew   35.4 ps, 17.6 ps, 28.7 ps
Clock power, total power            1.84 mW, 114.8 mW (estimate)
Static IR drop, VDD / VSS           0.68% / 0.82% (estimate)
Placed cells, cell area             59,307, 10,012.0 µm²
Hold buffers in the routed block    2,535
Routed wire                         809,578 µm
DRC, router violations, LVS         0, 0, pass
Coverage, mutants                   98.8% / 97.9%, 30 of 30 and 20 of 20
==================================  ==============================

The worst VDD drop moved from the LRU macro of bank 0 to the input buffer
of a west pin at the core's edge (2.4, 115.3 µm). The M5 offset of section
2 of the record of runs 11 to 13 puts the first M5 strap 3.28 µm inside the
core's edge, where it stood 0.30 µm inside before. The drop there is
4.78 mV, against 14 mV.

The project's own checks followed. The placement and supply check, the
floorplan and scan check, the abstract check, the pin check of the LEF,
DEF, GDS and pin order, the corner order of the six models, the trial top
(1,578 buses through the bands, 764 pins reached, no violation, no top M7
wire over the block outside the openings), the scan shift simulation
through all 16 chains and the four-state reset check of the RTL and of the
routed netlist passed. The comparison of the models with the routed block
failed at one interface, so ``make signoff`` ended with ``own checks
failed: check-views``:

::

    FAIL   func_slow.wk_.input_setup           153.37    146.43      -6.93  wk_rsp_id[1], wk_rsp_id[1]
    FAIL   shift_slow.wk_.input_setup         5659.10   5652.16      -6.93  wk_rsp_id[1], wk_rsp_id[1]

The block's worst ``wk_`` input path runs from ``wk_rsp_id[1]`` through an
``OA332x1`` into a walk-id busy bit. Both timers see the same input slew
(44.2 ps) and load at that cell, but the model writer's timer, which is the
router's, gives its arc 5.1 ps more at FF and about 7 ps more at SS than
the sign-off timer. The cell has 176 conditional arcs. Every other
interface agrees within 1.1 ps, and the ``wk_`` input setup within 3.82 ps
at FF and 4.78 ps at TT. Three attempts did not close it: the router's
model as built (6.93 ps), a model written by the sign-off timer (10 to 37
ps on every interface, so far worse), and the same input transition of 10
or 20 ps on every port in both runs (no change). The check is kept as it
stands, and the item stays open. The model errs on the pessimistic side.

2 Run 15, the first release run
===============================

Commit 082c61d adds to e2f2023 the records and
documents of run 14, the renewed ``runs/signoff.csv`` and the comparison
of the committed pin order with the one just built (``[[rebuilt]]``). The
sign-off command does not record figures in a release run, so a first try
with both ``--release`` and ``--record`` stopped at once with a
configuration error, and the record stands from run 14.
``make signoff SIGNOFF_FLAGS=--release`` then ran on a fresh clone of
082c61d with an empty build folder, in 29 minutes, and the sign-off command
ended:

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults

The ``record`` check found every main figure equal to run 14's, and the
``rebuilt`` check found the committed pin order equal to the built one.
The routed DEF is equal, byte for byte, to run 14's, so every figure of the
record of run 14 holds for the release. The own checks ran as in run 14
and ended the same way: all passed but the comparison of the models with
the block, at the ``wk_`` input setup at SS (6.93 ps against 5 ps), so
``make signoff`` ended with ``own checks failed: check-views``, and the
commit was not released.

3 The timing models
===================

The cause of the model miss lay in how the two timers take the inputs of a
gate that carry one signal. On the ``wk_rsp_id[1]`` path an ``INVx2``
drives inputs of an ``OA332x1`` that carry the same signal. The router's
timer, which writes the models, times such inputs as switching together,
and gave the cell 63.2 ps from ``A2`` to ``Y`` at SS. OpenSTA, the timer of
the sign-off command and of the comparison, takes them one by one and gave
56.4 ps. The tool's setting for this is ``set_joint_inputs``, which the
views are now written with at 0 (``tools/hooks/views.tcl``, commit
ee17f07). The layout itself and its repair keep the router's default.

With the new models, on the routed block of run 14 in the working folder,
every interface and every single port of both modes and three corners
agreed within 0.88 ps, against 6.93 ps at the ``wk_`` interface and 8.94 ps
on single ports before. The seven defect cases of ``make
check-views-defects`` were still found.

4 Run 16, release 1.0
=====================

Release 1.0 is commit ee17f07. ``make signoff SIGNOFF_FLAGS=--release`` ran
on a fresh clone of it with an empty build folder, in 29 minutes, and
the sign-off command ended:

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults

The ``record`` check found every main figure equal to run 14's, and the
routed DEF is equal to run 14's, byte for byte. Every own check then
passed, and ``make signoff`` ended with ``own checks passed: check-placed
check-floorplan check-views scan-shift reset-check``. The model comparison
printed ``all comparisons within 5.0 ps`` for each mode and corner, the
largest difference of a single port being 0.88 ps (``mnt_req_ready``
setup at SS).

The same tree had passed the same run once before, in 26 minutes with the
same verdict, under a commit whose parent's message was then reworded. That
commit is not in the history, so the run was made again on ee17f07.
