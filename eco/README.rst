.. ------------------------------------------------------------------
.. README.rst  Changes after hand-off
.. ------------------------------------------------------------------

=====================
Changes after release
=====================

A change to the released block is made as an engineering change order on
the previous release's routed database. The released RTL, testbench, flow
scripts and settings stay as they are, so that ``make`` still builds every
earlier release's database. Each change has a folder here. A functional
change holds two patches, which ``make eco-sources`` applies to a copy
under ``build/``.

The folder holds these files.

==========================  ==================================================
File                        Content
==========================  ==================================================
``release-1.0.sha256``      SHA-256 digest of release 1.0's routed DEF, from
                            sign-off run 16 (``make check-release-def``)
``release-1.1.sha256``      SHA-256 digest of release 1.1's routed DEF, from
                            sign-off run 20 (``make check-release-1.1-def``)
``release-1.2.sha256``      release 1.2's routed DEF
                            (``make check-release-1.2-def``)
``release-1.3.sha256``      release 1.3's routed DEF
                            (``make check-release-1.3-def``)
``release-1.4.sha256``      release 1.4's routed DEF, the grade's
                            (``make check-release-1.4-def``)
``release-1.5.sha256``      release 1.5's routed DEF, the revision's
                            (``make check-release-1.5-def``)
``eco1/rtl.patch``          release 1.1, error injection that a dropped refill
                            keeps
``eco1/tb.patch``           release 1.1, directed cases of the testbench
``eco1/faults.sh``          release 1.1, faults planted in its change
``eco2/spares.tcl``         release 1.2, spare cell plan: cluster contents,
                            ties, reach and cluster grid
``eco2/spare_map.txt``      release 1.2, released cell functions built from
                            spare kinds, for the sizing cases
``eco2/d3_fix.txt``         release 1.2, gates of review finding D3's fix, a
                            sizing case
``eco3/rtl.patch``          release 1.3, the refill hold of review finding D3
``eco3/tb.patch``           release 1.3, directed cases of the testbench
``eco3/rules.patch``        release 1.3, the rules that the fix changes in the
                            documents
``eco3/gates.txt``          release 1.3, the spares' kinds and the released
                            pins they join
``eco3/faults.sh``          release 1.3, faults planted in its change
``eco4/rtl.patch``          release 1.6, the acknowledge assertion after a
                            core reset
``eco4/tb.patch``           release 1.6, one-cycle core resets at an
                            operation's acceptance
``eco4/faults.sh``          release 1.6, faults planted in its change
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

Release 1.2 changes no logic. Its stage (``make spare-layout``,
``flow/spare_eco.tcl``) adds clusters of spare cells to release 1.1's
routed database: it finds the standard-cell regions from the macros'
places, lays each region's cluster grid, places the spares and their tie
cells in free sites around each grid point with every released cell
locked, puts the released fill back around them, and routes the tie nets.
``scripts/spare_fit.py`` measures the distance from every logic cell to
the nearest spare of each kind (``make spare-coverage``) and maps the
sizing cases onto the spares (``make spare-fit``).
``signoff/capuchin_mmu_eco2.toml`` signs the result off with the same
limits and a ``[frozen]`` table that keeps the whole netlist but the
spares.

Release 1.3 fixes review finding D3 in the V1, M2, V2 and M3 masks of
release 1.2's routed database. Its stage (``make fix-layout``,
``scripts/metal_eco.py`` and ``flow/metal_route.tcl``) joins three spares
to the released pins of ``eco3/gates.txt``, routes the new nets on M2
and M3 in a scratch database with every other wire held, and splices
them into release 1.2's DEF. ``signoff/capuchin_mmu_eco3.toml`` signs
the result off with a ``[frozen]`` table of the other masks.

Release 1.6 corrects an assertion of the maintenance unit, which no
netlist holds. ``make mend-synth`` synthesizes the patched RTL with the
settings of release 1.3, the 1.0 GHz grade and its low-power revision,
and ``make mend-netlists`` finds each netlist equal to the released one
byte for byte. The stage (``make mend-layout``, ``flow/mend_eco.tcl``)
then reads each released routed database and writes it again, and its
DEF and netlist must equal the release's. The three configurations
``signoff/capuchin_mmu_eco4.toml``, ``capuchin_mmu_1ghz_eco4.toml`` and
``capuchin_mmu_1ghz_lp_eco4.toml`` sign the mended RTL off on those
databases.

Release 1.6's testbench then takes ``tests/axi_decode.patch``, a test of
the AXI register decode added after the release, which reads and writes
every register's offset with one of address bits 11 to 2 inverted.
``capuchin_mmu_eco4.toml`` plants the two faults of ``tests/faults`` in
release 1.6's sources, the read and the write decode without address bit
11, and the bench must fail on each. The testbench of release 1.0 and
the testbench patches of releases 1.1 and 1.3 are locked files, which the
sign-off's ``lock`` check holds equal to their locked copies, so the
benches of releases 1.0 to 1.5 do not take the test.
