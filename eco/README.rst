.. ------------------------------------------------------------------
.. README.rst  Functional changes after hand-off
.. ------------------------------------------------------------------

=================
Functional change
=================

A change to the released block is made as an engineering change order on
release 1.0's routed database. The released RTL, testbench, flow scripts and
settings stay as they are, so that ``make layout`` still builds release
1.0's database. Each change has a folder here with two patches, which
``make eco-sources`` applies to a copy under ``build/``.

The folder holds these files.

==========================  ==================================================
File                        Content
==========================  ==================================================
``release-1.0.sha256``      SHA-256 digest of release 1.0's routed DEF, from
                            sign-off run 16 (``make check-release-def``)
``eco1/rtl.patch``          release 1.1, error injection that a dropped
                            refill keeps
``eco1/tb.patch``           release 1.1, directed cases of the testbench
==========================  ==================================================

The layout stage (``make eco-layout``, ``flow/functional_eco.tcl``) takes
the cones of logic that feed the registers whose next state differs
between the released and the patched synthesized netlists
(``scripts/eco_cones.py``), adds them with the new registers, removes the
released gates that are left without a load, places the added cells in
free sites near their logic with every released cell locked, puts each
new register on the clock tree leaf and scan chain of the nearest register
of its clock, routes the changed nets, repairs only the added logic, and
fills. ``signoff/capuchin_mmu_eco1.toml`` signs the result off with the
same limits and a ``[frozen]`` table.
