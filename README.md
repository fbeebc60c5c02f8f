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

![Routed block](doc/layout.png)

**Release 1.1 is commit befbafa** (`doc/release.rst`, section 5). It
changes the error injection of release 1.0 by an engineering change order
on release 1.0's routed database: ARM now clears only once the injected
refill has been written, so a dropped refill no longer loses the
injection. The change is an RTL patch and a testbench patch in
`eco/eco1/`, the ECO stage is `flow/functional_eco.tcl`, and its sign-off
configuration is `signoff/capuchin_mmu_eco1.toml`. Release run 20,
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit,
rebuilt release 1.0 and ended `SIGNOFF PASS capuchin_mmu: 30 passed`,
applied the change and ended `SIGNOFF PASS capuchin_mmu_eco1: 32 passed`,
and every own check of both releases that follows passed
(`runs/09-release-1.1.rst`). Later commits change only documents and run
records. The picture above is the routed block of release 1.1.

Release 1.0 is commit ee17f07, signed off by run 16 (`runs/08-release.rst`).
A clean build still gives its routed DEF byte for byte
(`make check-release-def`).

## Targets and results

Every figure comes from release run 20 of release 1.1, commit befbafa,
whose figures equal those that run 19 recorded (`runs/signoff.csv`),
unless a row names another source. The testbench figures are those of the
same run's `bench` check.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz, setup uncertainty 33 ps | setup slack +111.5 ps (+123.8 ps in release 1.0) | met |
| Hold at FF | uncertainty 8 ps | hold slack +7.6 ps (+8.2 ps in release 1.0) | met |
| AXI clock, scan shift | 450 MHz, 100 MHz | timed in `func` and `shift`; shift setup +5.37 ns, `scan_en` timed (`make scan-enable-timing`: hold +73.4 ps) | met |
| Port budgets | 445, 500, 610, 1,110 ps | `sdc` and `clocks` checks pass; port skew 17.6 ps | met |
| ERAT-hit latency | at most 3 cycles | 3 | met |
| ERAT miss, SLB and array hit, each bank | at most 9 cycles | 7, 7, 7, 7 | met |
| Lookups on both ports | at least 1,990 per 1,000 cycles | 2,000 | met |
| Partition sweep | at most 600 cycles | 260 | met |
| Outline | 1.5:1, 52% starting utilization, die area at most 61,525 µm² | 1.499, 52.0% at the floorplan, 61,524.9 µm², unchanged by the ECO (`frozen`, `goals`) | met |
| Pin edges | load-store, maintenance west; walker east; AXI, scan south | release 1.0's pins and pin order (`frozen`, `make check-eco-abstract`) | met |
| Signal layers | M1 to M7, a third of M7 reserved | no signal above M7; four bands open; a trial top lays a bus on all 1,578 band tracks (`routing` check, `make eco-check-views`) | met |
| SLVT share | at most 32% of cells | 2.0% of the placed cells | met |
| Static IR drop | at most 2% per rail | 0.82% worst rail (estimate, typical-only macro views) | met |
| Cell count | about 50,000 | 49,930 synthesized from the patched RTL, 59,353 placed | met |
| Scan | full scan, 16 chains | 13,611 flops in 16 chains; shift simulation passes on the ECO netlist | met |
| DRC, LVS | no error beyond a stock block's | 0, pass | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9%, 98.0%; 30 of 30, 20 of 20; 8 of 8 planted faults of the change | met |
| Timing models | each interface within 5 ps of the block | every port within 0.96 ps, both modes, three corners (`make eco-check-views`) | met |
| ECO size | goals set from the synthesized cones (173 cells, 289 nets) | 87 of at most 346 cells added, 605 of at most 1,156 nets rerouted, 41 removed, none moved or resized | met |
| Frozen release | ports, pins, pin order, outline, placement and clock tree of release 1.0 | unchanged but for the 5 added registers and the 41 swept cells listed in the configuration (`frozen`) | met |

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
`shift` mode for both releases.

Open: nothing is pending for sign-off (`signoff/pending` does not exist),
and every own check passes. Known weaknesses are listed where they arise
(`doc/release.rst`, `doc/integration.rst`, `doc/design_review.rst`): the
thin hold margins (+7.6 ps inside the block, +8.2 ps at the AXI inputs),
M8 and M9 straps over the macros' pin edges, timing and power that rest
on typical-only macro views, views that no chip top has read, released
logic that the ECO copies where its cones are too wide to prove equal to
released nets, and a refill that a configuration write marks stale at the
edge of its grant and that is still installed (review finding D3, present
in release 1.0).

The block is one flat level, so no flat timing across a hierarchy is needed.

## Building and testing

The tools are the machine's installed ones; `tools/README.rst` names them,
their versions and the step each runs. The sign-off command `signoff` is a
needed tool: it judges the block and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: bench, coverage and mutation checks of both releases, the flow through placement with its checks and their defect cases, the walk-id defect case, the equivalence check and the early sign-off, about 12 minutes |
| `make layout` | every stage of release 1.0 from synthesis to the routed GDS, about 3 minutes on 8 threads |
| `make views` | the hand-off views of release 1.0 under `build/views/` |
| `make eco-layout`, `make eco-views` | release 1.1: the patched sources, their synthesis, the ECO stage on release 1.0's routed database, its GDS, and its views under `build/eco1/views/` |
| `make check-views`, `make check-views-defects` | the checks of the views (abstract, pins in every view, trial top, models against the block) and their defect cases |
| `make eco-checks` | the own checks of release 1.1: scan shift, reset check, placement and floorplan rules, abstract against release 1.0's, views |
| `make check-release-def` | release 1.0's routed DEF against the digest of run 16 |
| `make signoff` | a clean rebuild of both releases, both sign-offs and every own check, about 45 minutes |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make scan-shift`, `make reset-check` | the scan shift and the four-state reset simulations |
| `make scan-enable-timing` | setup and hold from `scan_en` in the `shift` mode at SS and FF |
| `make stage-timing` | the worst setup path of each pipeline stage of the routed block at the slow corner, for the specification's timing budgets |

`build/` holds every result and is rebuilt from the committed files.
