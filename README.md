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

**Release 1.0 is commit ee17f07** (`doc/release.rst`). Sign-off run 16,
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit,
ended `SIGNOFF PASS capuchin_mmu: 30 passed` with the release bars, and
every own check that follows it passed. Its figures and routed layout
equal those of run 14, which recorded them (`runs/08-release.rst`). The
picture above is the routed block of that run.

## Targets and results

Every figure comes from sign-off run 16 of release 1.0, commit ee17f07,
whose figures equal those that run 14 recorded from commit e2f2023
(`runs/08-release.rst`, `runs/signoff.csv`), unless a row names another
source. The testbench figures are those of the same run's `bench` check.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz, setup uncertainty 33 ps | setup slack +123.8 ps | met |
| Hold at FF | uncertainty 8 ps | hold slack +8.2 ps | met |
| AXI clock, scan shift | 450 MHz, 100 MHz | timed in `func` and `shift`; shift setup +5.51 ns | met |
| Port budgets | 445, 500, 610, 1,110 ps | `sdc` and `clocks` checks pass; port skew 17.6 ps | met |
| ERAT-hit latency | at most 3 cycles | 3 | met |
| ERAT miss, SLB and array hit, each bank | at most 9 cycles | 7, 7, 7, 7 | met |
| Lookups on both ports | at least 1,990 per 1,000 cycles | 2,000 | met |
| Partition sweep | at most 600 cycles | 260 | met |
| Outline | 1.5:1, 52% starting utilization, die area at most 61,525 µm² | 1.499, 52.0% at the floorplan, 61,524.9 µm² (`make check-floorplan`, `goals`) | met |
| Pin edges | load-store, maintenance west; walker east; AXI, scan south | designed order, every fourth track (`make check-floorplan`) | met |
| Signal layers | M1 to M7, a third of M7 reserved | no signal above M7; four bands open; a trial top lays a bus on all 1,578 band tracks (`routing` check, `make check-views`) | met |
| SLVT share | at most 32% of cells | 2.0% of the placed cells | met |
| Static IR drop | at most 2% per rail | 0.68% VDD, 0.82% VSS (estimate, typical-only macro views) | met |
| Cell count | about 50,000 | 50,312 synthesized, `ERAT_ENTRIES` = 28 | met |
| Scan | full scan, 16 chains | 13,606 flops in 16 chains; shift simulation passes on the routed netlist | met |
| DRC, LVS | no error beyond a stock block's | 0, pass | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.8%, 97.9%; 30 of 30, 20 of 20 | met |
| Timing models | each interface within 5 ps of the block | every port within 0.88 ps, both modes, three corners (`make check-views`) | met |

## Status

RTL freeze is declared at commit 2e87b67, and the outline is frozen in the
flow settings and the locked limits: the die is 302.616 x 203.310 µm, the
core 298.296 x 198.990 µm, with 50,312 synthesized cells and 59,307 placed
cells of all kinds in runs 14 to 16. From here an RTL change needs a reason from a
report, a review or a failing test.

Done: the specification, interface, review table and integration notes;
two Murphi models of the maintenance and refill ordering (`make model`);
the full RTL; the self-checking testbench with its reference model (12
runs); coverage and mutation checks; the flow from synthesis through a
designed floorplan and pin order, scan chains grouped by clock gate, the
clock trees with their budget, routing, ECO and GDS; the hand-off views
(`make views`: abstract with the M7 bands open, timing models of both
modes at three corners, netlist, SPEF, SDC) and their checks (`make
check-views`: abstract, pins in every view, a routed trial top and the
models against the block).

Open: nothing is pending for sign-off (`signoff/pending` does not exist),
and every own check passes. Known weaknesses are listed where they arise
(`doc/release.rst`, `doc/integration.rst`, `doc/design_review.rst`): the
thin input hold margin at the ports, M8 and M9 straps over the macros'
pin edges, timing and power that rest on typical-only macro views, and
views that no chip top has read.

The block is one flat level, so no flat timing across a hierarchy is needed.

## Building and testing

The tools are the machine's installed ones; `tools/README.rst` names them,
their versions and the step each runs. The sign-off command `signoff` is a
needed tool: it judges the block and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: bench, coverage and mutation checks, the flow through placement with its checks and their defect cases, the walk-id defect case, the equivalence check and the early sign-off, about 13 minutes |
| `make layout` | every stage from synthesis to the routed GDS, about 3 minutes on 8 threads |
| `make views` | the hand-off views under `build/views/` |
| `make check-views`, `make check-views-defects` | the checks of the views (abstract, pins in every view, trial top, models against the block) and their defect cases |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and every own check, about 30 minutes |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make scan-shift`, `make reset-check` | the scan shift and the four-state reset simulations |
| `make stage-timing` | the worst setup path of each pipeline stage of the routed block at the slow corner, for the specification's timing budgets |

`build/` holds every result and is rebuilt from the committed files.
