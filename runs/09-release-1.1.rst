.. ------------------------------------------------------------------
.. 09-release-1.1.rst  Functional ECO and sign-off of release 1.1
.. ------------------------------------------------------------------

============================================
Runs 17 to 20: functional ECO of release 1.1
============================================

1 The change
============

Release 1.0 loses an error injection when the refill that takes it is
dropped. With ARM set, the first refill that a bank granted took the
injection and ARM cleared at the grant. When the bank then dropped that
refill because its set already held the entry, no corrupt entry was
written, and software that armed INJECT and waited for PERR_LOG never saw
the error (Capuchin-MMU design review, finding D1). Release 1.1 clears ARM only when the injected
refill has been written into a way macro, keeps one injection in flight at
a time, and lets a write of INJECT start a new arming that an injection
still in flight does not clear (Capuchin-MMU specification, section 3.4,
and interface, section 5.4).

The change is an engineering change order on release 1.0's routed
database. ``eco/eco1/rtl.patch`` adds two outputs to each bank, which give
the outcome of a refill in its second cycle, four registers to the walker
interface and one to the AXI registers. ``eco/eco1/tb.patch`` adds the
directed cases to the ``parity`` run of the testbench, so the bench keeps
its 12 runs. The released RTL, testbench, flow scripts and settings are
unchanged, and ``make layout`` still builds release 1.0's routed DEF,
whose SHA-256 digest from run 16 is committed as
``eco/release-1.0.sha256`` and checked by ``make check-release-def``.

The same release times ``scan_en`` in the ``shift`` mode, where release 1.0
held it at 1 by case analysis, so that setup and hold from ``scan_en`` to
the 13,606 scan flip-flops and 228 clock gates are timed at both corners.
Only ``constraints/shift.sdc`` changed. On release 1.0's routed netlist
``make scan-enable-timing`` gives a worst ``scan_en`` hold slack of +73.5 ps
at FF and a worst setup slack of +5.36 ns at SS, so no repair was needed.

2 The ECO stage
===============

``scripts/eco_cones.py`` compares the synthesized netlists of release 1.0
and of the patched RTL, both made by the release's synthesis script. It
simulates both from the same 4,096 random values at every register output,
input port and macro output, matched by name, and lists the registers
whose next state differs: 34 changed (ARM, the done toggle and the eight
parity bits of the refill entry register of each bank) and 5 added. Their
cones in the new netlist hold 168 cells. The stage
(``flow/functional_eco.tcl``, ``make eco-layout``) then works on the
released database as listed below.

1. Add the new registers as scan flip-flops and the cone cells, and connect
   the changed registers' data inputs to the new cones.
2. Remove the released gates and buffers that are left without a load.
3. Place each added cell at the centre of the cells that it connects to,
   and legalise with every released cell locked. The released fill is put
   back wherever no added cell stands.
4. Connect each new register to the clock tree leaf and scan enable net of
   the nearest register of its own clock, and insert it in the scan chain
   just ahead of that register.
5. Route the nets whose pins changed, after removing their wires.
6. Repair slew and capacitance on the added logic, and setup or hold only
   when a path misses the release's margins (0 ps and 5 ps), with every
   released cell marked untouchable. Route again and fill.

The first trial copied the whole cones. The routed result missed no
limit, but a copied full adder drove a long net with 423 ps of slew, over
the 320 ps limit, until ``repair_design`` buffered it, and the copies of
the refill grant logic loaded the maintenance unit's registers. The hold
repair, run with the release's 5 ps margin although no path was under it,
padded 38 released AXI input paths that the router's timer judged too
narrow for coupling, and that trial rerouted 832 nets. The stage now
repairs only below the margins. The result had 176 cells added and 61
removed, and its sign-off in the working folder (run 17) passed 29 checks. It failed ``crossings``, because with ``scan_en``
free the ``shift`` mode has paths between the ``clk`` and ``aclk``
registers that its clocks, created apart, leave unrelated (4,810
crossings), and ``record``, which had no row for the configuration yet.
Both configurations now declare the clocks related, since ``aclk`` is
``clk`` divided by two with aligned edges in ``func`` and both are driven
in phase in ``shift``.

The cone script was then extended to reuse released logic. A cone net
whose 4,096 values equal those of a released logic net that the routed
netlist still holds stands in for the net and its cone. With the random
values alone, 32 nets were reused, the cones shrank to 60 cells, and the
first clean-clone sign-off of this version (run 18) failed ``equiv``:

::

    FAIL  equiv        5 of 6 items passed, 597 s
            fail registers: 1 of 13611 registers' next states differ from
            the synthesised netlist: u_axi.inject_arm

A reused net of the AXI write decode matched a cone net in every random
pattern but differed where the 10-bit word address selects INJECT, which
no pattern hit. A reuse is now taken only when the two cones also agree
over every combination of the boundary values that either depends on, for
at most 20 of them. 47 nets pass that proof, and the cones need 77 cells.

Reused nets far from the change then cost setup. The grant of a refill
reaches the new registers through a released full adder of the walker and
the copied crossbar gates, and the slack of the ``func`` mode at SS fell
to +70.2 ps at sign-off. The stage now times the released database first
and repairs the change's setup up to 10 ps under the released worst slack
(+110.3 ps in the router's timer, so a margin of 100.3 ps). Three cells
were sized up and the slack came back to +111.5 ps at sign-off.

Three faults in the scripts were found on the way. The sweep first read
nets that it had already removed. The released fill was put back at its
origin instead of its location, so flipped fill cells overlapped their
rows (``DPL-0033``). And building the 1.1 views through the 1.0 view rules
with the final database overridden re-ran the ECO stage on its own
result, until release 1.0's database got a name of its own in the
Makefile.

3 Size of the change
====================

The goals of ``signoff/capuchin_mmu_eco1.toml`` were set from the
synthesized cones before the first routed trial: 173 cells (168 cone cells
and 5 registers) on 289 nets, so at most 346 cells added and 1,156 nets
rerouted. The figures of the ECO sign-off runs are listed below. The frozen
check found the ports, pins, pin order and outline of release 1.0
unchanged, and its placement and clock tree changed only by the cells that
the configuration lists.

=====================  ===================  ======================  ==========================
Figure                 Run 17, full cones   Run 19, proven reuse    Run 20, release
=====================  ===================  ======================  ==========================
Cone cells, reused     168, none            77, 47 nets             77, 47 nets
Cells added            176                  87                      87
Cells removed          61                   41                      41
Resized, moved         0, 0                 0, 0                    0, 0
Nets rerouted          not kept             605                     605
Setup, ``func`` SS     +113.7 ps            +111.5 ps               +111.5 ps
Hold, FF               +8.3 ps              +7.6 ps                 +7.6 ps
=====================  ===================  ======================  ==========================

The added registers were placed as listed below. Each took the clock leaf
and scan enable net of the released register named, and entered the
chain just ahead of it.

==================================  ================================  =====  ==========================
Register                            Released register behind it       Chain  Clock leaf
==================================  ================================  =====  ==========================
``u_walker.inject_bank[0]``         ``u_miss0.reset``                 5      ``clknet_leaf_142_clk``
``u_walker.inject_bank[1]``         ``u_maint.reset``                 5      ``clknet_leaf_142_clk``
``u_walker.inject_busy``            ``u_walker.next_info[4]``         0      ``clknet_leaf_129_clk``
``u_walker.inject_done_write``      ``u_walker.inject_done_toggle``   0      ``clknet_leaf_126_clk``
``u_axi.inject_write_toggle``       ``u_axi.areset_previous``         15     ``clknet_leaf_5_aclk``
==================================  ================================  =====  ==========================

The new registers on leaf 142 make its clock arrive later at
``u_miss1.reset``, whose scan link from ``u_xbar.miss_pending[0]`` then
has the block's worst hold slack, +7.6 ps at FF, against +10.1 ps at the
worst scan link of release 1.0, both timed at FF with the ``func``
constraints. It stays above the repair margin of 5 ps, so the stage did
not pad it.

4 Sign-off
==========

Run 18 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit bea1d7c, with the cones reused on random values alone. Release 1.0
ended ``SIGNOFF PASS capuchin_mmu: 29 passed`` and renewed its rows of
``runs/signoff.csv``: with ``scan_en`` timed, 74,142 endpoints are timed
against 60,308 (the 13,606 scan enable pins and 228 clock gate test
enables), one exception is counted instead of two, and every other
figure is unchanged. The ECO sign-off failed ``equiv`` (section 2), and
the run was stopped before the own checks.

Run 19 recorded the ECO's figures in the working folder at commit
9d9828a, after the proof of reused nets and the setup repair:
``SIGNOFF PASS capuchin_mmu_eco1: 31 passed; not applicable: antenna,
levels, record``.

Run 20 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit befbafa, in 43 minutes on 8 threads, and ended as below, after
which every own check of both releases passed.

::

    SIGNOFF PASS capuchin_mmu: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS capuchin_mmu_eco1: 32 passed; not applicable: antenna,
    levels
    own checks of release 1.0 passed: check-release-def check-placed
    check-floorplan check-views scan-shift reset-check
    own checks of release 1.1 passed: eco-scan-shift eco-reset-check
    eco-check-placed eco-check-floorplan check-eco-abstract eco-check-views

The main figures of the two releases in run 20 are listed below.

==================================  ======================  ======================
Figure                              Release 1.0             Release 1.1
==================================  ======================  ======================
Setup slack, ``func`` SS            +123.8 ps               +111.5 ps
Hold slack, FF                      +8.2 ps                 +7.6 ps
Setup slack, ``shift`` SS           +5.37 ns                +5.37 ns
Clock skew, port skew, clock slew   35.4, 17.8, 28.7 ps     34.9, 17.6, 34.0 ps
Power, clock power                  114.8 mW, 1.84 mW       114.8 mW, 1.84 mW
Static IR drop, worst rail          0.82% (estimate)        0.82% (estimate)
Synthesized, placed cells           50,312, 59,307          49,930, 59,353
Routed wire                         809,578 µm              812,521 µm
Coverage, lines and branches        98.8%, 97.9%            98.9%, 98.0%
Mutants                             30 of 30, 20 of 20      30 of 30, 20 of 20
Planted faults of the change        none                    8 of 8 caught
DRC, router violations, LVS         0, 0, pass              0, 0, pass
Timing models against the block     within 0.88 ps          within 0.96 ps
==================================  ======================  ======================

The ``shift`` setup slack of release 1.0 fell from +5.51 ns in run 16 to
+5.37 ns, because the worst ``shift`` path now runs from ``scan_en`` to a
clock gate's test enable. Continuous integration, ``.ci/run`` on a clean
clone of commit befbafa with an empty environment but ``PATH`` and an
empty home folder, passed its 10 steps in 12 minutes while run 20 ran
beside it.

5 Not checked
=============

The mutants that the sign-off command draws fall outside the change, so
the new logic rests on the directed cases of the ``parity`` run and on the
eight planted faults of the configuration, each of which the bench
catches. The proof of a reused net covers at most 20 boundary values,
and wider cones were copied. The ``shift`` mode's hold figures of the
block include ``scan_en`` since this release, and the report keeps one
path for each endpoint.
