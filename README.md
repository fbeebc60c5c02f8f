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

The block is **signed off**: `make signoff` on a clean clone of commit
2e87b67 ended `SIGNOFF PASS capuchin_mmu: 28 passed` (run 10 in `runs/`),
and the project's own checks that follow it passed.

## Targets and results

Every figure comes from commit 2e87b67 through sign-off run 10
(`runs/06-signoff-repeat.rst`, `runs/signoff.csv`) unless a row names another
source; the testbench figures are those of the same run's `bench` check.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz, setup uncertainty 33 ps | setup slack +94.2 ps | met |
| Hold at FF | uncertainty 8 ps | hold slack +5.8 ps | met |
| AXI clock, scan shift | 450 MHz, 100 MHz | timed in `func` and `shift`; shift setup +5.51 ns | met |
| Port budgets | 445, 500, 610, 1,110 ps | `sdc` and `clocks` checks pass; port skew 22 ps | met |
| ERAT-hit latency | at most 3 cycles | 3 | met |
| ERAT miss, SLB and array hit, each bank | at most 9 cycles | 7, 7, 7, 7 | met |
| Lookups on both ports | at least 1,990 per 1,000 cycles | 2,000 | met |
| Partition sweep | at most 600 cycles | 260 | met |
| Outline | 1.5:1, 52% starting utilization | 1.499, 52.0% at the floorplan (`make check-floorplan`) | met |
| Pin edges | load-store, maintenance west; walker east; AXI, scan south | check-floorplan passes | met |
| Signal layers | M1 to M7, a third of M7 reserved | no signal above M7; four bands open (`routing` check, `make check-views`) | met |
| SLVT share | at most 32% of cells | 2.3% of the placed cells | met |
| Static IR drop | at most 2% per rail | 0.66% VDD, 0.80% VSS | met |
| Cell count | about 50,000 | 50,312 synthesized, `ERAT_ENTRIES` = 28 | met |
| Scan | full scan, 16 chains | 13,606 flops in 16 chains; shift simulation passes on the routed netlist | met |
| DRC, LVS | no error beyond a stock block's | 0, pass | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.8%, 97.9%; 30 of 30, 20 of 20 | met |

## Status

RTL freeze is declared at commit 2e87b67: the die is 302.616 x 203.310 µm,
the core 298.296 x 198.990 µm, with 50,312 synthesized cells and 68,798
placed cells of all kinds. From here an RTL change needs a reason from a
report, a review or a failing test.

Done: the specification, interface, review table and integration notes;
two Murphi models of the maintenance and refill ordering (`make model`);
the full RTL; the self-checking testbench with its reference model (11
runs, about 13 s in the sign-off simulator); coverage and mutation checks;
the flow from synthesis through placement, clock trees, routing, ECO and
GDS; the hand-off views (`make views`: abstract with the M7 bands open,
timing models of both modes at three corners, netlist, SPEF, SDC) and the pin order
(`doc/pin_order.txt`).

Open: nothing is pending for sign-off (`signoff/pending` does not exist).
Known weaknesses are listed where they arise: the hold margin of +5.8 ps
at the input ports, the bus bits that the pin placer interleaves in the pin
order, and the abstract that no top has yet routed to
(`doc/integration.rst`).

The block is one flat level, so no flat timing across a hierarchy is needed.

## Building and testing

The tools are the machine's installed ones; `tools/README.rst` names them,
their versions and the step each runs. The sign-off command `signoff` is a
needed tool: it judges the block and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: bench, coverage and mutation checks, the flow through placement with its checks, the equivalence check and the early sign-off |
| `make layout` | every stage from synthesis to the routed GDS, about 5 minutes |
| `make views` | the hand-off views under `build/views/` |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make scan-shift`, `make reset-check` | the scan shift and the four-state reset simulations |
| `make stage-timing` | the worst setup path of each pipeline stage of the routed block at the slow corner, for the specification's timing budgets |

`build/` holds every result and is rebuilt from the committed files.
