# Capuchin-MMU

Capuchin-MMU is the data-side address translation unit of one core of a
16-core server processor: two lookup ports from the load-store unit, a
fully associative ERAT in flip-flops, a 32-entry SLB, and a 4,096-entry,
4-way translation array in four banks of SRAM macros, with a table-walker
port, a maintenance port for slbmte, slbie and tlbie, and AXI4-Lite
registers. It is one flat ASAP7 block, `capuchin_mmu`, clocked at 900 MHz,
with about 50,000 standard cells and 20 SRAM macros. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
and the integration notes in `doc/integration.rst`.

![Routed block with its spare cells in green](doc/layout.png)

**Release 1.3 is commit e8b8d79** (`doc/release.rst`, section 7). It
fixes review finding D3 on release 1.2's routed database in four masks,
V1, M2, V2 and M3, with three of release 1.2's spare cells, and changes no
cell: a configuration write no longer lets the refill at the head of the
walker's queue be granted at the edge at which its flush marks it stale,
nor one edge after the write. The fix was first settled in the pipeline
model (`make model`), its plan is section 8.13 of the specification, the
patches and the gate list are in `eco/eco3/`, the stage is
`flow/metal_route.tcl`, `flow/metal_eco.tcl` and `scripts/metal_eco.py`,
and its sign-off configuration is `signoff/capuchin_mmu_eco3.toml`.
Release run 29, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
that commit, rebuilt releases 1.0, 1.1 and 1.2 and signed them off again
(`SIGNOFF PASS` with 30, 32 and 32 passed), made the fix, ended
`SIGNOFF PASS capuchin_mmu_eco3: 32 passed`, and every own check of the
four releases that followed passed (`runs/11-release-1.3.rst`). Later
commits add the 1.0 GHz grade (next section); of releases 1.0 to 1.3,
only release 1.0's rebuild was checked after them (its DEF digest holds). The picture above is the
routed block of release 1.3.

Release 1.2 is commit be056d0, signed off by run 24
(`runs/10-release-1.2.rst`), release 1.1 is commit befbafa, signed off by
run 20, and release 1.0 is commit ee17f07, signed off by run 16. A clean
build still gives their routed DEFs byte for byte (`make
check-release-def`, `make check-release-1.1-def`, `make
check-release-1.2-def`).

## Release 1.4 in progress: the 1.0 GHz grade

Release 1.4 is a 1.0 GHz speed grade of release 1.3, `capuchin_mmu_1ghz`:
release 1.3's RTL built anew by the block's own stages in `build/1ghz`,
in the same outline and pin order, with its own constraints
(`constraints/1ghz/`, period 1,000 ps), the settings that differ
(`flow/grade_1ghz.tcl`), the make targets in `grade.mk` and its sign-off
configuration `signoff/capuchin_mmu_1ghz.toml` with the locked limits. It
is not signed off yet. Releases 1.0 to 1.3 are unchanged; after the
grade's changes to the shared make and settings files a rebuild of
release 1.0 still gave its routed DEF byte for byte (`make
check-release-def`, commit 8f506c1).

Trial figures (working folder, commit 8f506c1, no spare cells yet; run
records follow with the release):

| Run | What | Result |
|---|---|---|
| 30 | grade flow with release 1.0's settings | synthesis 50,559 cells, 5.4% SLVT; placement estimate +60.4 ps; the clock tree, with no skew bound, spread the arrivals over 150.4 ps at 345.1 ps insertion, over the tree budget (320 and 45 ps), and the stage stopped |
| 31 | tree skew bounded at 40 ps | tree 301.2 ps insertion, 35.2 ps spread; routed with 0 router violations; after the routed repair +38.4 ps setup at SS, +8.1 ps hold at FF, 59,465 cells, 4.9% SLVT |
| 32 | sign-off of run 31's layout (`signoff run`, no `--record`) | `SIGNOFF FAIL capuchin_mmu_1ghz (not signed off): 29 passed; failed: record`; setup +53.7 ps, hold +7.7 ps, power 127.64 mW, bench at the grade's period with the latency and throughput goals met (3, 7, 7, 7, 7 cycles, 2,000 lookups per 1,000 cycles) |

Open for release 1.4: the spare cells put in ahead of the legal placement
(review finding E1), the grade's own checks (scan shift, reset check,
placement and floorplan rules, SLVT share, cell count, pin order, spare
reach and coverage, abstract and timing models), the plan section of the
specification and its review, the row of `runs/signoff.csv` (run with
`--record`), the grade's steps in `make ci`, `make signoff` over five
releases, run records, release note section 8 and integration notes. The
figures in the next section are release 1.3's.

## Targets and results

Every figure comes from release run 29 of release 1.3, commit e8b8d79,
whose figures equal those that run 28 recorded (`runs/signoff.csv`),
unless a row names another source. The figures of
release 1.2 come from its release run 24. The testbench figures are those
of the same run's `bench` check.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz, setup uncertainty 33 ps | setup slack +109.5 ps (as in release 1.2) | met |
| Hold at FF | uncertainty 8 ps | hold slack +7.6 ps (as in release 1.2) | met |
| AXI clock, scan shift | 450 MHz, 100 MHz | timed in `func` and `shift`; shift setup +5.37 ns, `scan_en` timed | met |
| Port budgets | 445, 500, 610, 1,110 ps | `sdc` and `clocks` checks pass; port skew 17.6 ps | met |
| ERAT-hit latency | at most 3 cycles | 3 | met |
| ERAT miss, SLB and array hit, each bank | at most 9 cycles | 7, 7, 7, 7 | met |
| Lookups on both ports | at least 1,990 per 1,000 cycles | 2,000 | met |
| Partition sweep | at most 600 cycles | 260 | met |
| Outline | 1.5:1, 52% starting utilization, die area at most 61,525 µm² | 1.499, 52.0% at the floorplan, 61,524.9 µm², unchanged (`frozen`, `goals`) | met |
| Pin edges | load-store, maintenance west; walker east; AXI, scan south | release 1.0's pins and pin order (`frozen`, `make check-fix-abstract`) | met |
| Signal layers | M1 to M7, a third of M7 reserved | no signal above M7; four bands open; a trial top lays a bus on all 1,578 band tracks (`routing` check, `make fix-check-views`) | met |
| SLVT share | at most 32% of cells | 1.9% of the cells | met |
| Static IR drop | at most 2% per rail | 0.82% worst rail (estimate, typical-only macro views) | met |
| Cell count | about 50,000 | 50,384 synthesized from release 1.3's RTL, 59,353 placed logic cells and 1,836 spare and tie cells, 3 spares in use | met |
| Scan | full scan, 16 chains | 13,611 flops in 16 chains; shift simulation passes with the 136 tied-off spare flops outside the chains | met |
| DRC, LVS | no error beyond a stock block's | 0, pass | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9%, 98.0%; 30 of 30, 20 of 20; 13 of 13 planted faults of releases 1.1 and 1.3 | met |
| Timing models | each interface within 5 ps of the block | every port within 0.96 ps, both modes, three corners (`make fix-check-views`) | met |
| Spares | a change of release 1.1's size within reach, after D3's fix | 1,629 spares left after 3 went to D3's fix, every logic cell within 33.34 µm of each spare kind, reach 33.5 µm (`make fix-coverage`, `make fix-reach`) | met |
| D3 | fixed in the metal and via layers alone | refill request held while a write is pending or flushed; model, D3 case of `+test=races`, planted faults (`make model`, `bench`, `faults`) | met |
| Size of the change | goals set from the plan (0 cells, 9 nets, 3 allowed to move aside) | 0 cells added, removed, moved or resized, 9 of at most 12 nets rerouted, no released net moved aside (`goals`, `make fix-diff`) | met |
| Masks | V1, M2, V2 and M3 only | the GDS differs from release 1.2's in these four layers alone (`make fix-masks`); M1 and V3 to M9 frozen (`frozen`) | met |
| Frozen release | ports, placement, base layers, clock tree, pins, pin order, outline and the layers outside the plan, of release 1.2 | unchanged but for the changed nets' vias on M1 pins (`frozen`) | met |

## Status

RTL freeze is declared at commit 2e87b67, and the outline is frozen in the
flow settings and the locked limits: the die is 302.616 x 203.310 µm, the
core 298.296 x 198.990 µm. Release 1.0 keeps its RTL and flow unchanged,
and every later change is an ECO in `eco/` with its own sign-off
configuration.

Done: the specification, interface, review table and integration notes;
two Murphi models of the maintenance and refill ordering (`make model`);
the full RTL; the self-checking testbench with its reference model (12
runs); coverage and mutation checks; the flow from synthesis through a
designed floorplan and pin order, scan chains grouped by clock gate, the
clock trees with their budget, routing, ECO and GDS; the hand-off views
and their checks; release 1.1, the functional ECO of the error injection
with its patches, ECO stage, views and sign-off; `scan_en` timed in the
`shift` mode; release 1.2, the spare cell plan, its stage on release
1.1's routed database, its sizing cases, views and sign-off; release 1.3,
the fix of review finding D3 settled in the pipeline model, its RTL,
rule and testbench patches, the plan of the metal change with its review
(findings F1 to F11), the metal fix stage on release 1.2's routed
database, its views and sign-off.

Open: nothing is pending for sign-off (`signoff/pending` does not exist),
and every own check passes. Known weaknesses are listed where they arise
(`doc/release.rst`, `doc/integration.rst`, `doc/design_review.rst`): the
thin hold margins (+7.6 ps inside the block, +8.2 ps at the AXI inputs),
M8 and M9 straps over the macros' pin edges, timing and power that rest
on typical-only macro views, views that no chip top has read, released
logic that the ECO copies where its cones are too wide to prove equal to
released nets, 23 spare clusters with no ungated clock leaf within reach
(review finding E1), a refill granted at or before the edge of a
configuration write that still installs an entry of the old partition by
the flush edge (harmless, since entries carry their LPID), and Liberty
models of release 1.3 that move by up to 2.3 ps on `ls1_req_ready`.

The block is one flat level, so no flat timing across a hierarchy is needed.

## Building and testing

The tools are the machine's installed ones; `tools/README.rst` names them,
their versions and the step each runs. The sign-off command `signoff` is a
needed tool: it judges the block and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: bench, coverage and mutation checks of releases 1.0, 1.1 and 1.3 (release 1.2 has 1.1's RTL) and the planted faults of 1.3, release 1.2's configuration, the rules that release 1.3's documents carry, the flow through placement with its checks and their defect cases, the walk-id defect case, the equivalence check and the early sign-off, about 18 minutes |
| `make layout` | every stage of release 1.0 from synthesis to the routed GDS, about 3 minutes on 8 threads |
| `make views` | the hand-off views of release 1.0 under `build/views/` |
| `make eco-layout`, `make eco-views` | release 1.1: the patched sources, their synthesis, the ECO stage on release 1.0's routed database, its GDS, and its views under `build/eco1/views/` |
| `make spare-layout`, `make spare-views` | release 1.2: the spare stage on release 1.1's routed database, its GDS, picture and spare coverage, and its views under `build/eco2/views/` |
| `make fix-synth`, `make fix-layout`, `make fix-views` | release 1.3: synthesis of the patched RTL, the metal fix stage on release 1.2's routed database, its GDS, pictures and difference to release 1.2, and its views under `build/eco3/views/` |
| `make check-views`, `make check-views-defects` | the checks of the views (abstract, pins in every view, trial top, models against the block) and their defect cases |
| `make eco-checks`, `make spare-checks`, `make fix-checks` | the own checks of releases 1.1, 1.2 and 1.3: scan shift, reset check, placement and floorplan rules, abstract against release 1.0's, views; for 1.2 also the digest of release 1.1's DEF, the reach, the spare coverage and the sizing cases; for 1.3 the digest of release 1.2's DEF, the cell and net difference, the masks by GDS layer, the rules in the documents, the view changes, the coverage of the remaining spares and the reach |
| `make check-release-def`, `make check-release-1.1-def`, `make check-release-1.2-def` | the routed DEFs of releases 1.0, 1.1 and 1.2 against the digests of runs 16, 20 and 24 |
| `make signoff` | a clean rebuild of all four releases, their four sign-offs and every own check, about 110 minutes |
| `make model` | the protocol models and the refill rules that must fail, about 12 minutes (needs the Debian package `rumur`) |
| `make scan-shift`, `make reset-check` | the scan shift and the four-state reset simulations |
| `make scan-enable-timing` | setup and hold from `scan_en` in the `shift` mode at SS and FF |
| `make stage-timing` | the worst setup path of each pipeline stage of the routed block at the slow corner, for the specification's timing budgets |

`build/` holds every result and is rebuilt from the committed files.
