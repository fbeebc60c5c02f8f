.. ------------------------------------------------------------------
.. 11-release-1.3.rst  Metal fix of D3 and sign-off of release 1.3
.. ------------------------------------------------------------------

===========================================
Runs 25 to 29: metal fix of D3, release 1.3
===========================================

1 The change
============

Review finding D3 is present since release 1.0. A configuration write
marks the refill at the head of the walker's queue stale at the edge at
which the bank may still grant it, so a stale refill can be installed,
against rule 3 of section 7.2 of the Capuchin-MMU specification. Release
1.2 placed spare cells so that the fix could be made in metal. Release 1.3
makes it on release 1.2's routed database, whose SHA-256 digest from run
24 is committed as ``eco/release-1.2.sha256`` and checked by ``make
check-release-1.2-def``.

The failure was settled in the pipeline model before the gates (section
10 of the specification). With the flush at its stated timing, release
1.2's refill rule fails two checks: a refill granted at the flush edge w+2
is installed though the flush marks it stale (D3), and a refill made with
the old values is granted at w+1, one edge after the write. A hold in the
flush cycle alone, the NAND2 that release 1.2 sized, fails the second.
Release 1.3 holds the request in both cycles, which passes both checks.
The sizing case of section 8.12.4 was brought to the three gates that
this needs.

The stage runs in five steps (``make fix-layout``).

1. ``scripts/metal_eco.py plan`` reads the gate list ``eco/eco3/gates.txt``,
   picks the spares of cluster ``spare_c51`` nearest the released pins and
   checks them against the plan's names, moves the pins, and cuts each
   freed pin's via and the M2 and M3 wire that then leads nowhere.
2. The same step writes a scratch layout in which every net with wire
   within 20 µm of the fix is special wiring and all others are left out,
   with each join to a released net as an open net from the spare's pin to
   that net's nearest M3 wire.
3. ``flow/metal_route.tcl`` routes the open nets on M2 and M3 with every
   V1 via inside its pin.
4. ``scripts/metal_eco.py splice`` adds only those wires to the cut layout,
   after checking that the router's report has no violation of a new wire.
5. ``flow/metal_eco.tcl`` checks the whole layout with the router's rules
   and antennas, writes the database, netlist and SPEF, and times every
   path through a changed net at both corners.

``make fix-diff`` then compares the routed DEF with release 1.2's, cell
by cell and net by net, and ``make fix-masks`` the two GDS files layer by
layer.

2 Trials
========

The first trial used the router's incremental mode on the routed
database, as releases 1.1 and 1.2 did. With the new nets' layers limited
to M2 and M3, the router routed the four joined released nets again in
full, taking their M4 to M6 wire away, and moved one neighbour on M4.
With no limit, the joins climbed to M7 and two neighbours moved on M5 to
M7. Neither kept the frozen layers, so the stage routes the joins in a
scratch layout and splices them in.

The first spliced layout had 13 routing violations: the M2 pads of V2
vias and M2 stubs left by the cuts (minimum area, dead ends) and new wire
that overlapped the M3 piece that it joins. The cut now removes a via
whose upper or lower metal touches nothing more and shortens a wire whose
end touches nothing, and the splice drops the stretch of new wire that
lies on the joined track. One V1 via pad of ``d3_busy`` then overhung its
pin by 2 nm on M1, so the route keeps V1 vias inside the pins, and M1
keeps every shape.

Run 25, the first sign-off in the working folder, failed ``frozen``
because its exception list named the three spares, ``net10010`` and
``u_maint._119_``, none of which changes on a frozen layer, and the
sign-off refuses an exception that matches nothing. Its ``drc`` and
``mutants`` checks stopped when the disk filled with the build folders of
earlier clean-clone runs, which were deleted. Run 26 passed every check
but ``record``, for which release 1.3 had no row yet.

Run 27, in the working folder with ``--record``, was killed by the
kernel for want of memory after its ``goals`` check, while a clean-clone
run of ``.ci/run`` went on beside it; that CI run passed its 13 steps in
22 minutes. Sign-off runs and CI now run one after the other. Run 28
repeated run 27 alone, passed every check and wrote release 1.3's rows of
``runs/signoff.csv``. It ended::

    SIGNOFF PASS capuchin_mmu_eco3: 31 passed; not applicable: antenna,
    levels, record

Run 29, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit e8b8d79, rebuilt releases 1.0, 1.1 and 1.2, whose routed DEFs equal
the digests of runs 16, 20 and 24, made the fix, whose routed DEF equals
run 28's byte for byte, and signed off all four configurations. Every own
check of the four releases followed and passed.

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS capuchin_mmu_eco1: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_eco2: 32 passed; not applicable: antenna,
    levels
    SIGNOFF PASS capuchin_mmu_eco3: 32 passed; not applicable: antenna,
    levels

3 Figures
=========

The figures of release 1.2 (run 24) and release 1.3 (run 29, equal to
run 28's) are listed below.

==========================  ==========================  ==========================
Figure                      Release 1.2, run 24         Release 1.3, run 29
==========================  ==========================  ==========================
Setup slack, func, SS       +109.5 ps                   +109.5 ps
Hold slack, FF              +7.6 ps                     +7.6 ps
Setup slack, shift, SS      +5.37 ns                    +5.37 ns
Port skew, clk, SS          17.58 ps                    17.58 ps
Clock skew                  34.9 ps                     34.9 ps
Power at TT (estimate)      114.810 mW                  114.810 mW
Leakage                     2.690 mW                    2.690 mW
Static IR drop, worst rail  0.82%                       0.82%
Cell area                   10,238 µm²                  10,238 µm²
Placed cells                61,189                      61,189
Wire length                 813,900.7 µm                813,962.6 µm
Vias                        832,842                     832,882
Cells added                 1836                        0
Nets rerouted               611                         9
DRC violations              0                           0
Line and branch coverage    98.9%, 98.0%                98.9%, 98.0%
Mutants caught              100%                        100%
Longest bench run           75,769 cycles               104,641 cycles
==========================  ==========================  ==========================

The setup and hold figures do not move: the changed paths have +144.7 ps
of setup slack or more at SS and +31.0 ps of hold at FF in the stage's
timer, far from the block's worst. The wire grows by 61.9 µm (65.7 µm
added, 2.7 µm of tie wire removed) and the vias by 40. The longest bench
run is ``races``, which the D3 case lengthens.

4 Not checked
=============

* The pipeline model lets a write fall on any ``clk`` edge, does not model
  the values of LPID and ENABLE or the start of an ``aclk`` reset, and does
  not check the interface's bound of 8 cycles (specification, section 10).
  The testbench covers the ``aclk`` reset and the values.
* The D3 case shows a stale install at the ports only with writes that
  keep LPID and ENABLE. With a new LPID the install is not visible there,
  and only the walker's assertions see it.
* The assertion for the cycle after a write reads ``config_pending`` from
  ``u_maint``. A fault in that signal's own logic was not planted, since
  no port shows it.
* The scratch layout leaves out the nets beyond 20 µm of the fix. The
  new wires stay within that window, and the rule check of the whole
  layout after the splice (0 violations) and the sign-off's DRC and LVS
  stand in for it.
* The sign-off's DRC deck ran on 131 of the die's 651 windows, as for
  the earlier releases. Whether one of them covers cluster ``spare_c51``
  was not checked.
* No chip top has read the views of release 1.3.
