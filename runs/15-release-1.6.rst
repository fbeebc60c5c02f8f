.. ------------------------------------------------------------------
.. 15-release-1.6.rst  Acknowledge assertion after a core reset, release 1.6
.. ------------------------------------------------------------------

=====================================================
Runs 49 to 52: the acknowledge assertion, release 1.6
=====================================================

1 The failure
=============

Release 1.5's RTL stopped every simulation that pulsed ``rst_n`` low for
one cycle at the edge k that accepts a maintenance operation (for an
slbie, one edge after its acceptance). The reset is released at m = k+1,
and the operation is acknowledged at m+2 = k+3 with its source, as the
interface, section 6, gives. In the cycle after k the sequencer is in its
start step (for the slbie, its SLB clear step), so the ERAT is
invalidated at edge k+1, and the reset-exit term of ``ack_now`` sets
``mnt_ack_valid`` at k+2. The assertion "acknowledge within two edges of
an ERAT invalidation" is disabled only while ``held`` is 1, which it no
longer is at k+3, and it read the invalidation two edges back. Resets of
two or more cycles leave the sequencer idle before the acknowledge, which
is why the existing reset cases, of 2 to 8 cycles, never met it.

The testbench patch ``eco/eco4/tb.patch`` adds the case
``race_short_reset`` to the ``races`` run: each of the six operations,
from each source, accepted at k (the slbie at k-1) with a one-cycle
``rst_n``, checked for one acknowledge at m+2 with its source and
followed by the same operation posted again, which must run as usual (12
cases). A second part runs one-cycle resets at the acceptance of each
operation and one to seven edges after it, under lookup traffic (48
cases). Release 1.6's testbench on release 1.5's RTL (``make
mend-bench-defect``) fails::

    FAIL  bench        15 of 16 items passed, 152 s
    [116155000] %Error: mmu_maint.sv:360: Assertion failed in capuchin_mmu_tb.dut.u_maint: acknowledge within two edges of an ERAT invalidation

2 The mend
==========

``eco/eco4/rtl.patch`` leaves the acknowledge that ends a core reset out
of the assertion (``mnt_ack_valid && !$past(reset_exit) |-> ...``), since
that reset has emptied the ERAT. The three other assertions of
``u_maint`` were worked through the same one-cycle reset: "acknowledge
without a pending operation" reads ``op_pending`` at k+2, which is still
1, "two acknowledges for one operation" sees the sequencer idle after the
reset, and "pending operation without a sequencer step" is disabled until
k+3, when ``op_pending`` is already 0. They are unchanged, and the 60
cases, with every assertion of the RTL active, pass. A bench run of the
mended sources (``signoff run ... --only bench``) gave::

    PASS  bench        16 of 16 items passed, 125 s
    one-cycle core resets at an operation's acceptance: 60 cases

The mended RTL is synthesized with the script, constraints and settings
of release 1.3, the 1.0 GHz grade and the low-power revision (``make
mend-synth``), and each netlist equals the released one byte for byte::

    mend-netlists: build/eco4/synth/capuchin_mmu.v equals build/eco3/synth/capuchin_mmu.v
    mend-netlists: build/eco4/1ghz/synth/capuchin_mmu.v equals build/1ghz/synth/capuchin_mmu.v
    mend-netlists: build/eco4/1ghz_lp/synth/capuchin_mmu.v equals build/1ghz_lp/synth/capuchin_mmu.v

The ECO stage (``make mend-layout``, ``flow/mend_eco.tcl``) reads each
routed database and writes it again, and its DEF and netlist equal the
release's (``make mend-same-layout``). On this machine's clean build the
routed DEFs of releases 1.0 to 1.4 matched their digests, and release
1.5's was committed as ``eco/release-1.5.sha256``. The defect cases of
the new checks fail as they must: a netlist with one ``BUFx2`` made a
``BUFx3`` (``make mend-netlists-defect``), a DEF with one M4 wire moved
(``make mend-same-layout-defect``) and a changed DIEAREA against release
1.5's digest (``make check-release-1.5-def-defect``).

3 The configurations
====================

Each of the three layouts has its own configuration with the locked
limits of its level, a ``[frozen]`` table and goals of no added, removed
or resized cell. The ``[frozen]`` table took three tries, each in a run of
``--only frozen`` or in a run that was stopped at that check:

========================================  ===========================================================
Start of the frozen check                 Outcome
========================================  ===========================================================
the released DEF                          ``error run: frozen.start is the final layout itself``, since
                                          the written DEF equals it byte for byte
the released database (``.odb``)          ``incompatible database schema revision 0.139 > 0.129``
the released routed netlist (``.v``)      ``PASS  frozen  4 of 4 items passed`` (ports, netlist, clock
                                          tree, logic)
========================================  ===========================================================

The configurations keep the third. The figures ``cells_moved`` and
``nets_rerouted`` are not made from a netlist start, so their goals were
dropped, and ``make mend-same-layout`` holds placement, wires, pins and
outline. The first whole runs also failed ``lock``, because the lock had
gained ``signoff/capuchin_mmu_wide.limits.toml``, which was copied in
unchanged. The planted faults of the change (``eco/eco4/faults.sh``: the
exemption left out, read at the acknowledge's own edge, or taken from the
first reset stage) run in ``capuchin_mmu_eco4.toml``, and each fails the
bench.

4 Sign-off
==========

Runs 49, 50 and 51 signed off the three configurations in the working
folder with ``--record``, on the files of commit 2e30d5b, after a clean
build of every release on this machine whose routed DEFs matched the
digests of releases 1.0 to 1.4::

    SIGNOFF PASS capuchin_mmu_eco4: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS capuchin_mmu_1ghz_eco4: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS capuchin_mmu_1ghz_lp_eco4: 30 passed; not applicable: antenna, levels, faults, record

Every figure that ``runs/signoff.csv`` keeps equals that of the release
whose database the level carries, as listed below.

=========================  ======================  ======================  ======================
Figure                     900 MHz, run 49         Grade, run 50           Revision, run 51
                           (release 1.3, run 28)   (release 1.4, run 38)   (release 1.5, run 45)
=========================  ======================  ======================  ======================
Setup slack at SS          +109.5 ps               +126.8 ps               +102.6 ps
Hold slack at FF           +7.6 ps                 +6.6 ps                 +7.4 ps
Power at TT (estimate)     114.810 mW              127.900 mW              127.117 mW
Logic power at TT          —                       —                       4.767 mW
Cell area                  10,238.3 µm²            10,436.5 µm²            10,127.7 µm²
Wire length                813,963 µm              829,696 µm              832,862 µm
Synthesized cells          50,482                  50,539                  50,539
Bench                      3, 7, 2,000, 260        the same                the same
=========================  ======================  ======================  ======================

The bench figures are the ERAT-hit latency, the miss latency in each
bank, the lookups per 1,000 cycles and the sweep's cycles. Coverage in
run 49 is 98.85% of lines and 97.99% of branches, and every mutant and
the three planted faults are caught.

Run 52 repeated the release on a clean clone of commit 30566f9: the
layouts of every release from synthesis (16 minutes), whose routed DEFs
equal the digests of releases 1.0 to 1.5, then ``make mend-sources
mend-synth mend-layout``, the three configurations with ``--release``
and ``make mend-checks``, 75 minutes in all::

    SIGNOFF PASS capuchin_mmu_eco4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS capuchin_mmu_1ghz_eco4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS capuchin_mmu_1ghz_lp_eco4: 31 passed; not applicable: antenna, levels, faults
    own checks of release 1.6 passed: mend-netlists mend-same-layout check-release-1.3-def check-release-1.4-def check-release-1.5-def mend-reset-check mend-bench-defect

Continuous integration of commit 30566f9, with release 1.6's bench,
coverage, mutants and faults as a fourth part, passed 15 steps in 14
minutes 44 seconds beside run 52.

5 Not run
=========

``make signoff`` was not run as a whole with the nine configurations;
run 52 is its release 1.6 part.
The six sign-offs of releases 1.0 to 1.5 were not repeated, since their
inputs are unchanged and their routed DEFs match the digests, and the
own checks of releases 1.1 to 1.5 (``make eco-checks`` to ``make
lp-checks``) were not run again on this build.
