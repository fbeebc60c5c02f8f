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

![Routed block of release 1.3 with its spare cells in green](doc/layout.png)

![Routed block of the 1.0 GHz grade, the same outline and pins](doc/layout_1ghz.png)

**Release 1.4 is commit ca70449** (`doc/release.rst`, section 8). It adds the 1.0 GHz grade,
`capuchin_mmu_1ghz`: release 1.3's function at a `clk` period of 1.000 ns
(`aclk` 2.000 ns) at SS, 0.63 V, 100 C, built anew from release 1.3's RTL
by the block's own stages in `build/1ghz`, in release 1.0's outline and
pin order so that it takes the same place in the core floorplan. Its plan
is section 8.7.1 of the specification (review findings G1 to G21 in
`doc/design_review.rst`), its constraints are in `constraints/1ghz/`, the
settings that differ in `flow/grade_1ghz.tcl`, its make targets in
`grade.mk` and `grade_checks.mk`, and its sign-off configuration is
`signoff/capuchin_mmu_1ghz.toml` with the locked limits. A first candidate,
commit c4de376, signed off all five releases in release run 36
(`runs/12-release-1.4.rst`), but the grade's spare reach failed there on a
setup margin of +68.1 ps. The grade's repairs now aim at the margin that
the reach needs (commit 432526b, `runs/13-grade-margin.rst`): sign-off run
38 of that commit ended `SIGNOFF PASS capuchin_mmu_1ghz: 29 passed` at
+126.8 ps and recorded the grade's figures. Release run 39, `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of ca70449 with the lock beside
it, rebuilt releases 1.0 to 1.3 (their routed DEFs equal their digests)
and the grade (its routed DEF equal to run 38's), ended `SIGNOFF PASS` for
all five configurations (`capuchin_mmu` 30 passed, `_eco1`, `_eco2` and
`_eco3` 32 each, `capuchin_mmu_1ghz` 30), and every own check passed but
the grade's ungated clock leaf of review finding E1, which is listed in
`signoff/pending` (see Open; `runs/13-grade-margin.rst`). The commits
after ca70449 change documents and run records only.
The pictures above are the routed blocks of release 1.3 (spares in green)
and of the grade (run 38's layout, made by `make doc/layout_1ghz.png`).

Release 1.3 is commit e8b8d79, signed off by run 29
(`runs/11-release-1.3.rst`), release 1.2 is commit be056d0, signed off by
run 24 (`runs/10-release-1.2.rst`), release 1.1 is commit befbafa, signed
off by run 20, and release 1.0 is commit ee17f07, signed off by run 16.
A clean build still gives their routed DEFs byte for byte (`make
check-release-def`, `make check-release-1.1-def`, `make
check-release-1.2-def`, `make check-release-1.3-def`).

## Targets and results

The two right-hand columns are release 1.3, from its release run 29
(commit e8b8d79, figures equal to those that run 28 recorded in
`runs/signoff.csv`), and the 1.0 GHz grade, from release run 39 (commit
ca70449, figures equal to those that run 38 recorded), unless a cell
names another source. Testbench figures are those of each run's `bench`
check, and own-check figures those of the own checks that followed each
release run.

| Target | Limit | Release 1.3, run 29 | 1.0 GHz grade, run 39 | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns); the grade 1.000 ns; setup uncertainty 33 ps | setup slack +109.5 ps | setup slack +126.8 ps | met |
| Hold at FF | uncertainty 8 ps | +7.6 ps | +6.6 ps | met |
| AXI clock, scan shift | `aclk` at half the core clock, shift 100 MHz | timed in `func` and `shift`; shift setup +5.37 ns | timed in `func` and `shift`; shift setup +4.67 ns | met |
| Port budgets | 445, 500, 610, 1,110 ps; catch-all half the period | `sdc` and `clocks` pass; port skew 17.6 ps | `sdc` and `clocks` pass; port skew 15.7 ps | met |
| ERAT-hit latency | at most 3 cycles | 3 | 3 | met |
| ERAT miss, SLB and array hit, each bank | at most 9 cycles | 7, 7, 7, 7 | 7, 7, 7, 7 | met |
| Lookups on both ports | at least 1,990 per 1,000 cycles | 2,000 | 2,000 | met |
| Partition sweep | at most 600 cycles | 260 | 260 | met |
| Outline | 1.5:1, 52% starting utilization, die area at most 61,525 um2 | 1.499, 52.0% at the floorplan, 61,524.9 um2 | the same outline (`make grade-routed-check-floorplan`), 56.5% after routing | met |
| Pin edges and order | release 1.0's | equal (`frozen`, `make check-fix-abstract`) | equal, 764 ports, abstract's 766 pins and 30 obstructions (`make grade-pin-order`) | met |
| Signal layers | M1 to M7, a third of M7 reserved | no signal above M7, four bands open | no signal above M7, four bands open (`routing`, floorplan check) | met |
| SLVT share | at most 32% of cells | 2.0% of the logic cells (1.9% with the spares) | 24.7% of the logic cells, 24.0% with the spares (`make grade-slvt-share`) | met |
| Static IR drop | 2%, of which the block keeps 1.5% | 0.82% worst rail (estimate) | 0.90% worst rail, macros at 3.34/0.45 mW (estimate) | met |
| Power at TT | none (estimate) | 114.8 mW at 900 MHz | 127.9 mW at 1.0 GHz; leakage at SS not measured | reported |
| Cell count | about 50,000 | 50,482 synthesized from release 1.3's RTL (`synth_cells`, run 28, equal in run 29), 59,353 placed logic cells and 1,836 spare and tie cells | 50,539 synthesized, 62,148 placed logic cells (`make grade-cell-count`) with 1,836 spare and tie cells | met |
| Scan | full scan, 16 chains | 13,611 flops in 16 chains; shift simulation passes | the same chains; shift simulation passes (`make grade-scan-shift`) | met |
| Reset | known outputs from reset | four-state reset check passes | passes on the grade's netlist (`make grade-reset-check`) | met |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9%, 98.0%; 30 of 30, 20 of 20 | 98.9%, 98.0%; 30 of 30, 20 of 20 | met |
| Timing models | each interface within 5 ps of the block | within 0.96 ps (`make fix-check-views`) | within 0.89 ps, timed at 1,000 and 2,000 ps (`make grade-check-views`) | met |
| Spare coverage | each kind within 33.5 um of every logic cell | 33.34 um (`make fix-coverage`) | 32.75 um (`make grade-spare-coverage`) | met |
| Spare reach | 33.5 um within the setup margin (specification 8.12.1) | met at +109.5 ps | 108.6 ps needed at 33.5 um, met at +126.8 ps (`make grade-spare-reach`) | met |
| Ungated leaf per cluster (review E1) | within 33.5 um | 23 of 68 clusters beyond, worst 84.8 um (release 1.2's spares) | 16 of 68 beyond, worst 86.3 um (`make grade-spare-leaves`) | missed, listed |
| D3, masks, size of the change (release 1.3) | metal only, V1, M2, V2, M3, at most 12 nets | 0 cells changed, 9 nets, four masks (`make fix-diff`, `make fix-masks`) | not applicable | met |

## Status

RTL freeze is declared at commit 2e87b67, and the outline is frozen in the
flow settings and the locked limits: the die is 302.616 x 203.310 µm, the
core 298.296 x 198.990 µm. Release 1.0 keeps its RTL and flow unchanged,
and every later change is an ECO in `eco/` with its own sign-off
configuration, except the 1.0 GHz grade, a new implementation of release
1.3's RTL in the same outline.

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
database, its views and sign-off; release 1.4, the 1.0 GHz grade with its
plan and reviews (findings G1 to G21), constraints, settings, spare stage
ahead of the legal placement, layout, views, own checks and sign-off.

Open: one own check of the 1.0 GHz grade, listed in `signoff/pending`
(key `grade-checks:grade-spare-leaves`, a form that the sign-off command
leaves to the project; `make grade-checks` runs it and prints it as a
listed miss): review finding E1, 16 of the grade's 68 clusters have no
ungated clock leaf within 33.5 µm, worst 86.3 µm (run 38); clocking the
spare flip-flops from the tree put it over its insertion budget (run 35).
The grade's spare reach, open after release run 36, passes since its
repairs aim at the margin that the reach needs (run 38).

Known weaknesses are listed where they arise (`doc/release.rst`,
`doc/integration.rst`, `doc/design_review.rst`): the thin hold margins
(+7.6 ps inside release 1.3, +6.6 ps in the grade, +8.2 ps at the AXI
inputs of release 1.0), M8 and M9 straps over the macros' pin edges (kept
in the grade, specification 8.7.1), timing and power that rest on
typical-only macro views, the grade's SLVT share of 24.7% spent on
its setup margin with no proof that all of it is needed and its leakage
at SS not measured (review findings G18 and G19), a spare reach that
times one spare in series, so that a two-spare fix at the full 33.5 µm
may not fit the grade's margin (G15), views that no chip top has read, released
logic that the ECO copies where its cones are too wide to prove equal to
released nets, 23 spare clusters of releases 1.2 and 1.3 with no ungated
clock leaf within reach (review finding E1), a refill granted at or
before the edge of a configuration write that still installs an entry of
the old partition by the flush edge (harmless, since entries carry their
LPID), Liberty models of release 1.3 that move by up to 2.3 ps on
`ls1_req_ready`, and review finding G1: no spare fit weighs each path's
own slack, so the grade's spare reach is judged on its worst path alone
(which now covers it).

The block is one flat level, so no flat timing across a hierarchy is needed.

## Building and testing

The tools are the machine's installed ones; `tools/README.rst` names them,
their versions and the step each runs. The sign-off command `signoff` is a
needed tool: it judges the block and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration, in three parts side by side after the patched sources are written; by release: for 1.0, bench, coverage and mutation checks, the flow through placement with its checks and their defect cases, the walk-id defect case, the equivalence check and the early sign-off; for 1.1, bench, coverage and mutation checks; for 1.2 (1.1's RTL), its configuration; for 1.3, bench, coverage and mutation checks, its planted faults and the rules that its documents carry; for the 1.0 GHz grade, its flow through placement with the placement and floorplan checks, the equivalence of its placed netlist to release 1.3's RTL and its early sign-off; 14 steps in 10 minutes 16 seconds alone on a clean clone of commit 5f6af0c (14 minutes 55 seconds on ca70449 beside the start of a release run; 25 minutes with the parts one after the other) |
| `make layout` | every stage of release 1.0 from synthesis to the routed GDS, about 3 minutes on 8 threads |
| `make views` | the hand-off views of release 1.0 under `build/views/` |
| `make eco-layout`, `make eco-views` | release 1.1: the patched sources, their synthesis, the ECO stage on release 1.0's routed database, its GDS, and its views under `build/eco1/views/` |
| `make spare-layout`, `make spare-views` | release 1.2: the spare stage on release 1.1's routed database, its GDS, picture and spare coverage, and its views under `build/eco2/views/` |
| `make fix-synth`, `make fix-layout`, `make fix-views` | release 1.3: synthesis of the patched RTL, the metal fix stage on release 1.2's routed database, its GDS, pictures and difference to release 1.2, and its views under `build/eco3/views/` |
| `make grade-layout`, `make grade-views` | the 1.0 GHz grade: release 1.3's RTL synthesized at 1,000 ps and laid out by the block's stages in `build/1ghz`, with the spare stage ahead of the legal placement, and its views (GDS, LEF, Liberty for SS, TT and FF in both modes, netlist, SPEF, SDC, pin order) under `build/1ghz/views/`; `make grade-synth`, `grade-place`, `grade-cts`, `grade-route` stop earlier |
| `make grade-checks`, `make grade-ci` | the grade's own checks (scan shift, reset check, placement and floorplan rules on its routed DEF, SLVT share, cell count, pin order and abstract against release 1.0's, views and timing models, spare coverage, reach and ungated leaf; the last is a listed miss), and its CI steps |
| `make check-views`, `make check-views-defects` | the checks of the views (abstract, pins in every view, trial top, models against the block) and their defect cases |
| `make eco-checks`, `make spare-checks`, `make fix-checks` | the own checks of releases 1.1, 1.2 and 1.3: scan shift, reset check, placement and floorplan rules, abstract against release 1.0's, views; for 1.2 also the digest of release 1.1's DEF, the reach, the spare coverage and the sizing cases; for 1.3 the digest of release 1.2's DEF, the cell and net difference, the masks by GDS layer, the rules in the documents, the view changes, the coverage of the remaining spares and the reach |
| `make check-release-def`, `make check-release-1.1-def`, `make check-release-1.2-def`, `make check-release-1.3-def` | the routed DEFs of releases 1.0, 1.1, 1.2 and 1.3 against the digests of runs 16, 20 and 24 and of a rebuild after the grade's first commits (release 1.3's run 29 committed none) |
| `make signoff` | a clean rebuild of all five releases, their five sign-offs and every own check, about 125 minutes (run 39; 114 in run 36) |
| `make model` | the protocol models and the refill rules that must fail, about 12 minutes (needs the Debian package `rumur`) |
| `make scan-shift`, `make reset-check` | the scan shift and the four-state reset simulations |
| `make scan-enable-timing` | setup and hold from `scan_en` in the `shift` mode at SS and FF |
| `make stage-timing` | the worst setup path of each pipeline stage of the routed block at the slow corner, for the specification's timing budgets |

`build/` holds every result and is rebuilt from the committed files.
