.. ------------------------------------------------------------------
.. 13-grade-margin.rst  The grade's setup margin for the spare reach,
.. and the sign-off of release 1.4
.. ------------------------------------------------------------------

========================================================================
Runs 37 to 40: the grade's setup margin for the spare reach, release 1.4
========================================================================

1 The miss
==========

Release run 36 (run record 12) signed off the 1.0 GHz grade with
``SIGNOFF PASS`` at +68.1 ps of setup slack at SS, but its own check
``grade-spare-reach`` failed, as its plan had foreseen::

    FAIL   spare_reach: 108.6 ps at the reach of 33.5 um, over the margin
    of 68.1 ps

By the rule of specification 8.12.1, a spare 33.5 µm from the cell it
serves costs 108.6 ps with the 5% derate and 10 ps of detours, so that
margin allows a reach of about 17 µm, against the 33.5 µm for which the
68 clusters of specification 8.12 are laid out.

Diagnosis. The rule turns on the block's worst setup slack, not on the
grid. In run 34's sign-off timing (``timing/func/SS`` of the sign-off
folder) only 140 of 29,892 register endpoints had less than 110 ps, and
205 less than 120 ps: 108 of the 140 were SLB match registers fed by the
miss controllers, 25 ERAT match registers, 5 in the walker and one each
in the maintenance unit and bank 3. The grade's repair had aimed at 0 ps
at every stage, as release 1.0's does, so it left those paths as
synthesis and the first repairs made them. The three fixes weighed:

* a denser grid for the 17 µm reach: at least about 115 clusters, some
  3,100 spare and tie cells, against the 68 clusters and 1,836 cells of
  specification 8.12, and the reach shrinks again with every cell that
  the grid takes from the paths;
* a slack-aware spare fit (review finding G1), which would judge each fix
  on its own path's slack: it changes the rule of specification 8.12.1,
  which the grade keeps;
* a larger margin: 140 endpoints to repair by some 40 ps, within the
  SLVT allowance of 32%.

Fix: the grade's repair aims at the margin that the 33.5 µm reach needs.

2 Runs
======

Run 37 was three trials in the working folder on commit 44bac5b with
changed settings, whose final form is commit 432526b, each a whole layout from synthesis (about 2 minutes
15 seconds on 8 threads), in build folders of their own:

======  ======================================  ==============  ===========  ======
Trial   Repair targets (ps): placement, tree,   Routed, flow    SLVT share   Cells
        global route, routed block              timer (ps)      (flow)
======  ======================================  ==============  ===========  ======
a       120, 120, 120, 110                      +120.6          29.3%        63,619
b       0, 120, 120, 110                        +115.8          24.1%        63,596
c       0, 100, 100, 95                         +100.1          26.1%        62,931
======  ======================================  ==============  ===========  ======

Trial a's placement, timed before the tree on ideal clocks, found 2,827
endpoints under 120 ps and made 17,959 threshold changes, where trial
b's repair after the tree made 13,712 and its placement 4,749 (the
repair's counts take changes both ways). Trial c aimed 20 ps lower and
still ended at 26.1%, so the share follows the repair's choice of moves
more than its target. A ``signoff run --only
timing,power`` of trial b gave +126.8 ps setup at SS, +6.6 ps hold at FF
and 127.9 mW, so trial b's targets were kept: the placement's target
became a setting of its own (``place_setup_margin``, 0 ps for every
release), and the grade's settings give 120 ps after the tree and on
global routes and 110 ps on the routed block (commit 432526b). A
``repair_timing -recover_power 100`` with a 120 ps setup margin on trial
b's tree stage changed no cell (9,410 SLVT instances before and after).
It ran at the margin that the repair had just driven the paths to, so it
had nothing to give back; a recovery on the routed block, or a repair
limited to the failing paths, was not tried, so it is not shown that the
grade needs all of its SLVT cells.

With those settings, the routed DEFs of releases 1.0 to 1.3 still equal
their digests (``make check-release-def``, ``check-release-1.1-def``,
``check-release-1.2-def``, ``check-release-1.3-def``), and the grade's
routed DEF equals trial b's byte for byte.

Run 38, commit 432526b, in the working folder, rebuilt the grade and
signed it off with ``--record``, which renewed the grade's rows of
``runs/signoff.csv``::

    SIGNOFF PASS capuchin_mmu_1ghz: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

The worst setup path at SS is still a miss controller to the SLB match,
``u_miss0.state[1]`` to ``u_slb.g_port[0].data[15]``, at +126.8 ps, and
the worst hold path ``u_bank2.refill_entry[118]`` to the write data of
``u_bank2.u_way3.u_ram`` at +6.6 ps at FF. ``make grade-checks`` then
passed every own check of the grade but the listed miss of review finding
E1::

    PASS   spare_reach: 108.6 ps at the reach of 33.5 um, within the
    margin of 126.8 ps
    SPARE COVERAGE PASS against 33.5 um: 14 kinds, 61964 cells
    PASS   slvt_share  24.7% of 62,148 logic cells, 24.0% with the 1,836
    spares, limit 32%
    FAIL   spares.ungated_leaf          worst 86.3 um (spare_c30), 16 of
    68 clusters beyond 33.5 um

The clusters stand where run 34 put them (the spare stage runs before the
repairs), so the coverage (worst 32.75 µm) and E1's figures did not move.

The stages of run 38, from their logs and DEFs (cells without fill, decap
and tap cells, macros and spares included):

====================  ============  ============  ============  ============
Stage                 Target (ps)   Reached,      SLVT cells    Hold buffers
                                    flow (ps)
====================  ============  ============  ============  ============
synthesis             period        —             2,752 of      —
                                                  50,539
placement             0             —             1,386 of      0
                                                  57,757
clock tree            120           +107.6        9,410 of      1,062
                                                  61,027
global route          120           +105.7        15,345 of     3,376
                                                  64,004
routed block (ECO)    110           +115.8, no    15,345        3,376
                                    repair
====================  ============  ============  ============  ============

The tree and global-route repairs stopped short of their 120 ps target,
each with a warning that not all setup violations were repaired, and the routed
block's repair found nothing under its 110 ps target. Most SLVT cells
came from the repairs after the tree (8,024) and on global routes
(5,935), and 2,221 of the hold buffers came in one pass on global routes
right after the setup repair, since SLVT cells are faster at FF as well:
3,376 in all, against 2,272 in run 31. The hold repair runs under the
same setup targets, so it gives no delay to an endpoint whose setup
slack is under them; in run 38 no endpoint misses hold for it.
The global route ended with an overflow of 3 tracks on 3 gcell edges
after its extra passes (1 in run 34), which the detailed route cleared
with 0 violations. The tree's insertion at the tree stage was 289.2 ps
(budget 320 ps), with a spread of 23.4 ps.

Run 39 is the release run (section 5).

Run 40, a trial on run 38's routed database in the working folder, tried
review finding G18: a power recovery (``repair_timing -recover_power
100`` with a setup margin of 110 ps) on the routed and extracted block.
The repair took its own change back: it would have saved 0.9% of the
cell area but left a worst slack of 108.1 ps in the flow's timer, 7.7 ps
less and under the 110 ps target, and the 15,345 SLVT cells stayed (the
log lines are in the tools' notes).

3 Timing of the grade
=====================

``make stage-timing`` on run 38's routed netlist and hand-off SPEF with
the grade's functional constraints (the flow's timer, without sign-off's
derates), beside run 34's figures:

=============================  =============  ============  ============
Stage                          Budget (ps)    Run 34 (ps)   Run 38 (ps)
=============================  =============  ============  ============
lookup port to ERAT match      63.8           133.0         185.8
miss controller to ERAT match  17.3           88.0          142.4
lookup port to SLB match       55.6           106.5         179.2
miss controller to SLB match   21.7           54.9          116.6
ERAT match to response         309.0          273.6         309.0
SLB match to bank request      133.2          204.5         249.2
crossbar to way macros         281.1          338.6 (est.)  393.9 (est.)
crossbar to bank registers     341.8          388.4         411.3
bank read from the way macros  35.3           117.5 (est.)  185.2 (est.)
bank logic to LRU macro        228.8          267.4 (est.)  320.9 (est.)
LRU macro to bank logic        340.3          322.2 (est.)  316.4 (est.)
return crossbar                387.0          337.9         325.8
response and ERAT fill         9.3            90.1          137.9
walk request                   280.4          278.0         306.4
walk response                  71.4           127.0         178.6
=============================  =============  ============  ============

Every stage now has over 116 ps in this timer. In sign-off the port
registers of ``clk`` lie within 15.7 ps of their mean at SS, and the
``aclk`` registers arrive at 292.8 ps against 284.9 ps for ``clk``.

4 What stays open
=================

One own check of the grade fails and stands in ``signoff/pending``:
``grade-spare-leaves`` (review finding E1), 16 of 68 clusters beyond 33.5
µm from an ungated ``clk`` leaf, worst 86.3 µm (``spare_c30``). Its
attempts are those of run record 12, section 4 (the grid, moves toward
ungated registers, the same with the macro pins covered, and the spare
flip-flops as tree sinks), and eight groups of port buffers lie over 67
µm from any ungated register. The hold margin of the grade is +6.6 ps at
FF.

A review of the revision (findings G15 to G21 of the review table) left
three items open beside it: the reach rule times one spare in series, and
no fix of two spares in series is timed on the grade (G15); it is not
shown that the grade needs all of its SLVT cells (G18); and leakage at
SS and 100 °C is not measured (G19).

5 Release run
=============

Run 39, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ca70449 with the lock beside it, rebuilt releases 1.0 to 1.3, whose
routed DEFs equal their digests, and the grade, whose routed DEF equals
run 38's byte for byte, and signed off all five configurations with the
release bars (the grade with the one row of ``signoff/pending``, which is
the project's own and which the command does not judge)::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS capuchin_mmu_eco1: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_eco2: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_eco3: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_1ghz: 30 passed; not applicable: frozen,
    antenna, levels, faults

The figures of every release equal those in ``runs/signoff.csv`` (the
``record`` check of each run; the grade's are run 38's). The own checks
of releases 1.0 to 1.3 passed, and of the grade's all passed but the
listed miss of section 4::

    listed misses of the 1.0 GHz grade (signoff/pending): grade-spare-leaves
    own checks of the 1.0 GHz grade passed, but for the listed misses:
    grade-scan-shift grade-reset-check grade-routed-check-placed
    grade-routed-check-floorplan grade-slvt-share grade-cell-count
    grade-pin-order grade-check-views grade-spare-coverage
    grade-spare-reach

The whole run took 125 minutes on 8 threads, the first 15 of them beside
a CI run (section 7).

6 Before and after
==================

Release 1.3 at 1.111 ns against the grade at 1.000 ns, both from
release run 39 (release 1.3's figures equal those of run 29, and the
grade's those that run 38 recorded). Setup is at SS in ``func``, hold the
worst of the three corners; power is at TT on the bench's workload, and
IR drop and power are estimates on typical-only macro views.

==========================  ==========================  ==========================
Figure                      Release 1.3, 1.111 ns       Grade, 1.000 ns
==========================  ==========================  ==========================
Setup slack, func, SS       +109.5 ps                   +126.8 ps
Hold slack, FF              +7.6 ps                     +6.6 ps
Setup slack, shift, SS      +5.37 ns                    +4.67 ns
Port skew, clk, SS          17.6 ps                     15.7 ps
SLVT share, logic cells     2.0%                        24.7%
Cell area                   10,238 µm²                  10,436 µm²
Utilization after routing   56.2%                       56.5%
Synthesized cells           50,482                      50,539
Placed cells                61,189                      63,984
Power at TT                 114.8 mW                    127.9 mW
Static IR drop, worst rail  0.82%                       0.90%
Wire length                 813,963 µm                  829,696 µm
DRC violations              0                           0
==========================  ==========================  ==========================

The shorter period takes 111 ps, and the grade's repairs won it back and
17 ps more, with SLVT on 24.7% of the logic cells and 198 µm² more cell
area than release 1.3. Power rises by 11%, close to the 11% rise in
frequency, since most of it is the macros' and SLVT leakage is small at
TT. Hold is 1.0 ps thinner at FF.

7 Continuous integration
========================

``.ci/run`` on a clean clone of commit ca70449 with an empty home folder,
beside the first 15 minutes of release run 39: 14 steps passed in 14
minutes 55 seconds.
On a clean clone of commit 5f6af0c, which adds documents, records and
the tools' notes, alone on the machine: 14 steps passed in 10 minutes 16
seconds.
