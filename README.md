# Capuchin-MMU

Capuchin-MMU is the data-side address translation unit of one core of a
16-core server processor: two lookup ports from the load-store unit, a
fully associative ERAT in flip-flops, a 32-entry SLB, and a 4,096-entry,
4-way translation array in four banks of SRAM macros, with a table-walker
port, a maintenance port for slbmte, slbie and tlbie, and AXI4-Lite
registers. It is one flat ASAP7 block, `capuchin_mmu`, clocked at 900 MHz,
with about 50,000 standard cells and 20 SRAM macros. The Capuchin-MMU
specification, interface and integration notes in `doc/` describe it.

![Routed block of the low-power revision of the 1.0 GHz grade, in release 1.0's outline and pin order](doc/layout_1ghz_lp.png)

**Release 1.6** (the release note, Capuchin-MMU releases, section 10)
mends an assertion of the maintenance unit that stopped simulation at a
legal one-cycle core reset. It changes no gate, so it carries the
released layouts of release 1.3 (900 MHz, section 7), of the 1.0 GHz
grade `capuchin_mmu_1ghz` (release 1.4, section 8) and of its low-power
revision `capuchin_mmu_1ghz_lp` (release 1.5, section 9), pictured
above from run 45, each signed off again against the mended RTL in runs
49 to 51 with the same figures. After the release its testbench gained a
test of the AXI address decode (release note, section 10.5), and runs 55
to 57 signed the three layouts off again with it.

## Targets and results

Release 1.6's sign-off runs 49, 50 and 51 give every figure below
again, on the mended RTL. Figures come from release runs 29 and 39, equal
to those that runs 28 and 38 recorded in `runs/signoff.csv`, and for the
revision from sign-off run
45, which recorded them and whose figures release run 48 (commit bfeebeb)
gave again, unless a cell names another source. Testbench figures are
those of each run's `bench` check.

| Target | Limit | Release 1.3 (run 29) | 1.0 GHz grade, release 1.4 (run 39) | Low-power revision, release 1.5 (run 45) | Status |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 °C | 900 MHz (1.111 ns), grade and revision 1.000 ns, setup uncertainty 33 ps | setup slack +109.5 ps | +126.8 ps | +102.6 ps | met |
| Hold at FF | uncertainty 8 ps | +7.6 ps | +6.6 ps | +7.4 ps | met |
| AXI clock, scan shift | `aclk` at half the core clock, shift 100 MHz | timed in `func` and `shift`, shift setup +5.37 ns | shift setup +4.67 ns | shift setup +5.02 ns | met |
| Port budgets | 445, 500, 610, 1,110 ps, catch-all half the period | `sdc` and `clocks` pass, port skew 17.6 ps | port skew 15.7 ps | port skew 16.7 ps | met |
| ERAT-hit latency | at most 3 cycles | 3 | 3 | 3 | met |
| ERAT miss, SLB and array hit, each bank | at most 9 cycles | 7, 7, 7, 7 | 7, 7, 7, 7 | 7, 7, 7, 7 | met |
| Lookups on both ports | at least 1,990 per 1,000 cycles | 2,000 | 2,000 | 2,000 | met |
| Partition sweep | at most 600 cycles | 260 | 260 | 260 | met |
| Outline | 1.5:1, 52% starting utilization, die at most 61,525 µm² | 1.499, 52.0% at the floorplan, 61,524.9 µm² | same outline, 56.5% after routing | same outline, 56.0% after routing | met |
| Pin edges and order | release 1.0's | equal (`frozen`, `make check-fix-abstract`) | equal, 764 ports, abstract's 766 pins and 30 obstructions (`make grade-pin-order`) | equal, 766 pins and 30 obstructions, with the RVT implant layers aside (`make lp-checks`) | met |
| Signal layers | M1 to M7, a third of M7 reserved | no signal above M7, four bands open | the same | the same | met |
| SLVT share | at most 32% of cells, the revision 10% | 2.0% of the logic cells | 24.7% | 4.7% (RVT 49.7%) | met |
| Logic power at TT (power less the macros') | the revision at least 10% below the grade's 5.550 mW | 4.545 mW at 900 MHz (run 41) | 5.550 mW | 4.767 mW, 14.1% lower (`goals`) | met |
| Standard-cell leakage at SS, 100 °C | the revision at least 40% below the grade's | 1,108.1 µW (run 41) | 2,235.9 µW (run 41) | 903.7 µW, 59.6% lower (`make lp-leakage`) | met |
| Power at TT | none (estimate) | 114.8 mW at 900 MHz | 127.9 mW at 1.0 GHz | 127.1 mW | reported |
| Static IR drop | 2%, of which the block keeps 1.5% | 0.82% worst rail (estimate) | 0.90% (estimate) | 0.90% (estimate) | met |
| Cell count | about 50,000 | 50,482 synthesized, 59,353 placed logic cells | 50,539 synthesized, 62,148 placed logic cells | 50,539 synthesized, 59,864 placed logic cells | met |
| Scan | full scan, 16 chains | 13,611 flip-flops in 16 chains, shift simulation passes | the same | the same | met |
| Reset | known outputs from reset | four-state reset check passes | passes | passes | met |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | met |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 98.9% and 98.0%, 30 of 30 and 20 of 20 | the same | 98.9% and 98.0%, 100% and 100% | met |
| Timing models | each interface within 5 ps of the block | within 0.96 ps | within 0.89 ps | within 0.75 ps, timed at 1,000 and 2,000 ps (`make lp-checks`) | met |
| Spare coverage | each kind within 33.5 µm of every logic cell | 33.34 µm | 32.75 µm | 33.13 µm (`make lp-checks`) | met |
| Spare reach | release 1.3 and the grade: 33.5 µm within the setup margin (specification 8.12.1); the revision: each cell's slack covers a fix at its own distance (8.12.5) | met at +109.5 ps | 108.6 ps needed, met at +126.8 ps | one spare: all 57,573 timed logic cells, least margin 13.4 ps; two spares in series: all but one (`input7003`, 2.0 ps short) | met |
| Ungated leaf per cluster (review E1) | within 33.5 µm; the revision no worse than the grade | 23 of 68 clusters beyond, worst 84.8 µm | 16 of 68 beyond, worst 86.3 µm | 17 of 68 beyond, worst 87.4 µm | missed, listed |
| D3, masks, size of the change (release 1.3) | metal only, V1, M2, V2, M3, at most 12 nets | 0 cells changed, 9 nets, four masks | not applicable | not applicable | met |

## Open

Release run 48, `make signoff SIGNOFF_FLAGS=--release` on a clean clone
of commit bfeebeb, ended `SIGNOFF PASS` for all six configurations of
releases 1.0 to 1.5, and every own check on its build passed but the
listed misses. Release 1.6's three configurations ended `SIGNOFF PASS` in
runs 49 to 51 in the working folder, and again with `--release` in run
52 on a clean clone of commit 30566f9 (32, 31 and 31 checks, figures
within the record), where its own checks (`make mend-checks`) and the
digests of releases 1.0 to 1.5 passed. With the test of the AXI address
decode in release 1.6's testbench, runs 55 to 57 signed its three
configurations off again with `--release` in the working folder on
commit 9cfc653 (`SIGNOFF PASS`, 32, 31 and 31 checks, figures within
the record), and `make mend-checks` passed. `make signoff` with all nine
configurations has not been run as a whole. Two
own checks of the revision and one of the grade miss and stand in
`signoff/pending`:

- Review finding E1: clusters with no ungated clock leaf within 33.5 µm, 16 of 68 in the grade (worst 86.3 µm, run 38) and 17 of 68 in the revision (worst 87.4 µm, run 45), so the revision's figure is one cluster and 1.1 µm worse than the grade's. The RVT library in the revision's database moves its placement from the grade's (run 45), and with the grade's placement E1 equals the grade's but the logic power, 5.044 mW, misses its goal of 4.995 mW (run 46).
- Clocking the spare flip-flops from the tree put the grade's tree over its insertion budget (run 35).

Known weaknesses (the release note, sections 4 to 10, and the design review):

- Release 1.6's sign-off compares each routed netlist with the release's, but not its placement and wires, because the command takes a byte-equal start DEF for the final layout itself and cannot read the router's database; `make mend-same-layout` holds the DEFs equal byte for byte instead. Releases 1.0 to 1.5 keep the old assertion in their RTL.
- The testbenches of releases 1.0 to 1.5 are locked and test the unmapped offsets 0x010 to 0x02C and eight drawn at random, so a read or write decode without address bit 11 passes them (run 53, on release 1.6's bench without the new test); only release 1.6's bench has the test of every address bit (run 54).

- Thin hold margins (+7.6 ps in release 1.3, +6.6 ps in the grade, +7.4 ps in the revision), and timing and power that rest on typical-only macro views, so they are estimates.
- M8 and M9 straps over the macros' pin edges, kept in the grade and the revision, and views that no chip top has read.
- The revision's spare reach keeps one fix of up to two spares in series at each cell's nearest spares; a fix of three spares in series, one that needs more spares of a kind than the nearest cluster holds, or one that adds a new path is not covered, and one port path (`input7003`) keeps the slack of one spare only (specification 8.12.5, review findings G22 to G24).
- Leakage is measured at SS only, from state averages, and the flow's timer is shown to read below sign-off on the worst paths only.
- The revision's bank read keeps 97.5 ps on typical-only macro views in the flow's timer, against 185.2 ps in the grade, so it holds for an SS access of up to about 1.5 times the typical one (G27).
- Released logic that release 1.1's change copies where its cones are too wide to prove equal.
- A refill granted at or before a configuration write that still installs an entry of the old partition, harmless because entries carry their LPID, and Liberty models of release 1.3 that move by up to 2.3 ps on `ls1_req_ready`.

## Building and testing

The tools are the machine's installed ones, named in `tools/README.rst`
with their versions and the step each runs. The sign-off command `signoff`
is a needed tool, which judges the block and is not in this repository.

| Command | What it does |
|---|---|
| `make ci` | the CI test in five parts side by side: bench, coverage and mutants of releases 1.0 and 1.1 with release 1.2's configuration, those of release 1.3 with its planted faults, release 1.6's with its planted faults (those of its change and the two of the AXI address decode), and the flow through placement of release 1.0 and of the low-power revision with their checks, defect cases, equivalence and early sign-off; the revision's stages up to placement are the grade's, so its steps stand for the grade's too (`make lp-ci`; `make grade-ci` runs the grade's own), 15 steps in 17 minutes 27 seconds on a clean clone of commit 70de27e, with nothing else running |
| `make layout`, `make views` | release 1.0 from synthesis to the routed GDS (about 3 minutes on 8 threads), and its hand-off views under `build/views/` |
| `make eco-layout`, `make eco-views`, `make spare-layout`, `make spare-views`, `make fix-layout`, `make fix-views` | releases 1.1, 1.2 and 1.3, each an ECO stage on the previous release's routed database, with its GDS, and their views under `build/eco1/views/`, `build/eco2/views/` and `build/eco3/views/` (`make fix-synth` synthesizes release 1.3's patched RTL) |
| `make grade-layout`, `make grade-views` | the 1.0 GHz grade laid out in `build/1ghz` and its views under `build/1ghz/views/` (`grade-synth`, `grade-place`, `grade-cts` and `grade-route` stop earlier) |
| `make lp-layout`, `make lp-views` | the low-power revision laid out in `build/1ghz_lp`, with its threshold recovery ahead of the final database, and its views under `build/1ghz_lp/views/` |
| `make mend-sources`, `make mend-synth`, `make mend-layout` | release 1.6: the patched sources under `build/eco4/`, the mended RTL synthesized with the settings of release 1.3, the grade and the revision, and the released databases written again (the views are the releases' own) |
| `make eco-checks`, `make spare-checks`, `make fix-checks`, `make grade-checks`, `make lp-checks`, `make mend-checks` | the own checks of releases 1.1, 1.2, 1.3, the grade, the revision and release 1.6, whose listed misses print as such |
| `make lp-leakage`, `make lp-cell-reach`, `make power-split`, `make power-estimate` | the revision's leakage at SS against the grade's, its spare reach on each path, the power of a sign-off run by group, unit and clock gate, and the logic power of a trial layout |
| `make check-views`, `make check-views-defects` | the checks of the views and their defect cases |
| `make check-release-def`, `make check-release-1.1-def` to `make check-release-1.5-def` | the routed DEFs of releases 1.0 to 1.5 against their committed digests |
| `make signoff` | a clean rebuild of every release, the nine sign-offs and every own check; the six of releases 1.0 to 1.5 took about 150 minutes in run 48, and release 1.6's three took 65 minutes in runs 49 to 51 |
| `make model` | the protocol models and the refill rules that must fail, about 12 minutes (needs the Debian package `rumur`) |
| `make scan-shift`, `make reset-check`, `make scan-enable-timing` | the scan shift and four-state reset simulations, and setup and hold from `scan_en` in the `shift` mode at SS and FF |
| `make stage-timing` | the worst setup path of each pipeline stage at SS, for the specification's timing budgets |

`build/` holds every result and is rebuilt from the committed files. The
revision's figures above come from commit bfeebeb (runs 45 and 48), the
grade's from commit ca70449 and release 1.3's from commit e8b8d79, and
release 1.6's runs 49 to 51 from commit 2e30d5b, run 52 from commit
30566f9 and runs 55 to 57 from commit 9cfc653, whose testbench has the
test of the AXI address decode, gave them again. The commits after
9cfc653 change documents, run records and the parts of `make ci` only.
