.. ------------------------------------------------------------------
.. 14-low-power.rst  The grade's low-power revision, release 1.5
.. ------------------------------------------------------------------

==========================================================
Runs 41 to 48: the grade's low-power revision, release 1.5
==========================================================

1 Where the power went
======================

Run 41 measured release 1.3 and the 1.0 GHz grade before any change. The
grade's figures come from the output of its sign-off run 38, release
1.3's from a power run of its own, ``signoff run
signoff/capuchin_mmu_eco3.toml --only power`` (``PASS power``,
``power_mw=114.81``), and the leakage at SS from ``scripts/leakage.tcl``
on each routed netlist and hand-off SPEF::

    grade        standard cells 63,984  leakage 2,235.882 uW
                 LVT 48,639 cells 835.110 uW   SLVT 15,345 cells 1,400.772 uW
    release 1.3  standard cells 61,189  leakage 1,108.146 uW
                 LVT 60,007 cells 1,009.529 uW SLVT 1,182 cells 98.617 uW

The grade's logic power at TT, 5.550 mW of its 127.900 mW, went a third
into the clock tree ahead of the clock gates (281 buffers, 1.905 mW),
0.390 mW into 3,376 hold buffers and 0.279 mW into leakage, of which
0.196 mW was SLVT. The gates held off 95.0% of the flip-flops' clock
edges on the workload, and only the AXI registers have none, so the RTL
was left as it is. The SLVT cells came from the placement (1,386), the
repair after the tree (8,024) and the repair on global routes (5,935).
Specification 8.7.2 gives the full tables.

2 Trials
========

Runs 42 to 44 tried the recoveries of specification 8.7.2 on trial
layouts, judged by ``make power-estimate`` (the grade reads 5.636 mW
there against 5.550 mW in sign-off). They kept a one-spare margin with
LVT drivers and let registers swap, which the final settings no longer
do.

=====  ==============================================  ============  ==========  ========  =============
Run    Layout                                          Logic power   Leakage SS  SLVT      Flow setup
                                                       (estimate)                          and hold (ps)
=====  ==============================================  ============  ==========  ========  =============
38     the grade                                       5.636 mW      2,235.9 µW  24.7%     +115.8, +6.7
42     threshold recovery on the grade's database      5.255 mW      648.8 µW    4.0%      +55.2, +13.7
43     the same with delay cells in the hold repair    5.005 mW      —           4.6%      +65.1, +12.2
44     the same with wider spacing on every clock      4.989 mW      —           4.1%      +63.6, +12.4
       level
=====  ==============================================  ============  ==========  ========  =============

In run 42 the stage swapped 14,598 SLVT cells to LVT and 46,420 LVT
cells to RVT, and the sweeps took back 2,828 to 4,072 swaps that left
other cells of their paths short. The first version of the stage took
SLVT swaps back first, which left 8,806 SLVT cells, and was changed to
take back the RVT swaps first. In run 43 the hold repair used 2,782 cells,
mostly ``HB1xp67``, against 3,376 buffers, and their power fell from
0.364 to 0.098 mW. Run 44's wider spacing saved 0.016 mW for 0.8% more
wire and was not kept.

3 The revision
==============

Run 45 is the revision's layout, ``make lp-layout`` in the working
folder, and its sign-off with ``--record``. Against the trials, its
reach table times RVT drivers and loads, its margin is a fix of two
spares in series, registers keep their type, and a cell short of its
margin before any swap gets SLVT cells on its worst path. Registers that
swapped in the first try of this layout changed the clock arrivals, so
that 25 cells stayed short after the sweeps and the stage stopped. The
stage's log::

    Routed: worst slack 110.4 ps setup, 8.2 ps hold
    Before the swaps: 1 cells stay under their margins
      input7003 110.4 ps against 113.3 ps
    Recovery SL to L: 14858 of 15906 cells swapped in 88 s
    Recovery L to R: 32887 of 40531 cells swapped in 170 s
    Swapped: worst slack 53.8 ps setup, 8.0 ps hold
    Sweep: 10015 cells under their margins, 2886 swaps to R taken back
    ...
    Sweeps end with 0 cells under their margins by the swaps
    Recovered: worst slack 94.5 ps setup, 8.0 ps hold
    Threshold types: R 29753 L 28730 SL 2829

Sign-off::

    PASS  goals        10 of 10 items passed
    SIGNOFF PASS capuchin_mmu_1ghz_lp: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

The RVT LEF in the revision's database from the floorplan on changed the
placement's repair: from global placement on the layout is not the
grade's. Its clock tree came out with 1,339 buffers against 1,534, and
E1 with 17 clusters beyond the reach against 16.

Run 46 kept the grade's placement, with the RVT LEF read only by the
threshold recovery. E1 then equals the grade's (16 of 68, 86.3 µm), but
its clock tree is the grade's too, and ``make power-estimate`` read
5.105 mW against run 45's 4.641 mW. A sign-off power run of its layout
(``--only power``) then gave::

    PASS  power        4 of 4 items passed
    figures: power_mw 127.393, macro_power_mw 122.349

so its logic power, 5.044 mW, is 9.1% below the grade's and misses the
goal of 4.995 mW. The revision therefore keeps run 45's placement, and
E1's figure stands one cluster worse than the grade's, listed in
``signoff/pending`` (``lp-checks:lp-spare-leaves``).

Run 47 raised the routed repair's target to 120 ps on run 45's layout,
to give ``input7003`` the slack of two spares. Three repair rounds left
it at 110.6 ps, since its path from ``wk_rsp_valid`` is SLVT throughout,
so the rule requires one spare and counts the cells that keep two
(specification 8.12.5).

4 Before and after
==================

The grade from run 38 against the revision from run 45, both at 1.000 ns.
Setup is at SS in ``func``, hold the worst of the three corners, power at
TT on the workload, leakage at SS and 100 °C; power and IR drop are
estimates on typical-only macro views.

==========================  ====================  ====================
Figure                      Grade                 Revision
==========================  ====================  ====================
Setup slack, func, SS       +126.8 ps             +102.6 ps
Hold slack, FF              +6.6 ps               +7.4 ps
Setup slack, shift, SS      +4.67 ns              +5.02 ns
Logic cells, RVT            0                     29,753 (49.7%)
Logic cells, LVT            46,803 (75.3%)        27,282 (45.6%)
Logic cells, SLVT           15,345 (24.7%)        2,829 (4.7%)
Hold cells                  3,376                 1,354
Cell area                   10,436 µm²            10,128 µm²
Clock tree buffers          1,534                 1,339
Clock insertion, clk, SS    284.9 ps              290.9 ps
Port skew, clk, SS          15.7 ps               16.7 ps
Internal power              67.336 mW             66.824 mW
Switching power             2.467 mW              2.369 mW
Leakage power at TT         2.857 mW              2.683 mW
Clock power                 2.314 mW              2.077 mW
Sequential power            1.045 mW              1.047 mW
Combinational power         2.191 mW              1.643 mW
Logic power                 5.550 mW              4.767 mW
Leakage at SS, 100 °C       2,235.9 µW            903.7 µW
Static IR drop, worst rail  0.90%                 0.90%
Wire length                 829,696 µm            832,862 µm
==========================  ====================  ====================

The logic power fell by 0.783 mW (14.1%): 0.237 mW in the clock tree,
0.288 mW in the hold cells, 0.118 mW in the repair buffers and the rest
mostly in leakage and the internal power of the SLVT cells that went
back. The leakage at SS fell by 59.6%.

``make stage-timing``'s script on run 45's routed netlist and hand-off
SPEF with the grade's functional constraints (the flow's timer, without
sign-off's derates), beside the grade's run 38:

=============================  =============  ============  ============
Stage                          Budget (ps)    Run 38 (ps)   Run 45 (ps)
=============================  =============  ============  ============
lookup port to ERAT match      63.8           185.8         125.0
miss controller to ERAT match  17.3           142.4         101.3
lookup port to SLB match       55.6           179.2         140.5
miss controller to SLB match   21.7           116.6         96.4
ERAT match to response         309.0          309.0         144.5
SLB match to bank request      133.2          249.2         110.4
crossbar to way macros         281.1          393.9 (est.)  277.8 (est.)
crossbar to bank registers     341.8          411.3         317.7
bank read from the way macros  35.3           185.2 (est.)  97.5 (est.)
bank logic to LRU macro        228.8          320.9 (est.)  164.3 (est.)
LRU macro to bank logic        340.3          316.4 (est.)  297.3 (est.)
return crossbar                387.0          325.8         153.1
response and ERAT fill         9.3            137.9         99.7
walk request                   280.4          306.4         203.1
walk response                  71.4           178.6         101.3
=============================  =============  ============  ============

Every stage keeps over 94 ps in this timer, but the recovery spent the
bank read's slack on typical-only macro views from 185.2 to 97.5 ps, so
it holds for an SS access of up to about 1.5 times the typical one
(specification 8.7.1, review finding G27). A stage-timing run made while
the revision's build folder was being rebuilt by mistake read release
1.0's netlist and was discarded.

5 Own checks
============

``make lp-checks`` on a rebuild of run 45's layout, whose threshold
recovery wrote run 45's DEF byte for byte, passed the scan shift (16 chains,
13,611 flip-flops), the reset check, the placement and floorplan rules
(4.6% SLVT), the cell count (59,864 logic cells), the pin order and
the abstract (with 4 statements on the RVT implant layers set aside),
the views and timing models (every port within 0.75 ps of the block),
the spare coverage (33.13 µm), release 1.4's DEF digest, the reach on
each path and the leakage::

    PASS   cell_reach: 57573 constrained logic cells within one spare's
    cost, least margin 13.4 ps at input7003, slack 111.3 ps, 24.73 um
    PASS   leakage_check  new 903.704 uW against base 2235.882 uW, 59.6%
    lower, at least 40% required

and two listed misses, E1 against 33.5 µm and against the grade's
figure (17 of 68, 87.4 µm). The reach check also counts 57,572 of the
57,573 timed logic cells with the slack of two spares in series.

The first run of the views check stopped on the kit's two SIMPLE RVT
libraries at FF, where the check wanted one. It now reads both, in the
order in which the views and the flow read them. The sign-off's own
timing reads the 211120 one.

6 Release run
=============

Run 48, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit bfeebeb with the lock beside it, rebuilt releases 1.0 to 1.4 and
the revision and signed off all six configurations with the release
bars::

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
    SIGNOFF PASS capuchin_mmu_1ghz_lp: 30 passed; not applicable: frozen,
    antenna, levels, faults

The figures of every configuration lie within the record check's 2% of
``runs/signoff.csv``, the revision's those of run 45, whose threshold
recovery the clean clone repeated byte for byte (the stage's DEF has run
45's digest). The grade's routed DEF equals release 1.4's digest. The
last sign-off ended about 152 minutes after the start. The run's own checks of
releases 1.0, 1.1 and 1.2 passed, with the routed DEFs of releases 1.0
and 1.1 equal to their digests. The own checks of release 1.3, of the
grade and of the revision and the digests of releases 1.2 to 1.4 were run
on run 48's build folder beside its last sign-offs (``make fix-checks``,
``grade-checks``, ``lp-checks``, ``check-release-1.3-def`` and
``check-release-1.4-def``), and all passed but the listed misses::

    own checks of the 1.0 GHz grade passed, but for the listed misses
    own checks of the low-power revision passed, but for the listed
    misses
    listed misses of the low-power revision (signoff/pending):
    grade-spare-leaves lp-spare-leaves

7 Continuous integration
========================

``.ci/run`` on a clean clone of commit bfeebeb with an empty home
folder, beside the first 17 minutes of release run 48: 14 steps passed in
17 minutes 6 seconds. The revision's placement, its checks, the
equivalence of its placed netlist to release 1.3's RTL and its early
sign-off take the place of the grade's, whose stages up to placement
they repeat.
