.. ------------------------------------------------------------------
.. 12-release-1.4.rst  The 1.0 GHz grade and the sign-off of release 1.4
.. ------------------------------------------------------------------

===============================================
Runs 30 to 36: the 1.0 GHz grade, release 1.4
===============================================

1 The grade
===========

Release 1.4 adds a speed grade of release 1.3, ``capuchin_mmu_1ghz``:
release 1.3's RTL (release 1.0's sources with the patches of releases 1.1
and 1.3, as ``make fix-sources`` writes them) built anew by the block's
own stages at a ``clk`` period of 1,000 ps and an ``aclk`` period of 2,000
ps, in release 1.0's outline and pin order. Its plan is section 8.7.1 of
the Capuchin-MMU specification, and its review findings are G1 to G14 of
the review table. ``make grade-layout`` builds it in ``build/1ghz`` with
the constraints of ``constraints/1ghz/`` and the settings of
``flow/grade_1ghz.tcl``, which differ from release 1.0's in three
points, each with its reason there:

* the clock period, 1,000 ps, set once in the constraints of each mode;
* the tree builder's skew bound of 40 ps (runs 30 and 31);
* the spare flip-flops' clock, kept tied as in release 1.2 (run 35).

The spare stage ``flow/spare_place.tcl`` puts release 1.2's 68 clusters
(1,836 cells, the same names, kinds and ties, ``eco/eco2/spares.tcl``) in
after the scan stitch and before the legal placement.

2 Runs
======

Runs 30 to 32 were trials in the working folder on commit 8f506c1, without
spares.

* Run 30 used release 1.0's settings. Synthesis gave 50,559 cells, 2,752
  of them SLVT (5.4%), and the placement estimate was +60.4 ps. The tree
  builder, with no bound on skew, spread the arrivals from 206.3 to 356.6
  ps at a mean insertion of 345.1 ps, over the tree budget of 320 ps and
  45 ps, and the clock tree stage stopped on its budget check. Diagnosis:
  at 1,000 ps the builder balances for setup and spends skew on the data
  paths. Fix: ``-max_skew 40`` in the grade's tree options.
* Run 31 bounded the skew: the tree stage estimated 301.2 ps of insertion
  with a spread of 35.2 ps and the farthest macro clock pin 24.7 ps early,
  and +64.5 ps setup and +5.3 ps hold after its repair. The global route
  ended with no overflow after an extra pass, the detailed route with 0
  violations, and the routed block had +38.4 ps setup at SS and +8.1 ps
  hold at FF, 59,465 cells, 4.9% SLVT, 9,976.2 µm² of cells and a
  utilization of 0.558.
* Run 32, ``signoff run`` on run 31's layout, passed 29 checks and failed
  ``record`` alone, since the grade had no row in ``runs/signoff.csv``:
  setup +53.7 ps, hold +7.7 ps, 127.64 mW, the bench goals met at the
  grade's period.

Run 33, commit e52ee96, was the first grade with its spares, in the
working folder. Its sign-off ended ``SIGNOFF PASS capuchin_mmu_1ghz: 29
passed`` with +46.4 ps of setup and +8.1 ps of hold. Of the own checks,
the spare coverage failed::

    SPARE COVERAGE FAIL against 33.5 um: ... XNOR2 worst 43.23 um,
    SDFH worst 42.77 um

The farthest cells were hold buffers such as ``hold8935`` at (227.7,
46.4) µm, in bank 2's channel, on a net into a macro's input pins. The
spare stage had kept every logic cell and port within reach of a
cluster, but the hold repair after the clock tree put delay buffers
beside the macros' input pins, where the placement had no logic. Fix
(commit ea2dc02): every macro input pin, moved out to the edge of the
macro's halo and taken once per micron (728 places), is a point that the
clusters must keep within reach. The nearest ungated ``clk`` leaf was
beyond 33.5 µm for 13 of the 68 clusters, at worst 85.0 µm.

Run 34, commit ea2dc02, in the working folder, rebuilt the grade from
synthesis and signed it off with ``--record``::

    SIGNOFF PASS capuchin_mmu_1ghz: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

It wrote the grade's rows of ``runs/signoff.csv``. A rebuild with the
later commits gave the same routed DEF byte for byte, and a ``--release``
run of the same layout with the pending list of section 4 ended ``SIGNOFF
PASS capuchin_mmu_1ghz: 30 passed``. The spare coverage passed at 33.5 µm
(worst 32.75 µm, XNOR2). 16 of the 68 clusters have no ungated ``clk``
leaf within 33.5 µm, at worst 86.3 µm (``spare_c30``). The global route
ended with an overflow of one track on one gcell edge after its extra
passes, which the detailed route cleared with 0 violations.

Run 35, commit fa4b799 with ``spare_flop_clock leaf`` in the grade's
settings, tried review finding G3: each spare flip-flop took the clock
net of its cluster's nearest ungated register, so that the tree would
give every cluster a leaf. The 136 added sinks, the farthest 86 µm from
any other ungated register, raised the tree's insertion from 289.2 to
327.7 ps (arrivals 312.5 to 336.8 ps), over its 320 ps budget, and the
clock tree stage stopped::

    Clock tree: insertion 327.7 ps, arrivals 312.5 to 336.8 ps (spread
    24.2 ps), slow corner; budget 320 and 45 ps
    Error: cts.tcl, 72 cts: the core clock tree is over its budget

The budget stays, so the grade keeps the tied clocks, and E1 is listed
with its worst distance (section 4).

Run 36 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit c4de376 (section 5).

3 Timing of the grade
=====================

``make stage-timing`` on run 34's routed netlist and hand-off SPEF, with
the grade's functional constraints, gives the worst path of each stage
of specification 8.7 at SS (the flow's timer, without sign-off's derates,
so its figures differ from sign-off's):

=============================  =============  ============  =========================
Stage                          Budget (ps)    Run 34 (ps)   Worst path
=============================  =============  ============  =========================
lookup port to ERAT match      63.8           133.0         ``u_port0.s0_ea[15]``
miss controller to ERAT match  17.3           88.0          ``u_miss0.state[1]``
lookup port to SLB match       55.6           106.5         ``u_port0.s0_ea[51]``
miss controller to SLB match   21.7           54.9          ``u_miss0.state[1]``
ERAT match to response         309.0          273.6         ``u_erat.g_port[1]``
SLB match to bank request      133.2          204.5         ``u_slb.g_port[1]``
crossbar to way macros         281.1          338.6 (est.)  ``u_xbar.miss_pending[0]``
crossbar to bank registers     341.8          388.4         ``u_xbar.g_miss[0]``
bank read from the way macros  35.3           117.5 (est.)  ``u_bank3.u_way0.u_ram``
bank logic to LRU macro        228.8          267.4 (est.)  ``u_bank3.refill_reading``
LRU macro to bank logic        340.3          322.2 (est.)  ``u_bank0.u_lru.u_ram``
return crossbar                387.0          337.9         ``u_bank3.rsp_valid``
response and ERAT fill         9.3            90.1          ``u_miss0.state[1]``
walk request                   280.4          278.0         ``u_miss0.state[0]``
walk response                  71.4           127.0         ``u_walker.response_entry``
=============================  =============  ============  =========================

Every stage meets its period. Four stages lie under their budgets
(ERAT match to response, LRU macro to bank logic, return crossbar and
walk request) by 2 to 49 ps, with over 270 ps of slack each. In
sign-off the worst path is ``u_miss0.state[1]`` to
``u_slb.g_port[0].data[9]``, a miss controller to the SLB match, with
+68.1 ps at SS, and the worst hold path ``ls0_req_ea[47]`` to
``u_port0.s0_ea[47]`` with +5.2 ps at FF. The ``aclk`` registers arrive at
292.7 ps and the ``clk`` registers at 285.1 ps on average at SS, and the
port registers of ``clk`` lie within 16.2 ps of their mean.

4 What stays open
=================

Two own checks of the grade fail and stand in ``signoff/pending`` with
their figures; ``make grade-checks`` runs and prints them as listed
misses:

* ``grade-spare-reach``: on the grade's margin of +68.1 ps a spare 33.5 µm
  from the cell it serves adds 108.6 ps with the derate and detours of
  specification 8.12.1, so the margin's reach is about 17 µm. A grid for
  it needs at least about 115 clusters against the 68 that the grade
  keeps. Attempts: the 68 clusters of release 1.2 (runs 33 and 34).
* ``grade-spare-leaves`` (review finding E1): 16 of 68 clusters beyond
  33.5 µm from an ungated ``clk`` leaf, worst 86.3 µm. Attempts: clusters
  on the grid (30 of 68 beyond, worst 93.7 µm at the spare stage),
  clusters moved toward ungated registers (run 33: 13 of 68, 85.0 µm, but
  the coverage failed), the same with the macro pins covered (run 34: 16
  of 68, 86.3 µm) and the spare flip-flops as tree sinks (run 35: the
  tree over its budget).

The spare reach was closed later by a larger setup margin (runs 37 and
38, run record 13).

5 Release run
=============

Run 36, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit c4de376 with the lock beside it, rebuilt releases 1.0 to 1.3,
whose routed DEFs equal the digests of runs 16, 20 and 24 and of
``eco/release-1.3.sha256``, and the grade, whose routed DEF equals run
34's byte for byte, and signed off all five configurations with the
release bars (the grade with the two rows of ``signoff/pending``, which
are the project's own and which the command does not judge)::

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
``record`` check of each run). The own checks of the five releases
followed. Those of releases 1.0 to 1.3 passed, and the digest of release
1.3's routed DEF held. Of the grade's own checks all passed but the two
listed misses of section 4, which ``make grade-checks`` printed as such.
The whole run took 114 minutes on 8 threads.

6 Before and after
==================

Release 1.3 at 1.111 ns against the grade at 1.000 ns, both from
release run 36 (release 1.3's figures equal those of run 29, and the
grade's those that run 34 recorded). Setup is at SS in ``func``, hold
the worst of the three corners; power is at TT on the bench's workload,
and IR drop and power are estimates on typical-only macro views.

==========================  ==========================  ==========================
Figure                      Release 1.3, 1.111 ns       Grade, 1.000 ns
==========================  ==========================  ==========================
Setup slack, func, SS       +109.5 ps                   +68.1 ps
Hold slack, FF              +7.6 ps                     +5.2 ps
Setup slack, shift, SS      +5.37 ns                    +4.60 ns
Port skew, clk, SS          17.6 ps                     16.2 ps
SLVT share                  1.9% of the cells           7.6% of the logic cells
Cell area                   10,238 µm²                  10,271 µm²
Utilization after routing   56.2%                       56.3%
Synthesized cells           50,482                      50,539
Placed cells                61,189                      62,090
Power at TT                 114.8 mW                    127.7 mW
Static IR drop, worst rail  0.82%                       0.90%
Wire length                 813,963 µm                  828,961 µm
DRC violations              0                           0
==========================  ==========================  ==========================

The shorter period takes 111 ps, and the grade's setup slack is 41.4 ps
below release 1.3's: synthesis at 1,000 ps and the repairs chose faster
cells (SLVT 7.6% against 1.9%, 33 µm² more cell area) and won back about
70 ps. The mean insertion of ``clk`` at SS is 285.1 ps, against 267.5 ps
in release 1.3.
Power rises by 11%, close to the 11% rise in frequency, since most of it
is the macros'. Hold is 2.4 ps thinner at FF.

7 Continuous integration
========================

``.ci/run`` was run on clean clones of four commits with an empty home
folder.

* Commit 8b176d4, the grade's steps at the end of ``make ci``: 14 steps
  passed in 20 minutes 41 seconds, beside a sign-off run.
* Commit b373f09, the same steps alone: 25 minutes 4 seconds, over the aim
  of about 20 minutes. Fix: the bench checks, release 1.0's flow and the
  grade's flow run as three parts side by side once the patched sources
  are written (commit 70a1e94).
* Commit 70a1e94 failed after 15 minutes 30 seconds: ``check-placed`` of
  release 1.0 and of the grade found no placed DEF::

      rm build/place/placed.def
      FAIL   check_placed: PLACED_DEF names no readable DEF

  Make had deleted the DEF as an intermediate of the placement picture.
  Fix: stage DEFs are precious (commit d3f20fa).
* Commit d3f20fa: 14 steps passed in 16 minutes 17 seconds.
