.. ------------------------------------------------------------------
.. release.rst  Contents, sign-off and limits of the releases
.. ------------------------------------------------------------------

=====================
Capuchin-MMU releases
=====================

1 Release 1.0
=============

Release 1.0 of Capuchin-MMU is commit ee17f07. It is the data-side address
translation unit of one core, hardened as the flat ASAP7 block
``capuchin_mmu`` at 900 MHz: two lookup ports, a 28-entry ERAT, a 32-entry
SLB, a 4,096-entry translation array in 16 SRAM macros with four
pseudo-LRU register files, a walker port, a maintenance port and AXI4-Lite
registers. Sign-off run 16 signed it off from a clean clone of that commit.
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the block from synthesis
to GDS and its views, ran the sign-off command with its release bars, and
then ran the project's own checks. The release bars hold the run's figures
to those that run 14 recorded from a clean clone of commit e2f2023, whose
flow and design files are those of the release.

RTL freeze is at commit 2e87b67. The outline is frozen in the flow
settings and the locked limits, with a die of 302.616 x 203.310 µm and a
core of 298.296 x 198.990 µm. Release 1.0's RTL and flow stay unchanged
in the later releases. Releases 1.1 to 1.3 are engineering change orders
in ``eco/``, each with its own sign-off configuration, and the 1.0 GHz
grade of release 1.4 is a new implementation of release 1.3's RTL in the
same outline.

The release holds the sources and the scripts that rebuild every view. No
generated view is committed except the pin order. The parts are listed
below.

=========================  ==============================================================
Part                       Files
=========================  ==============================================================
RTL                        ``rtl/``, one module a file, listed in ``rtl/files.f``
Testbench                  ``tb/``, self-checking, with its reference model and the 12
                           runs that ``design.json`` lists
Own benches and cases      ``tests/`` (scan shift, four-state reset, bad floorplan)
Protocol models            ``model/``, two Murphi models of the maintenance and refill
                           ordering (``make model``)
Constraints                ``constraints/`` (``func``, ``shift`` and the repair copy)
Flow                       ``flow/`` by stage, from synthesis through the floorplan, pin
                           order, scan chains grouped by clock gate, clock trees,
                           routing and ECO to GDS, with ``tools/`` for the tools' own
                           parts
Own checks                 ``scripts/``
Sign-off configuration     ``signoff/``, with the locked limits
Documents                  ``doc/`` (specification, interface, integration notes, design
                           review, pin order, this note) and ``runs/`` (run records)
=========================  ==============================================================

``make views`` builds the hand-off views from the routed database into
``build/views``: the GDS, the LEF abstract with the four M7 bands open,
Liberty models of the ``func`` and ``shift`` modes at SS, TT and FF, the
routed netlist, SPEF named for the slow and fast corners (one extraction,
since the kit's rules hold one RC corner), the SDC of each mode and the pin
order. The integration notes give each view, how it is built and what
checks it.

2 Sign-off
==========

Run 16 took 29 minutes on 8 threads. The sign-off command, with its
release bars, ended as below.

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults

The 22 figures of its record are equal, digit for digit, to those that
run 14 recorded in ``runs/signoff.csv``, and its routed DEF is equal to
that of run 14. The project's own checks followed. The placement and supply check, the floorplan and
scan check, the abstract and pin checks, the corner order of the six
models, the trial top, the scan shift simulation through all 16 chains and
the four-state reset check of the RTL and of the routed netlist passed.
So did the comparison of the six models with the routed block, in which
every port agreed within 0.88 ps. The block is one flat level, so no
flat timing across a hierarchy is needed.

3 Targets
=========

The targets of the requirements and the figures of run 16 are listed
below. Figures that rest on the macros' typical-only views are estimates.

=========================================  ====================================  ==========================================
Target                                     Limit                                 Run 16
=========================================  ====================================  ==========================================
Core clock at SS, 0.63 V, 100 °C           900 MHz, 33 ps setup uncertainty      setup slack +123.8 ps
Hold at FF, 0.77 V, 0 °C                   8 ps hold uncertainty                 hold slack +8.2 ps
AXI clock, scan shift                      450 MHz, 100 MHz                      shift setup slack +5.51 ns
Port budgets                               445, 500, 610 and 1,110 ps            met, port skew 17.6 ps
ERAT-hit latency                           at most 3 cycles                      3
Miss, SLB and array hit, each bank         at most 9 cycles                      7, 7, 7, 7
Lookups on both ports                      at least 1,990 per 1,000 cycles       2,000
Partition sweep                            at most 600 cycles                    260
Outline                                    1.5:1, 52% start, at most 61,525 µm²  1.499, 52.0%, 61,524.9 µm²
Pin edges and layers                       ports on their edges, M1 to M7        met, designed order
Reserved M7 tracks                         one third, for buses over the block   four bands, 1,578 tracks all usable
SLVT share                                 at most 32% of cells                  2.0%
Static IR drop                             at most 2% on each rail               0.68% VDD, 0.82% VSS (estimate)
Cell count                                 about 50,000                          50,312 synthesized
Scan                                       full scan, 16 chains                  13,606 flip-flops, shift passes
DRC and LVS                                no error beyond a stock block's       0, pass
Coverage and mutants                       90%, 85% and 70%                      98.8% and 97.9%, 30 of 30, 20 of 20
Timing models                              each interface within 5 ps            every port within 0.88 ps
=========================================  ====================================  ==========================================

4 Known limits
==============

The items below are open or were not checked in this release.

* The timing models follow the sign-off timer, which takes the inputs of
  a gate that carry one signal one by one. The router's own timing takes
  them as switching together, up to 7 ps slower on some complex gates.
  Run 15, the first release run (commit 082c61d), failed the model check
  at the ``wk_`` input setup for that reason, and the record of runs 14 to
  16 gives the change that followed.
* Timing and power that touch the macros rest on their typical-only
  views, and the IR drop on the power that the requirements give them.
* The two SPEF views are one extraction, because the kit's rules hold one
  RC corner.
* The input hold slack is thin: +8.2 ps at FF with the constraints'
  drivers, and +6.8 ps (``axi_araddr[11]``, FF) in the models with undriven
  ports. A chip top
  that adds delay differences at the ports must check hold with the
  models or flat.
* No chip top has read the views. A trial top routed to the abstract, and
  its buses were laid on the band tracks by script, not by the router.
* Only the R0 orientation was checked, and the abstract has no
  ``SYMMETRY`` statement.
* The M8 and M9 straps pass over the macros' pin edges. Grid generation
  still warns of rails beside three LRU macros without a via up within two
  strap pitches.
* ``scan_en`` changes between capture and shift are timed in neither mode.
* DRC ran on 131 of the die's 651 windows, LVS traced metal to the cells'
  pins without device extraction, and the kit defines no antenna rules.
* The hold buffers (2,535) and the scan wiring between clock-gate groups
  add about 8% of routed wire against run 10.

5 Release 1.1
=============

5.1 Change
----------

Release 1.1 is commit befbafa. It changes the error injection of
release 1.0 by an engineering change order on release 1.0's routed
database, and times ``scan_en`` in the ``shift`` mode. ARM now clears only
when the refill that carries the injection has been written into a way
macro. A refill that a bank drops leaves ARM set, and a later written
refill carries the injection. One injection is in flight at a time, and a
write of INJECT starts a new arming that an injection still in flight
does not clear (Capuchin-MMU interface, section 5.4, and specification,
section 3.4). In release 1.0 a dropped refill cleared ARM and no corrupt
entry was ever written (Capuchin-MMU design review, finding D1).

The change is held in ``eco/eco1/`` as an RTL patch and a testbench patch,
which ``make`` applies to a copy under ``build/eco1/``. Release 1.0's RTL,
testbench, flow scripts and settings are unchanged, and a clean build
still gives its routed DEF, which ``make check-release-def`` compares with
the SHA-256 digest of run 16's. The ECO stage adds the cones of the
changed registers to that database, reuses released logic where a proof
shows it equal, removes the gates that the change leaves without a load,
and places, routes and repairs only the added logic. Its record is
``runs/09-release-1.1.rst``.

=================================  ==========================================
Figure                             Release 1.1, run 20
=================================  ==========================================
Registers added, changed           5, 34
Cells added, removed               87 (at most 346), 41
Cells resized, moved               0, 0
Nets rerouted                      605 (at most 1,156)
Scan chains with added registers   0, 5 and 15 (903, 902 and 102 long)
=================================  ==========================================

``make eco-views`` writes the views of release 1.1 into
``build/eco1/views`` by the rules of release 1.0. The abstract has the
pins and obstructions of release 1.0's (``make check-eco-abstract``), and
the pin order is unchanged.

5.2 Sign-off
------------

Run 20, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit befbafa, took 43 minutes on 8 threads. It rebuilt release 1.0 to
GDS and its views, whose routed DEF ``make check-release-def`` found equal
to run 16's, applied the change, built the views of release 1.1, and ran
the sign-off command on both configurations with the release bars.

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS capuchin_mmu_eco1: 32 passed; not applicable: antenna,
    levels

The figures of both equal those that runs 18 and 19 recorded in
``runs/signoff.csv``. The project's own checks of both releases followed
and passed. For release 1.1 these are the scan shift simulation through
all 16 chains with the five added registers (13,611 flip-flops, 1,895
shift cycles), the four-state reset check of the patched RTL and of the
ECO netlist, the placement, floorplan and scan rules on the ECO database,
the comparison of its abstract with release 1.0's (766 pins and 30
obstruction statements equal), and the checks of its views, whose timing
models agree with the ECO database within 0.96 ps at every port, mode and
corner. The eight planted faults of the change each failed the bench.

5.3 Targets
-----------

The targets and the figures of release 1.1 are listed below where they
differ from those of release 1.0 in section 3. The other figures of
section 3 hold for release 1.1 as well, since its outline, pins and
testbench figures are unchanged.

========================  ==========================  =====================  =============================
Target                    Limit                       Release 1.0, run 16    Release 1.1, run 20
========================  ==========================  =====================  =============================
Core clock at SS          900 MHz                     setup slack +123.8 ps  setup slack +111.5 ps
Hold at FF                8 ps hold uncertainty       hold slack +8.2 ps     hold slack +7.6 ps
Scan shift                100 MHz                     setup slack +5.51 ns   setup slack +5.37 ns
``scan_en`` in ``shift``  timed at both corners       not timed              hold +73.4 ps, setup +5.36 ns
Cell count                about 50,000                50,312 synthesized     49,930 synthesized
Scan                      full scan, 16 chains        13,606 flip-flops      13,611 flip-flops
Coverage                  90% lines and branches      98.8% and 97.9%        98.9% and 98.0%
Timing models             each interface within 5 ps  within 0.88 ps         within 0.96 ps
Cells added               at most 346                 not applicable         87
Nets rerouted             at most 1,156               not applicable         605
========================  ==========================  =====================  =============================

5.4 Known limits
----------------

The limits of section 4 hold for release 1.1, except that ``scan_en`` is
now timed in the ``shift`` mode, in the sign-off of both releases. The
items below are added.

* The change reuses released nets that the proof shows equal over up to
  20 boundary values. Wider cones are copied, so some released logic is
  duplicated.
* The new registers hang on existing clock tree leaves. Two of them load
  the leaf of ``u_miss1.reset``, which the clock now reaches later, so the
  scan link into that register has the block's worst hold slack, +7.6 ps
  at FF against +8.2 ps at the ``axi_araddr[11]`` input in release 1.0.
* A refill at the head of the walker's queue can be granted at the edge at
  which a configuration write marks it stale, and is then installed
  (design review, finding D3, present in release 1.0 too). Entries carry
  their LPID, so no lookup answer is wrong.
* The 1.1 injection rules rest on the directed cases of the testbench's
  ``parity`` run and on eight planted faults of the new logic. The 50
  mutants that the sign-off command draws fall outside the change.

6 Release 1.2
=============

6.1 Change
----------

Release 1.2 is commit be056d0. It adds 68 clusters of spare cells to
release 1.1's routed database and changes nothing else, so that a fix
found after tape-out, the fix of design review finding D3 first, can be
made in the metal and via layers alone. Each cluster holds 24 spares
(inverters, buffers, NAND2, NOR2, NAND3, NOR3, AOI and OAI gates, XOR2,
XNOR2 and two scan flip-flops of the chains' kind) and 3 tie cells, 1,836
cells and 221 µm² in all. No logic cell stands farther than 33.5 µm from a
spare of any kind, the distance that the block's worst path can spend on a
spare and its two wires (Capuchin-MMU specification, section 8.12). The
integration notes, section 12, give the clusters' places and how a
metal-only fix uses them.

The release has no RTL or testbench patch. Release 1.1's patches, scripts
and database are unchanged, and a clean build still gives the routed DEFs
of releases 1.0 and 1.1, which ``make check-release-def`` and ``make
check-release-1.1-def`` compare with the digests of runs 16 and 20. The
stage places the spares in free sites with every released cell locked,
puts the released fill back around them and routes their tie nets. Its
record is ``runs/10-release-1.2.rst``.

=================================  ==========================================
Figure                             Release 1.2, run 24
=================================  ==========================================
Cells added                        1,836 (at most 1,836)
Cells removed, resized, moved      0, 0, 0
Nets rerouted                      611 (at most 816), of which 204 tie nets
Tie nets                           on M2 to M5, at most 20 pins
Farthest logic cell from a spare   33.3 µm (OAI21), 95% within 20.3 µm
=================================  ==========================================

``make spare-views`` writes the views of release 1.2 into
``build/eco2/views``. The abstract has the pins and obstructions of
release 1.0's (``make check-spare-abstract``), and the pin order is
unchanged.

6.2 Sign-off
------------

Run 24, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit be056d0, took 69 minutes on 8 threads. It rebuilt releases 1.0 and
1.1 to GDS and their views, whose routed DEFs equal the digests of runs 16
and 20, added the spares, built the views of release 1.2, and ran the
sign-off command on the three configurations with the release bars.

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS capuchin_mmu_eco1: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_eco2: 32 passed; not applicable: antenna,
    levels

The figures of all three equal those recorded in ``runs/signoff.csv``,
release 1.2's by run 23, and release 1.2's routed DEF equals run 23's. The
project's own checks of the three releases followed and passed. For
release 1.2 these are the digest of release 1.1's routed DEF, the scan
shift simulation through all 16 chains with the 136 spare flip-flops
outside them by rule (13,611 flip-flops, 1,895 shift cycles), the
four-state reset check of release 1.1's RTL and of the netlist with
spares, the placement, floorplan and scan rules, the comparison of its
abstract with release 1.0's (766 pins and 30 obstruction statements
equal), the checks of its views, whose timing models agree with the block
within 0.96 ps, the reach, the distance from every logic cell to the
nearest spare of each kind, and the sizing cases. The eight planted
faults of release 1.1's change each failed the bench.

6.3 Targets
-----------

The targets and the figures of release 1.2 are listed below where they
differ from those of release 1.1 in section 5.3. The other figures hold
for release 1.2 as well, since its logic, outline, pins and testbench
are release 1.1's.

========================  ==========================  =========================  =============================
Target                    Limit                       Release 1.1, run 20        Release 1.2, run 24
========================  ==========================  =========================  =============================
Core clock at SS          900 MHz                     setup slack +111.5 ps      setup slack +109.5 ps
Hold at FF                8 ps hold uncertainty       hold slack +7.6 ps         hold slack +7.6 ps
Static IR drop            at most 2% on each rail     0.68% VDD, 0.82% VSS       0.68% VDD, 0.82% VSS
Cell count                about 50,000                59,353 placed              59,353 placed, 1,836 spare
Spare reach               33.5 µm (section 8.12.1)    no spares                  33.34 µm at worst
Cells added               at most 1,836               not applicable             1,836
Nets rerouted             at most 816                 not applicable             611
========================  ==========================  =========================  =============================

6.4 Known limits
----------------

The limits of sections 4 and 5.4 hold for release 1.2, and the items
below are added.

* Most registers sit behind clock gates, and 23 of the 68 clusters have
  no clock pin on an ungated ``clk`` leaf within the reach, the farthest
  84.8 µm away (design review, finding E1). A spare register used there
  needs a longer clock branch, whose skew and hold must be checked.
* Two tie nets in the ERAT area climb to M5, so a fix there may touch M5.
* The reach rests on the block's worst path. A fix on a path with less
  slack than +109.5 ps, or with two spares in series, needs a nearer
  cluster.
* The fix of D3 is sized and placed but not made. Its gates were tried on
  copies outside the repository only, so D3 stays open in this release.


7 Release 1.3
=============

7.1 Change
----------

Release 1.3 is commit e8b8d79. It fixes design review finding D3
on release 1.2's routed database, in the metal and via layers alone. A
configuration write marked a queued refill stale at the edge at which the
bank could still grant it, so a stale refill could be installed. Release
1.3 holds the refill request from the edge at which a write lands until
its flush has marked the queue, two ``clk`` cycles (Capuchin-MMU
specification, sections 7.4 and 8.13). Three spares of cluster
``spare_c51`` make the fix, an ``INVx1``, an ``XOR2x1`` and a
``NAND3x1``, and ``u_walker._3539_`` pin C moves to their output. No cell
is added, removed, moved or resized, fill included. The fix was settled in
the pipeline model (``make model``) before the RTL patch, and the plan of
the metal change was reviewed (Capuchin-MMU design review, findings F1 to
F11).

The masks that change are listed below. The GDS of release 1.3 differs
from release 1.2's in these four layers and no other (``make
fix-masks``).

=======  ===============================================  ======================
Mask     Change                                           Difference in the GDS
=======  ===============================================  ======================
V1       new vias on the spares' and the OR3's pins,      0.0036 µm², 11 shapes
         tie and ``net5044`` vias on freed pins removed
M2       new wire, freed tie and stub wire removed        0.427 µm², 29 shapes
V2       new vias, freed tie and stub vias removed        0.0146 µm², 45 shapes
M3       new wire, freed tie wire removed                 0.758 µm², 22 shapes
=======  ===============================================  ======================

The change comes as patches in ``eco/eco3``, applied on top of release
1.1's to a copy of the released sources: ``rtl.patch`` (the hold in the
walker, ``config_flush`` and ``config_pending`` out of ``u_maint``, and two
walker assertions), ``tb.patch`` (the directed case of the ``races`` run),
``rules.patch`` (the rules of specification 3.4, 7.2 and 7.4 and of the
interface, section 7.2, which the documents carry) and ``gates.txt``, the
gate list that the stage reads. Releases 1.0, 1.1 and 1.2 are unchanged,
and a clean build still gives their routed DEFs, which ``make
check-release-def``, ``make check-release-1.1-def`` and ``make
check-release-1.2-def`` compare with the digests of runs 16, 20 and 24.
The stage's record is ``runs/11-release-1.3.rst``.

=================================  ==========================================
Figure                             Release 1.3, run 29
=================================  ==========================================
Cells added, removed, resized,     0, 0, 0, 0 (goals 0)
moved
Nets rerouted                      9 (at most 12), 3 of them new
Released nets moved aside          0
Wire added                         65.7 µm on M2 and M3
=================================  ==========================================

The picture below shows the routed block of release 1.3 with its spare
cells in green (``make doc/layout.png``).

.. image:: layout.png
   :alt: Routed block of release 1.3 with its spare cells in green

7.2 Sign-off
------------

Run 29, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit e8b8d79, rebuilt releases 1.0, 1.1 and 1.2 to GDS and their views,
whose routed DEFs equal the digests of runs 16, 20 and 24, made the fix,
built the views of release 1.3, and ran the sign-off command on the four
configurations with the release bars.

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS capuchin_mmu_eco1: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_eco2: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_eco3: 32 passed; not applicable: antenna,
    levels

The figures of release 1.3 equal those that run 28 recorded in
``runs/signoff.csv``, and its routed DEF equals run 28's. The project's
own checks of the four releases followed and passed. For release 1.3
these are the digest of release 1.2's routed DEF, the cell and net
difference to release 1.2, the GDS layers that differ, the rules that the
documents carry, the D3 case failing on release 1.2's RTL, the scan shift
simulation through release 1.1's chains, the four-state reset check, the
placement, floorplan and scan rules, the abstract against release 1.0's,
the checks of the views, whose timing models agree with the block within
0.96 ps, the views' changes against release 1.2's, the coverage of the
remaining spares and the reach. The five planted faults of the fix and
the eight of release 1.1 each failed the bench.

7.3 Targets
-----------

The figures of release 1.3 are those of release 1.2 in section 6.3, with
the rows below.

========================  ==========================  =========================  =============================
Target                    Limit                       Release 1.2, run 24        Release 1.3, run 29
========================  ==========================  =========================  =============================
Core clock at SS          900 MHz                     setup slack +109.5 ps      setup slack +109.5 ps
Hold at FF                8 ps hold uncertainty       hold slack +7.6 ps         hold slack +7.6 ps
Spare reach               33.5 µm                     33.34 µm at worst          33.34 µm at worst, 3 spares
                                                                                 used
Cells changed             0 (goals)                   not applicable             0
Nets rerouted             at most 12                  not applicable             9
Masks changed             V1, M2, V2, M3 (plan)       not applicable             V1, M2, V2, M3
========================  ==========================  =========================  =============================

7.4 Known limits
----------------

The limits of sections 4, 5.4 and 6.4 hold for release 1.3, except that
D3 is fixed, and the items below are added.

* A refill granted at the edge at which a write lands, or before, still
  installs a translation made with the old values, by the flush edge. It
  carries the old LPID, so no lookup of the new partition hits it.
* The assertion that no refill is granted in the cycle after a write reads
  ``config_pending`` from ``u_maint``, so a fault in that signal's own
  logic would go unseen by it.
* Cluster ``spare_c51`` has no XOR2 left. Logic near it finds one within
  32.1 µm in the neighbouring clusters.
* The hand-off Liberty models move by up to 2.3 ps on ``ls1_req_ready``,
  whose path reads ``mnt_busy``, which now drives 14 µm more wire, and by
  0.24 ps or less elsewhere (``make fix-view-changes``).


8 Release 1.4
=============

8.1 Change
----------

Release 1.4 adds the 1.0 GHz grade, ``capuchin_mmu_1ghz``: release 1.3's
function at a ``clk`` period of 1.000 ns and an ``aclk`` period of 2.000
ns at SS, 0.63 V and 100 °C, in the outline and with the pin order of
release 1.0, so that it drops into the same place of the core floorplan.
It is a new implementation of release 1.3's RTL (release 1.0's sources
with the patches of releases 1.1 and 1.3), not an ECO, built by the
block's own stages in ``build/1ghz`` (``make grade-layout``, ``make
grade-views``). Its plan is section 8.7.1 of the Capuchin-MMU
specification, reviewed in the Capuchin-MMU design review, findings G1 to
G21. Releases 1.0 to 1.3 are unchanged: a clean build still gives their
routed DEFs, which ``make check-release-def``, ``make
check-release-1.1-def``, ``make check-release-1.2-def`` and ``make
check-release-1.3-def`` compare with committed digests. Release 1.3's
digest is that of a rebuild after the grade's first commits, because its
release run 29 committed none.

Against release 1.3's limits the grade changes only the periods, the
catch-all port budget (0.500 ns, half the period) and the macro power for
IR analysis (3.34 and 0.45 mW). The external delays of the ports stay
445, 500, 610 and 1,110 ps, so the time left inside the block shrinks by
111 ps. Its settings differ from release 1.0's in the clock period, the
tree builder's skew bound of 40 ps and the setup targets of its repairs:
120 ps after the clock tree and on global routes and 110 ps on the routed
block, so that its setup margin covers the spare reach of specification
8.12.1 (8.7.1, revision; run record 13). The RTL is release 1.3's without
change: no path of the grade needed an RTL patch. The spare cells of
release 1.2 (68 clusters, 1,836 cells, the same names) are placed ahead of
the legal placement, and the spare flip-flops' clocks stay tied.

The grade's own files are listed below.

=========================  ==============================================================
Part                       Files
=========================  ==============================================================
Constraints                ``constraints/1ghz/``
Settings that differ       ``flow/grade_1ghz.tcl``
Make targets               ``grade.mk`` and ``grade_checks.mk``
Sign-off configuration     ``signoff/capuchin_mmu_1ghz.toml``, with the locked limits
=========================  ==============================================================

The picture below shows the grade's routed block, from run 38's layout
(``make doc/layout_1ghz.png``).

.. image:: layout_1ghz.png
   :alt: Routed block of the 1.0 GHz grade, in release 1.0's outline and pin order

8.2 Sign-off
------------

Run 38, in the working folder on commit 432526b, signed off the grade at
a setup slack of +126.8 ps and recorded its figures.

::

    SIGNOFF PASS capuchin_mmu_1ghz: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

Run 39, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ca70449 with the lock beside it, rebuilt releases 1.0 to 1.3, whose
routed DEFs equal their digests, and the grade, whose routed DEF equals
run 38's. It signed off all five configurations with the release bars
(run record 13, section 5).

::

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

The figures of every release equal those in ``runs/signoff.csv``, the
grade's those that run 38 recorded. Run 39 took 125 minutes on 8 threads,
the first 15 of them beside a CI run. The own checks of releases 1.0 to
1.3 passed.

A first candidate, commit c4de376, had passed the same bars in run 36
with the grade's spare reach failing on a margin of +68.1 ps (run record
12). That run took 114 minutes.

The grade's own checks followed: scan shift through its 16 chains, the
four-state reset check on release 1.3's RTL and on the grade's netlist,
the placement, floorplan and scan rules on its routed DEF, the SLVT share,
the cell count, the pin order and abstract against release 1.0's, the
views' checks with its timing models timed at 1,000 and 2,000 ps, the
spare coverage and the spare reach. One own check fails and stands in
``signoff/pending`` with its figures (section 8.4).

Continuous integration (``make ci``) of commit ca70449 passed its 14
steps in 14 minutes 55 seconds, beside the first 15 minutes of run 39. On
a clean clone of commit 5f6af0c, which adds documents, records and the
tools' notes, it took 10 minutes 16 seconds alone on the machine. Its
three parts run side by side, because one after the other they took 25
minutes 4 seconds on commit b373f09 (run record 12).

8.3 Targets
-----------

========================  ==========================  =========================  =============================
Target                    Limit                       Release 1.3, run 29        1.0 GHz grade, run 39
========================  ==========================  =========================  =============================
Core clock at SS          1.111 ns / 1.000 ns         setup slack +109.5 ps      setup slack +126.8 ps
Hold at FF                8 ps hold uncertainty       hold slack +7.6 ps         hold slack +6.6 ps
AXI clock                 2.222 ns / 2.000 ns         met                        met
Port skew, ``clk``, SS    50 ps                       17.6 ps                    15.7 ps
SLVT share                at most 32% of cells        2.0% of the logic cells    24.7% of the logic cells
Static IR drop            1.5% (block's share)        0.82%, estimate            0.90%, estimate
Power at TT               none (estimate)             114.8 mW                   127.9 mW
Latency, throughput       3, 9 cycles; 1,990 / 1,000  3, 7; 2,000                3, 7; 2,000
Die                       at most 61,525 µm²          61,524.9 µm²               61,524.9 µm², same outline
Pin order                 release 1.0's               equal                      equal (``make grade-pin-order``)
Spare coverage            33.5 µm                     33.34 µm                   32.75 µm
Spare reach               on the setup margin         met at +109.5 ps           met at +126.8 ps (108.6 ps)
Ungated leaf per cluster  33.5 µm (review E1)         23 of 68 beyond, listed    16 of 68 beyond, listed
========================  ==========================  =========================  =============================

8.4 Known limits
----------------

The limits of section 7.4 hold for the grade, and the items below are
added.

* Review finding E1: 16 of the 68 clusters have no ungated ``clk`` leaf
  within 33.5 µm, at worst 86.3 µm (``spare_c30``). Clocking the spare
  flip-flops from the tree put the tree over its insertion budget (run
  35). Listed in ``signoff/pending`` (``grade-checks:grade-spare-leaves``).
* SLVT cells make up 24.7% of the logic cells, within the 32% allowed,
  spent on the setup margin that the spare reach needs; it is not shown
  that all of them are needed (review finding G18). The spares
  themselves are LVT, as in release 1.2. Leakage at SS and 100 °C is not
  measured (G19).
* The reach of specification 8.12.1 times one spare in series. A fix of
  two spares in series at the full 33.5 µm may exceed the margin and
  uses a nearer cluster or a path with more slack (G15).
* No spare fit weighs each path's own slack, so the grade's spare reach
  is judged on its worst path alone, which the margin now covers (G1).
* Hold at FF is +6.6 ps at worst, on the write data of
  ``u_bank2.u_way3.u_ram``, thinner than release 1.3's +7.6 ps.
* The bank read and every path through the macros rest on typical-only
  macro views with a 10% derate, so their slack is an estimate.
* The grade meets 900 MHz as well; it has its own views and Liberty,
  which are not interchangeable with release 1.3's (integration notes,
  section 14).

9 Release 1.5
=============

9.1 Change
----------

Release 1.5 adds the low-power revision of the 1.0 GHz grade,
``capuchin_mmu_1ghz_lp``. It has the grade's function, periods, outline,
pins, macros and limits, and its configuration includes the grade's
locked limits unchanged. Its plan is section 8.7.2 of the specification,
with the reach on each path of section 8.12.5, and its review is
findings G22 to G33 of the review table. The RTL, the testbench and the
workload are the grade's, and no RTL change was made for power, since the
clock gates already hold off 95.0% of the flip-flops' clock edges on the
workload (run 41).

The revision runs the grade's stages in ``build/1ghz_lp`` with the
settings of ``flow/grade_1ghz_lp.tcl``, and its make targets are in
``lp.mk``. Its settings differ from the grade's in three items.

==================================  ===============================================================
Setting                             Revision
==================================  ===============================================================
Threshold types                     RVT joins LVT and SLVT; synthesis and the repairs keep the grade's two
Hold repair                         may use the delay cells ``HB1xp67`` to ``HB4xp67``
Threshold recovery                  a stage between the routed repair and the final database that
                                    swaps SLVT to LVT and LVT to RVT wherever each logic cell keeps
                                    the slack of a two-spare fix at its own distance from the spares
==================================  ===============================================================

Release 1.4 stays as it was, and its routed DEF is checked against its
digest (``make check-release-1.4-def``).

9.2 Sign-off
------------

Sign-off run 45 of the revision's layout in the working folder ended
``SIGNOFF PASS capuchin_mmu_1ghz_lp: 29 passed`` and recorded its figures
in ``runs/signoff.csv``. Its logic power goal passed at 4.767 mW against
the bound of 4.995 mW.

Release run 48, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit bfeebeb with the lock beside it, rebuilt releases 1.0 to 1.4
and the revision and ended ``SIGNOFF PASS`` for all six configurations
(``capuchin_mmu`` 30 passed, ``_eco1``, ``_eco2`` and ``_eco3`` 32 each,
``capuchin_mmu_1ghz`` 30 and ``capuchin_mmu_1ghz_lp`` 30), each with its
figures within 2% of those recorded, the revision's equal to run 45's.
The grade's routed DEF equals release 1.4's digest. Every own check of the six releases passed on run 48's build but the
listed misses of section 9.4 and of section 8.4.
Continuous integration of commit bfeebeb passed its 14 steps in 17
minutes 6 seconds, beside the start of run 48 (run record 14).

9.3 Targets
-----------

The revision's targets against the grade's figures are listed below, the
grade's from run 38 and the revision's from run 45.

============================  ==========================  =====================  =========================
Target                        Bound                       Grade                  Revision
============================  ==========================  =====================  =========================
Setup at SS                   33 ps uncertainty           +126.8 ps              +102.6 ps
Hold at FF                    8 ps uncertainty            +6.6 ps                +7.4 ps
Logic power at TT             10% below the grade's       5.550 mW               4.767 mW (−14.1%)
Leakage at SS, 100 °C         40% below the grade's       2,235.9 µW (run 41)    903.7 µW (−59.6%)
SLVT share, logic cells       10% (grade 32%)             24.7%                  4.7%
Spare reach                   8.12.1 (grade), 8.12.5      met at +126.8 ps       one spare met on every
                              (revision)                                         cell, two on all but one
Ungated leaf per cluster      no worse than the grade's   16 of 68, 86.3 µm      17 of 68, 87.4 µm, listed
Power at TT                   none (estimate)             127.9 mW               127.1 mW
Static IR drop                1.5% (block's share)        0.90%, estimate        0.90%, estimate
============================  ==========================  =====================  =========================

9.4 Known limits
----------------

The limits of section 8.4 hold for the revision, and the items below are
added.

* Review finding E1: 17 of the 68 clusters have no ungated ``clk`` leaf
  within 33.5 µm, at worst 87.4 µm, one cluster and 1.1 µm more than the
  grade. Both checks are listed in ``signoff/pending``
  (``lp-checks:grade-spare-leaves`` and ``lp-checks:lp-spare-leaves``).
* The reach of section 8.12.5 keeps one fix of up to two spares in series
  at each cell's nearest spares. A fix of three spares in series, one that
  needs more spares of a kind than the nearest cluster holds and one that
  adds a path lie outside it (G22, G24). The input buffer ``input7003``
  keeps the slack of one spare only, 2.0 ps short of two.
* Leakage is measured at SS and 100 °C only, from the state averages of
  the libraries, and the macros' leakage is that of their typical-only
  views.
* The bank read from the way macros keeps 97.5 ps in the flow's timer on
  typical-only macro views, against 185.2 ps in the grade, so it holds
  for an SS access of up to about 1.5 times the typical one (G27).
* The abstract adds obstructions over the whole block on the RVT cells'
  implant layers ``RVTN`` and ``RVTP``, which carry no routing
  (integration notes, section 15).

10 Release 1.6
==============

10.1 Change
-----------

Release 1.6 corrects an assertion of ``u_maint`` that failed on a legal
input. An operation accepted at the edge k at which a one-cycle ``rst_n``
is first sampled low (for an slbie, one edge after its acceptance) has its
ERAT invalidation at edge k+1 and its acknowledge, which ends the core
reset, sampled at m+2 = k+3, as the interface, section 6, gives. The
assertion held every acknowledge two edges away from the operation's ERAT
invalidations, and stopped the simulation there. It now leaves out the
acknowledge that ends a core reset, which follows a reset that has
emptied the ERAT, and specification 7.2, rule 6, says so. The other
assertions of ``u_maint`` around the acknowledge and the reset exit are
disabled while the reset is held, hold at a one-cycle reset and are
unchanged.

The change comes as patches in ``eco/eco4``, applied on top of release
1.3's to a copy of the released sources (``make mend-sources``):
``rtl.patch`` (the assertion and the comment of the acknowledge) and
``tb.patch`` (the directed case ``race_short_reset`` of the ``races``
run). The assertion is not synthesized, so the mended RTL gives the
netlists of release 1.3, the 1.0 GHz grade and the low-power revision
byte for byte, each with its own settings (``make mend-netlists``). The
ECO stage reads each of those routed databases and writes it again, and
its DEF and netlist equal the release's byte for byte (``make
mend-same-layout``). Release 1.6 therefore carries three layouts, each
the earlier release's, signed off against the mended RTL and testbench.

=============================  ===================================  ====================================
Level                          Configuration                        Routed database
=============================  ===================================  ====================================
900 MHz                        ``capuchin_mmu_eco4.toml``           release 1.3's
1.0 GHz grade                  ``capuchin_mmu_1ghz_eco4.toml``      release 1.4's
Low-power revision             ``capuchin_mmu_1ghz_lp_eco4.toml``   release 1.5's
=============================  ===================================  ====================================

Releases 1.0 to 1.5 are unchanged, and a clean build gives their routed
DEFs, which ``make check-release-def`` and ``make check-release-1.1-def``
to ``make check-release-1.5-def`` compare with their digests. Their RTL
keeps the old assertion. The stage's record is
``runs/15-release-1.6.rst``.

10.2 Sign-off
-------------

Sign-off runs 49, 50 and 51 in the working folder, on a clean build of
every release on the same machine, ended ``SIGNOFF PASS
capuchin_mmu_eco4: 31 passed``, ``SIGNOFF PASS capuchin_mmu_1ghz_eco4: 30
passed`` and ``SIGNOFF PASS capuchin_mmu_1ghz_lp_eco4: 30 passed`` and
recorded their figures in ``runs/signoff.csv``. Each figure there equals
that of the release whose database the level carries (runs 28, 38 and
45). The three planted faults of the change each fail the bench, and
``make mend-bench-defect`` shows release 1.5's RTL stopping at the
assertion in the new case. Release 1.6's own checks (``make mend-checks``) passed on
the same build. Run 52 on a clean clone of commit 30566f9 rebuilt every
release's layout, whose routed DEFs equal the digests of releases 1.0 to
1.5, made release 1.6 and ran its three configurations with
``--release``: ``SIGNOFF PASS`` with 32, 31 and 31 checks passed, each
record check within the figures of runs 49 to 51, and ``make
mend-checks`` passed. ``make signoff`` with all nine configurations has
not been run as a whole. Continuous integration of commit 30566f9 passed
its 15 steps in 14 minutes 44 seconds beside run 52.

10.3 Targets
------------

Every figure of the three levels equals that of the release whose
database it carries (sections 7.3, 8.3 and 9.3), and the bench's
figures are unchanged: ERAT-hit latency 3, miss latency 7 in each bank,
2,000 lookups per 1,000 cycles and a partition sweep of 260 cycles.

10.4 Known limits
-----------------

The limits of sections 7.4, 8.4 and 9.4 hold for the three levels, and
the items below are added.

* The sign-off command's frozen check compares the routed netlist with
  the release's (ports, netlist, clock tree and logic). It takes a start
  DEF equal to the final one for the final DEF itself and cannot read the
  flow's database, so the placement, wires, pins and outline are held by
  ``make mend-same-layout`` alone.
* The directed case runs one-cycle resets at the acceptance of each
  operation and up to seven edges after it. Resets of ``rst_n`` that meet
  an ``aresetn`` alone closer than the interface, section 6, allows are
  outside the testbench and the documents.

10.5 Testbench after the release
--------------------------------

After commit 30566f9, release 1.6's testbench takes a test of the AXI
register decode, ``tests/axi_decode.patch``, after ``eco/eco4/tb.patch``.
It reads every register's offset with one of address bits 11 to 2
inverted, writes each of these offsets that is unmapped, and reads the
four registers after each write, with LPID, ENABLE and INJECT holding
values other than 0 (run record 16). The planted faults
``read_decode_bit11`` and ``write_decode_bit11`` in
``capuchin_mmu_eco4.toml`` leave address bit 11 out of the read or the
write decode, so that the unmapped offsets 0x800 to 0x80C alias the
registers. The test catches both (run 54). Without it the testbench
passes both (run 53), since its other unmapped offsets are 0x010 to
0x02C and eight drawn at random. The RTL and the layouts are unchanged,
and runs 55 to 57 signed off the three configurations again with
``--release``: ``SIGNOFF PASS`` with 32, 31 and 31 checks passed, every
recorded figure equal to those of runs 49 to 51.

The testbench of release 1.0 and the testbench patches of releases 1.1
and 1.3 are locked, so the benches of releases 1.0 to 1.5 keep only the
AXI test without the decode test, which run 53 shows passing both
faults.
