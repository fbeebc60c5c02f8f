.. ------------------------------------------------------------------
.. release.rst  Contents, sign-off and limits of release 1.0
.. ------------------------------------------------------------------

========================
Capuchin-MMU release 1.0
========================

1 Release
=========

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

The release holds the sources and the scripts that rebuild every view. No
generated view is committed except the pin order. The parts are listed
below.

=========================  ==============================================================
Part                       Files
=========================  ==============================================================
RTL                        ``rtl/``, one module a file, listed in ``rtl/files.f``
Testbench                  ``tb/``, with the 12 runs that ``design.json`` lists
Own benches and cases      ``tests/`` (scan shift, four-state reset, bad floorplan)
Protocol models            ``model/`` (``make model``)
Constraints                ``constraints/`` (``func``, ``shift`` and the repair copy)
Flow                       ``flow/`` by stage, with ``tools/`` for the tools' own parts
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
every port agreed within 0.88 ps.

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
