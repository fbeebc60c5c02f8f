.. ------------------------------------------------------------------
.. design_review.rst  Design review findings and their cover
.. ------------------------------------------------------------------

==========================
Capuchin-MMU design review
==========================

1 Review
========

Before design work, the architecture was given with the requirements, and
nothing else, to three reviewers who had no part in it. Each worked concrete
cases through the design for one kind of failure: ordinary operation, limits
with errors and mode changes, and budgets. Findings R1 to R9 came from that
review. A second review of the corrected architecture added S1 and S2. N1
and N2 were noted as open points rather than faults. M1 to M4 came from the
protocol models and T1 from the testbench. L1 to L4 came from the layout
runs that followed sign-off run 10 and from the trial top of the abstract,
and V1 from the check of the timing models against the routed block. D1 is a
fault of release 1.0 that release 1.1 fixes, and D2 to D4 came from a
review of release 1.1's change, which worked its cases through the patched
RTL edge by edge. E1 to E4 came from a review of release 1.2's spare cell
plan, which timed the reach again and worked the tie-off, the clocking of
a spare register and the fix of D3 through the routed database. F1 to F11
came from a review of release 1.3's plan of the metal fix of D3, given
with the requirements and the specification alone, which worked the
logic, the connections, the masks and the timing of the change. G1 to
G14 came from a review of the plan of the 1.0 GHz grade (specification,
section 8.7.1), given with the requirements and the specification alone,
which checked it against the budgets and the corners, and G15 to G21
from a review of that plan's revision after release run 36 (the setup
margin for the spare reach), given with the requirements, the
specification, the grade's settings and its run records. G22 to G33 came
from a review of the plan of the grade's low-power revision
(specification, sections 8.7.2 and 8.12.5), given with the requirements
and the specification alone, which checked it against the budgets and
the corners. The fixes
below are part of the Capuchin-MMU specification, and the numbers in
parentheses are its sections, or sections of the Capuchin-MMU interface or
integration notes where marked.

2 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. Tests are runs of the testbench (``+test=NAME``), and the protocol
models run with ``make model``. A status stays open until its covering test
or run has passed.

The statuses are those of sign-off run 14, a clean rebuild of commit
e2f2023 through ``make signoff``, whose sign-off command ended with
SIGNOFF PASS. In that run all 12 runs of the testbench passed on the RTL
and on the synthesized and routed netlists, ``walk_ids`` included, global
routing after placement ended without overflow, hold was met at the fast
corner, macro inputs included, and the static IR drop was 0.68% on VDD and
0.82% on VSS. Of the project's own checks that followed, the placement,
floorplan, scan shift and reset checks passed, and ``make check-views``
failed on the model comparison of V1 alone. Release run 16 of commit
ee17f07, with the fix of V1, rebuilt the same layout with the same figures
and passed every own check.

+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by              | Status in run 14         |
+=====+======================================+==========+======================================+=========================+==========================+
| R1  | A miss is in flight when slbie       | High     | Each invalidation and configuration  | ``+test=races``,        | passed; models not in    |
|     | removes its segment. It fills the    |          | write marks the requests in flight   | ``+test=maintenance``,  | run 14¹                  |
|     | ERAT after the slot is cleared, and  |          | that it touches as stale. A stale    | ``make model``          |                          |
|     | later lookups hit the removed        |          | request installs nothing and         |                         |                          |
|     | translation instead of faulting.     |          | restarts after the operation, and    |                         |                          |
|     | tlbie_va against an array hit or     |          | the acknowledge comes no earlier     |                         |                          |
|     | refill, slbmte against a walk, and a |          | than two edges after the last ERAT   |                         |                          |
|     | partition ID write against a hit     |          | invalidation (7.2, 7.4).             |                         |                          |
|     | fail the same way.                   |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R2  | A hit accepted one cycle behind a    | High     | The request behind a miss stays in   | ``+test=races``,        | passed                   |
|     | miss is answered before it. Holding  |          | the port's input register and is     | ``+test=workload``      |                          |
|     | the hit's result instead deadlocks   |          | searched again after the miss is     |                         |                          |
|     | when a tlbie removes its entry.      |          | answered (3.3).                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R3  | After ``rst_n`` alone a new walk     | High     | One busy bit per walk id, cleared by | ``+test=resets``,       | passed; an id freed by a |
|     | reuses the id of a walk still        |          | its response or by the power-on      | ``+test=walk_ids``, the | dropped response is      |
|     | outstanding, and the old response    |          | reset only. Ids are {toggle, port},  | bench's walk-id reuse   | taken again 2 cycles     |
|     | answers the new miss with the wrong  |          | and a response that no miss waits    | check                   | after it at the earliest |
|     | page.                                |          | for is dropped (2.3, 4.7).           |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R4  | A maintenance operation in progress  | High     | The pending operation and its source | ``+test=resets``        | passed                   |
|     | when ``rst_n`` alone is asserted is  |          | survive ``rst_n`` alone and are      |                         |                          |
|     | not acknowledged, and the fabric's   |          | acknowledged at the first edge after |                         |                          |
|     | tlbie hangs.                         |          | the reset ends (2.2).                |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R5  | Both ports miss on one page. Both    | Medium   | The ERAT drops a fill that matches a | ``+test=races`` with    | passed                   |
|     | fill the ERAT and both refills       |          | valid entry or the other port's fill | the one-hot assertions  |                          |
|     | install, so one key matches two ERAT |          | in the same cycle. A refill probes   | on ERAT and way matches |                          |
|     | entries and one probe two ways.      |          | its set again and installs only when |                         |                          |
|     |                                      |          | no way matches, and a bank grants    |                         |                          |
|     |                                      |          | nothing for two cycles after a       |                         |                          |
|     |                                      |          | refill (3.3, 7.2).                   |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R6  | A parity bit over the LRU row cannot | Medium   | The LRU state has no parity. Each    | ``+test=replacement``   | passed                   |
|     | be kept by masked writes, because    |          | set has 3 bits, and the 22 unused    |                         |                          |
|     | the new parity depends on bits that  |          | bits of a row are masked (6.2).      |                         |                          |
|     | are not read, so ordinary hits raise |          |                                      |                         |                          |
|     | false errors.                        |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R7  | A walker entry with bad parity is    | Medium   | Walker entries are checked on        | ``+test=parity``,       | passed                   |
|     | installed and returned unchecked.    |          | arrival. A bad one is answered with  | ``+test=axi``           |                          |
|     | Checking only on array reads would   |          | fault 5, logged and not installed.   |                         |                          |
|     | walk the same bad entry again        |          | INJECT corrupts one parity group of  |                         |                          |
|     | without end.                         |          | the next refill to exercise the      |                         |                          |
|     |                                      |          | array check (7.2, interface 5.4).    |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R8  | The bank logic (about 760 µm²) does  | Medium   | Each bank's logic takes its stretch  | floorplan and placement | overflow passed (0 after |
|     | not fit where the channel meets the  |          | of the street and the ends of its    | runs in ``runs/``       | placement); density not  |
|     | street (20 x 30.3 = 606 µm²), and    |          | channel at no more than 60% density. | (density map, global    | measured²                |
|     | the walker interface at the east end |          | The walker interface moves to the    | route overflow)         |                          |
|     | of the street overfills the stretch  |          | central column (8.2).                |                         |                          |
|     | of bank 3.                           |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| R9  | With the sweep as one crossbar       | Medium   | The sweep's set counter goes to all  | ``+test=maintenance``   | passed, 260 cycles       |
|     | requester it reads one bank per      |          | four bank arbiters, which grant it   | (``lpid_sweep_cycles``) | against 600              |
|     | cycle, so a partition sweep takes    |          | first, so a sweep takes about 262    |                         |                          |
|     | about 1,030 cycles against 600.      |          | cycles (7.1).                        |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| S1  | A lookup that misses the ERAT during | High     | A request that misses the ERAT while | ``+test=races``, ``make | passed; models not in    |
|     | an slbie reads the SLB before the    |          | an operation is in progress does not | model``                 | run 14¹                  |
|     | slot is cleared. After the           |          | use its SLB result. It is looked up  |                         |                          |
|     | acknowledge it keeps that match,     |          | again in the ERAT and the SLB after  |                         |                          |
|     | returns a translation for the        |          | the operation (3.1, 7.2).            |                         |                          |
|     | removed segment and fills the ERAT   |          |                                      |                         |                          |
|     | with it.                             |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| S2  | Back-to-back tlbie snoops for        | High     | tlbie_va and tlbie_lpid restart only | ``+test=races`` (tlbie  | passed, worst lookup 272 |
|     | unrelated pages restart all misses   |          | the requests they match, and the     | stream with a check of  | cycles against the       |
|     | and walks in flight, so neither port |          | maintenance port stays not ready for | lookup progress),       | bench's 400; models not  |
|     | answers while the stream lasts.      |          | four cycles after each acknowledge,  | ``make model``          | in run 14¹               |
|     |                                      |          | so waiting misses pass E1 (7.2,      |                         |                          |
|     |                                      |          | 7.3).                                |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| M1  | Found by the protocol models: busy   | High     | mnt_busy stays 1 until the edge that | ``make model``,         | replay passed; models    |
|     | fell when the structures were clean, |          | sets the acknowledge (7.2, 10).      | replayed in             | not in run 14¹           |
|     | so a lookup that read the SLB in the |          |                                      | ``+test=races``         |                          |
|     | cycle an slbmte was accepted started |          |                                      |                         |                          |
|     | a miss with the removed slot after   |          |                                      |                         |                          |
|     | busy fell and filled the ERAT after  |          |                                      |                         |                          |
|     | the acknowledge.                     |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| M2  | Found by the protocol models: an     | Medium   | The acknowledge is never gated by    | ``make model``,         | replay passed; models    |
|     | acknowledge set at the edge that     |          | the reset, and an operation accepted | replayed in             | not in run 14¹           |
|     | first samples rst_n low was lost     |          | at that edge is kept (2.2, 10).      | ``+test=races``         |                          |
|     | where the port gated it with the     |          |                                      |                         |                          |
|     | reset.                               |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| M3  | Found by the protocol models: a walk | Medium   | The id in the request register       | ``make model``,         | replay and check passed; |
|     | id was chosen again while the same   |          | counts as busy (3.2, 10).            | replayed in             | models not in run 14¹    |
|     | id still waited in the walk request  |          |                                      | ``+test=races``, the    |                          |
|     | register.                            |          |                                      | bench's walk-id reuse   |                          |
|     |                                      |          |                                      | check                   |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| M4  | Found by the protocol models: with a | Note     | None needed. The register empties at | ``make model``, the     | passed; reuse after a    |
|     | busy bit cleared at the response     |          | the edge after the handshake, and no | bench's walk-id reuse   | dropped response 2       |
|     | handshake, a response still held in  |          | walk request on the id is registered | check in every run,     | cycles after the         |
|     | the walker interface's input         |          | before that edge, so the rule is     | ``+test=walk_ids``,     | handshake, no cycle to   |
|     | register could answer a new walk on  |          | kept (10).                           | ``make walk-id-defect`` | spare; models not in run |
|     | the same id.                         |          |                                      |                         | 14¹                      |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| T1  | Found by the testbench: an slbmte    | Medium   | slbmte invalidates the whole ERAT    | ``+test=races``         | passed                   |
|     | that writes a lower slot with a      |          | (7.1).                               |                         |                          |
|     | segment that a higher slot holds     |          |                                      |                         |                          |
|     | left ERAT entries of the higher slot |          |                                      |                         |                          |
|     | answering after the acknowledge.     |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| L1  | Found in the layout runs: the pin    | Medium   | The outline is frozen and taken from | floorplan check         | passed; 764 pins in      |
|     | placer chose pins for wire length    |          | the settings. Pins are placed by     | (``outline.frozen``,    | order, the same pin      |
|     | alone, so bus bits were out of index |          | name from ordered groups, buses in   | ``pins.order``) with    | order file as committed  |
|     | order, the lookup ports interleaved  |          | index order, on every fourth track,  | its defect layout, pin  |                          |
|     | on the west edge, and the order and  |          | with groups 16 tracks apart (8.1,    | check of ``make         |                          |
|     | the die could change with every      |          | 8.3).                                | check-views``           |                          |
|     | synthesis.                           |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| L2  | Found in the layout runs: M5 straps  | Medium   | The M5 offset is chosen for the      | floorplan check         | passed, 0.468 µm at the  |
|     | over the pin edges of the west way   |          | straps farthest from every macro     | (``grid.macro_pins``)   | nearest pin              |
|     | macros of banks 0 and 2 left no room |          | signal pin, and the flow stops under | with its defect layout  |                          |
|     | for the vias to the M4 stripes below |          | 0.2 µm. M8 and M9 straps are not     |                         |                          |
|     | them (218 grid warnings in run 10).  |          | held clear (8.5).                    |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| L3  | Found in the layout runs: chains     | Medium   | Each clock gate's flip-flops follow  | hold buffers in the     | passed, 2,535 hold       |
|     | stitched by place alone ran between  |          | each other in one chain, the groups  | routed block, scan      | buffers³; all 16 chains  |
|     | gated clock branches that reach      |          | ordered by their centres (8.10).     | shift simulation,       | shifted                  |
|     | their flip-flops up to 36 ps apart   |          | Chain lengths stay 901, 900 and 101. | floorplan check         |                          |
|     | at the fast corner, so the routed    |          |                                      | (``scan.chains``)       |                          |
|     | block of run 10 took 11,993 hold     |          |                                      |                         |                          |
|     | buffers.                             |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| L4  | Found by the trial top: the          | Low      | The block's M7 keep-outs and the     | trial top of ``make     | passed, a bus on 1,578   |
|     | abstract's M7 obstruction was drawn  |          | abstract's openings reach 0.088 µm   | check-views`` and its   | of 1,578 band tracks     |
|     | flush with the bands and counts as   |          | past each band edge (8.4).           | defect abstracts        |                          |
|     | wide metal, so the 14 band tracks    |          |                                      |                         |                          |
|     | within 0.088 µm of a band edge could |          |                                      |                         |                          |
|     | carry no bus.                        |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| V1  | Found by the model check: in run 14  | Low      | The models are written with the      | model comparison of     | failed in run 14; passed |
|     | at SS the ``wk_`` input setup slack  |          | router's timer taking such inputs    | ``make check-views``    | in release run 16, every |
|     | of the ``func`` and ``shift`` models |          | one by one, as the sign-off timer    |                         | port within 0.88 ps      |
|     | was 6.93 ps smaller than that of the |          | does (integration notes, section     |                         |                          |
|     | routed block, against 5 ps, and      |          | 10).                                 |                         |                          |
|     | single ports differed by up to 8.94  |          |                                      |                         |                          |
|     | ps. The router's timer, which writes |          |                                      |                         |                          |
|     | the models, took the inputs of an    |          |                                      |                         |                          |
|     | ``OA332x1`` that carry one signal as |          |                                      |                         |                          |
|     | switching together, and OpenSTA one  |          |                                      |                         |                          |
|     | by one.                              |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| D1  | Release 1.0 with an armed refill     | Medium   | Release 1.1 clears ARM only when the | ``+test=parity``, its   | fixed in release 1.1,    |
|     | dropped. Two misses to one page      |          | injected refill is written. Each     | directed case "armed    | passed in runs 19 and    |
|     | refill the array, and the first      |          | bank reports the outcome of a refill | refill dropped"         | 20; fails on release 1.0 |
|     | refill is written with correct       |          | in its second cycle, one injection   |                         |                          |
|     | parity. ARM is then set, and the     |          | is in flight at a time, and a write  |                         |                          |
|     | second refill for the page is        |          | of INJECT starts an arming that an   |                         |                          |
|     | dropped because its set holds the    |          | earlier injection does not clear     |                         |                          |
|     | entry. ARM clears and no corrupt     |          | (3.4, interface 5.4).                |                         |                          |
|     | entry is ever written.               |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| D2  | Release 1.1 with an injected entry   | Medium   | None in the hardware, which checks   | none; the directed      | fixed in the documents   |
|     | that another probe of its set        |          | every probe as it must. The          | cases of the parity run |                          |
|     | reaches first, for example both      |          | interface now names the next probe   | keep other probes away  |                          |
|     | ports missing on one page. The       |          | of the set rather than the next      | from the set            |                          |
|     | second refill of the page probes the |          | lookup of the page (interface 5.4).  |                         |                          |
|     | set, logs the error and installs a   |          |                                      |                         |                          |
|     | good entry, so the lookup that the   |          |                                      |                         |                          |
|     | interface named finds no error.      |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| D3  | A configuration write while a refill | Low      | Fixed in release 1.3 in the metal    | make model (release     | fixed in release 1.3,    |
|     | waits at the head of the walker's    |          | and via layers. The refill request   | 1.2's rule fails, 1.3's | passed in run 29         |
|     | queue. The flush marks the refill    |          | is held while a write is pending and | passes); the D3 case of |                          |
|     | stale at the edge at which the bank  |          | while its flush is set (7.4, 8.13).  | +test=races; 13 planted |                          |
|     | may still grant it, so a stale       |          | Found in release 1.1's review,       | faults; run 29          |                          |
|     | refill can be installed, against     |          | present in 1.0 to 1.2.               |                         |                          |
|     | rule 3 of 7.2. A refill made with    |          |                                      |                         |                          |
|     | the old values can also be granted   |          |                                      |                         |                          |
|     | one edge after the write.            |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| D4  | Wording of release 1.1's rules. A    | Low      | Documents corrected (interface 5.4   | interface and           | fixed in the documents   |
|     | walker entry with the injected       |          | and 7.2, specification 3.4).         | specification           |                          |
|     | parity bit already wrong, installed  |          |                                      |                         |                          |
|     | unchecked with ENABLE.PARITY = 0, is |          |                                      |                         |                          |
|     | corrected by the injection. The 7.2  |          |                                      |                         |                          |
|     | row left out the completion still on |          |                                      |                         |                          |
|     | its way, and 3.4 gave the wrong edge |          |                                      |                         |                          |
|     | for inject_busy in a core reset.     |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| E1  | Release 1.2 with a spare register    | Medium   | None in the base layers. The         | the stage's list, run   | open, listed in the      |
|     | put to use. Most registers sit       |          | documents say to take an ungated     | record 10               | release note             |
|     | behind clock gates, and 23 of the 68 |          | leaf, over a longer branch where     |                         |                          |
|     | clusters have no clock pin on an     |          | none is near, and to check its skew  |                         |                          |
|     | ungated clk leaf within the 33.5 µm  |          | and hold (8.12.3, integration notes  |                         |                          |
|     | reach, the farthest 84.8 µm          |          | 12). The stage lists each cluster's  |                         |                          |
|     | (spare_c26). A register wired to its |          | nearest ungated leaf.                |                         |                          |
|     | nearest neighbour's leaf, as 8.11    |          |                                      |                         |                          |
|     | does, would clock only when that     |          |                                      |                         |                          |
|     | neighbour's gate is on.              |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| E2  | Reach of the first plan. The plan    | Low      | The reach is derived by timing the   | make spare-reach and    | fixed                    |
|     | took 20.5 ps for the spare gate at   |          | detour, on release 1.2's margin of   | its defect case at 35   |                          |
|     | 20 ps slew. Timed with its wires,    |          | +109.5 ps: 33.5 µm (8.12.1). The     | µm                      |                          |
|     | the spare sees 96 ps of slew at 35   |          | grid and the sizing cases still      |                         |                          |
|     | µm and the detour adds 97.5 ps, so   |          | hold.                                |                         |                          |
|     | 1.05 · 97.5 + 10 = 112.4 ps, over    |          |                                      |                         |                          |
|     | the +111.5 ps margin.                |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| E3  | Tie-off of the first plan. An OAI21  | Low      | A table of reduced uses says which   | the table, checked by   | fixed in the documents   |
|     | tied high and used as a NAND2 on A1  |          | unused input moves to the other tie  | hand against each       |                          |
|     | and B gives Y = !B while A2 stays    |          | (8.12.3).                            | cell's function         |                          |
|     | high. The documents said that unused |          |                                      |                         |                          |
|     | inputs stay tied.                    |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| E4  | Wording of the first plan. Some tie  | Note     | Documents corrected (8.12.3,         | the routed DEF          | fixed in the documents   |
|     | connections are M2 wires, not vias   |          | integration notes 12).               |                         |                          |
|     | (SDFHx1 D, SE, SI), and one spare    |          |                                      |                         |                          |
|     | stands 5.1 µm from its cluster's     |          |                                      |                         |                          |
|     | centre, where the notes said about 3 |          |                                      |                         |                          |
|     | µm.                                  |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F1  | Plan of release 1.3 without its RTL  | High     | The RTL patch (eco/eco3/rtl.patch)   | equiv and rtl of the    | fixed, passed in run 29  |
|     | change. The netlist can only be      |          | exports config_flush and             | release 1.3 sign-off,   |                          |
|     | proved against RTL that holds the    |          | config_pending to u_walker and adds  | run 29                  |                          |
|     | hold, and the documents describe     |          | two walker assertions. The           |                         |                          |
|     | logic that the released RTL lacks.   |          | sign-off's equiv check proves the    |                         |                          |
|     |                                      |          | fix's netlist against the patched    |                         |                          |
|     |                                      |          | RTL synthesized (7.4, 8.13).         |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F2  | The sizing case cited a model result | High     | The pipeline model takes             | make model: release     | fixed                    |
|     | that the pipeline model, without     |          | configuration writes at the flush    | 1.2's rule fails both   |                          |
|     | configuration writes, could not      |          | timing, with a restart check and an  | checks, the flush gate  |                          |
|     | give.                                |          | old-value check (section 10).        | alone the second, the   |                          |
|     |                                      |          |                                      | fix passes              |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F3  | How the start of an aclk reset       | Medium   | None needed. cfg_write_toggle flips  | the D3 case of          | fixed in the documents,  |
|     | reaches the hold. A toggle that      |          | at the edge at which the reset loads | +test=races with        | passed in run 29         |
|     | resets would flip only every other   |          | LPID and ENABLE, and only the        | aresetn alone           |                          |
|     | reset.                               |          | power-on reset clears it (8.13.1).   |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F4  | The polarities of the gate list (QN  | Medium   | The netlist is proved equal to the   | equiv of the release    | fixed, passed in run 29  |
|     | outputs, the toggle at cfg_seen's D) |          | patched RTL register by register,    | 1.3 sign-off, run 29    |                          |
|     | rest on facts the plan did not show. |          | which settles the polarities. The    |                         |                          |
|     |                                      |          | other loads of mnt_busy keep their   |                         |                          |
|     |                                      |          | net.                                 |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F5  | Refills granted at w or before still | Medium   | 7.4 now says that every old-value    | the D3 case's rst_n     | fixed in the documents,  |
|     | install old-value entries, and a     |          | translation is installed by the      | trials; model, section  | passed in run 29         |
|     | write during an rst_n reset gets no  |          | flush edge or dropped. The reset     | 10                      |                          |
|     | flush.                               |          | case is covered by the reset of the  |                         |                          |
|     |                                      |          | queue and the misses (8.13.1).       |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F6  | The stage's +100.5 ps against        | Low      | 8.13.2 names both timers. The reach  | make fix-reach on       | fixed in the documents   |
|     | sign-off's +109.5 ps was not         |          | rests on sign-off's figure.          | release 1.3's sign-off  |                          |
|     | explained.                           |          |                                      | figure                  |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F7  | The timing table gave one mode and   | Low      | The stage times functional and shift | slack of the release    | fixed, passed in run 29  |
|     | no derates.                          |          | paths together, and sign-off times   | 1.3 sign-off, run 29    |                          |
|     |                                      |          | both modes at both corners with      |                         |                          |
|     |                                      |          | derates.                             |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F8  | The break table was written by hand, | Low      | The stage prints every cut. The c51  | make fix-diff, make     | fixed, passed in run 29  |
|     | and tie wire could be left on a      |          | tie nets lie on M2 and M3 alone      | fix-masks, lvs and      |                          |
|     | frozen layer.                        |          | (8.13).                              | frozen of the sign-off  |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F9  | Antennas of the new inputs on long   | Low      | The stage checks antennas and finds  | the stage's check       | fixed                    |
|     | joins.                               |          | none. The kit has no antenna rules   |                         |                          |
|     |                                      |          | for sign-off.                        |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F10 | Held nets and base layers not        | Low      | 8.13.1 says which nets are held and  | frozen (base_layers,    | fixed in the documents   |
|     | defined.                             |          | what the base layers are.            | layers), run 29         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| F11 | The stage's spare pick could differ  | Low      | The gate list names the expected     | make fix-layout         | fixed                    |
|     | from the plan.                       |          | spares, and the stage fails on       |                         |                          |
|     |                                      |          | another pick.                        |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G1  | The grade's spare reach check is     | High     | The check failed in run 36 and stood | make grade-spare-reach  | fixed; passed in run 38  |
|     | planned to fail, so the grade cannot |          | in signoff/pending. The grade's      | on run 38's margin      | at +126.8 ps             |
|     | count as signed off by its own       |          | repairs now aim at 120 ps after the  |                         |                          |
|     | checks.                              |          | tree and on global routes and 110 ps |                         |                          |
|     |                                      |          | on the routed block (8.7.1,          |                         |                          |
|     |                                      |          | revision), so its sign-off margin    |                         |                          |
|     |                                      |          | covers the 33.5 um reach, and the    |                         |                          |
|     |                                      |          | row is removed. A spare fit that     |                         |                          |
|     |                                      |          | weighs each path's own slack is not  |                         |                          |
|     |                                      |          | written.                             |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G2  | On run 31's +38.4 ps the reach is    | High     | 8.7.1 gives the reach by margin,     | make grade-spare-reach  | fixed in the documents;  |
|     | about 5 um, no more than a cluster's |          | names a base-layer change as the     | on the sign-off margin  | the reach passed in run  |
|     | spread; resizing is no metal-only    |          | fallback and states the D3 case.     |                         | 38                       |
|     | fix; release 1.3's D3 fix would not  |          |                                      |                         |                          |
|     | fit at 1,000 ps.                     |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G3  | E1 stays open although the grade's   | High     | Tried in run 35: spare flip-flops on | make grade-spare-       | open, listed with its    |
|     | spares go in before the tree, which  |          | ungated clk nets raised the          | leaves; run 35          | worst distance (runs 36  |
|     | could take the spare flip-flops as   |          | insertion from 289.2 to 327.7 ps,    |                         | and 38)                  |
|     | sinks.                               |          | over the 320 ps budget, so they stay |                         |                          |
|     |                                      |          | tied. Cluster moves leave 16 of 68   |                         |                          |
|     |                                      |          | clusters beyond 33.5 um, worst 86.3  |                         |                          |
|     |                                      |          | um.                                  |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G4  | The bank read's budget is 0.4 ps on  | Medium   | 8.7.1 states the SS access that the  | slack of the grade's    | passed in run 38, +188.7 |
|     | a typical-only macro view, with no   |          | measured slack covers and that the   | sign-off, paths from    | ps from                  |
|     | fallback named.                      |          | fallback is an RTL change under      | the way macros          | u_bank2.u_way3.u_ram;    |
|     |                                      |          | eco/.                                |                         | estimate                 |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G5  | Budgets of 0.4 to 35.3 ps are        | Low      | 8.7.1 calls the budgets projections  | slack of the grade's    | fixed in the documents;  |
|     | smaller than the 40 ps skew bound,   |          | of release 1.3's tree; the grade's   | sign-off                | passed in runs 34 and 38 |
|     | and three stages came in below       |          | sign-off slack decides.              |                         |                          |
|     | budget in run 31.                    |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G6  | Run 31's worst path (+38.4 ps) is    | Low      | The run records name the grade's     | slack of runs 34 and 38 | fixed in the records     |
|     | not named.                           |          | worst path at sign-off,              |                         |                          |
|     |                                      |          | u_miss0.state[1] to the SLB match    |                         |                          |
|     |                                      |          | register u_slb.g_port[0].data[9]     |                         |                          |
|     |                                      |          | (run 34) or data[15] (run 38).       |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G7  | The spread of arrivals could grow    | Low      | Sign-off holds the port registers    | clocks check, run 38    | passed, port skew 15.7   |
|     | past 45 ps from the tree stage to    |          | within 50 ps of their mean at this   |                         | ps at SS                 |
|     | sign-off.                            |          | period.                              |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G8  | The clock settings were described    | Low      | 8.7.1 names the skew bound as the    | the tree stage's budget | fixed; -12.8 ps in runs  |
|     | inconsistently, and the macro clock  |          | only clock setting that differs; the | check                   | 34 and 38                |
|     | pin offset was not followed.         |          | tree stage reports the macro pin     |                         |                          |
|     |                                      |          | offset against its 30 ps budget.     |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G9  | The aclk root chain was matched to a | Low      | Sign-off times the paths between clk | slack and clocks of run | passed; aclk 292.8 ps    |
|     | shorter clk insertion, which puts    |          | and aclk at SS and FF.               | 38                      | against clk 284.9 ps at  |
|     | hold at FF between the clocks at     |          |                                      |                         | SS                       |
|     | risk.                                |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G10 | The plan quoted the IR limit as 2%;  | Low      | Corrected in 8.7.1, with the         | ir check, runs 34 and   | passed, 0.90% on VSS, an |
|     | the block's share is 1.5%.           |          | estimate scaled to about 0.91%.      | 38                      | estimate                 |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G11 | The scan and catch-all ports had no  | Low      | Sign-off times every port in both    | slack, constrained and  | passed                   |
|     | measured slack at 467 ps.            |          | modes with the grade's budgets.      | sdc checks, run 38      |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G12 | The trial had no spares and no sign- | Low      | The grade was run with its spares    | hold at FF of run 38    | passed, +6.6 ps at FF    |
|     | off figures for hold at FF, and the  |          | through sign-off; the citation is    |                         |                          |
|     | 5 ps hold margin was cited to the    |          | 8.11.                                |                         |                          |
|     | wrong section.                       |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G13 | The M8/M9 strap decision was argued  | Note     | The reason is the abstract: moving   | make grade-pin-order    | passed in runs 34 and 38 |
|     | from the floorplan check, which      |          | the M9 straps moves every M9 supply  | (abstract equal to      |                          |
|     | covers M5 to M7 only.                |          | pin.                                 | release 1.0's)          |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G14 | The grade goes beyond the 900 MHz of | Note     | The grade has its locked limits,     | signoff lock, make      | fixed                    |
|     | the requirements, and the plan named |          | sign-off configuration, views target | grade-views             |                          |
|     | no limits file, views or README row  |          | and README targets; it meets 900 MHz |                         |                          |
|     | for it.                              |          | as well.                             |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G15 | The reach rule times one spare in    | Medium   | The revision states the one-spare    | make grade-spare-reach  | open: no timed fit of a  |
|     | series; a fix of two spares in       |          | scope and sends a two-spare fix to a | (one spare)             | two-spare fix on the     |
|     | series at 33.5 um may exceed the     |          | nearer cluster or a path with more   |                         | grade                    |
|     | margin, and the revision's claim     |          | slack (8.12.1); the D3 net's slack   |                         |                          |
|     | that the D3 projection no longer     |          | in the grade is stated as not        |                         |                          |
|     | applied was not timed.               |          | measured. No fit of the 8.12.4 cases |                         |                          |
|     |                                      |          | is timed on the grade.               |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G16 | The flow's timer reads about 11 ps   | Medium   | The revision and run record 13 give  | make grade-spare-reach; | fixed in the documents;  |
|     | below sign-off only on the worst     |          | each stage's target and the slack    | record check of the     | passed in run 38         |
|     | path (under 2 ps on the walker       |          | reached, and name sign-off's margin  | grade's sign-off        |                          |
|     | inputs), the tree and global-route   |          | as the one that decides. The reach   |                         |                          |
|     | repairs stopped short of 120 ps, and |          | check reads the recorded margin,     |                         |                          |
|     | the routed target of 110 ps is 1.4   |          | which the record check holds within  |                         |                          |
|     | ps over the reach cost.              |          | 2% of each full sign-off's.          |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G17 | The larger SLVT share brought about  | Low      | Recorded in 8.7.1 and run record 13, | hold at FF of run 38    | passed, +6.6 ps at a     |
|     | 1,100 more hold buffers (3,376), and |          | with the buffers of each stage.      |                         | macro input (an          |
|     | the hold repair runs under the       |          |                                      |                         | estimate)                |
|     | raised setup targets.                |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G18 | Nothing shows that 24.7% SLVT is     | Low      | The low-power revision swaps back    | sign-off run 45, make   | closed, 24.7% was not    |
|     | needed, and the records read the     |          | every SLVT cell whose paths keep     | grade-slvt-share on the | needed                   |
|     | repair's threshold counts as swaps   |          | their spare cost (8.7.2): 4.7% SLVT  | revision                |                          |
|     | to SLVT.                             |          | remain, 2,829 cells, with the        |                         |                          |
|     |                                      |          | placement's and the repairs' targets |                         |                          |
|     |                                      |          | unchanged.                           |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G19 | Leakage at SS and 100 C, which rises | Note     | Measured by scripts/leakage.tcl on   | run 41, make lp-leakage | closed, measured         |
|     | with SLVT, is not measured; power    |          | the routed netlists and SPEF: the    |                         |                          |
|     | and IR are at TT.                    |          | grade 2,235.9 uW (62.6% in SLVT      |                         |                          |
|     |                                      |          | cells), release 1.3 1,108.1 uW, the  |                         |                          |
|     |                                      |          | revision 903.7 uW.                   |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G20 | The reach check takes the margin     | Low      | The record check of every full sign- | record check of the     | covered; passed in run   |
|     | from runs/signoff.csv, not from the  |          | off holds the layout's figures       | grade's sign-off        | 38                       |
|     | sign-off of the layout that it       |          | within 2% of the recorded ones, so   |                         |                          |
|     | follows.                             |          | the margin read is the layout's      |                         |                          |
|     |                                      |          | within 2.5 ps, against 18.2 ps of    |                         |                          |
|     |                                      |          | headroom.                            |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G21 | Figures and statements of the        | Low      | 8.7.1 marks what the revision        | the documents           | fixed in the documents   |
|     | revision disagree: superseded plan   |          | supersedes; the SLVT share is given  |                         |                          |
|     | text, SLVT shares on three bases,    |          | of the logic cells (release 1.3:     |                         |                          |
|     | G1's and G4's cover.                 |          | 2.0%); G1 and G4 corrected.          |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G22 | The per-cell reach keeps only the    | High     | 8.12.5 states what the rule keeps    | lp-cell-reach of run    | open, listed as a        |
|     | nearest spares of each kind, so a    |          | (one fix of up to two spares at each | 45; spare-fit of        | weakness                 |
|     | fix needing more spares of a kind,   |          | cell's nearest spares) and what it   | release 1.1's change on |                          |
|     | or used ones, may not fit; the       |          | does not; the claim of the grade's   | the revision not run    |                          |
|     | capacity claim is unproven.          |          | capacity is withdrawn.               |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G23 | The cost table times LVT drivers and | High     | The table now times an RVT NAND2x1   | make reach-table        | fixed                    |
|     | loads, while most of the revision's  |          | as the path's driver and load with   |                         |                          |
|     | cells are RVT, so costs are          |          | LVT spares (8.12.5): 123.4 ps at     |                         |                          |
|     | understated.                         |          | 33.5 um for one spare, 137.3 ps for  |                         |                          |
|     |                                      |          | two.                                 |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G24 | The rule leaves its distance,        | Medium   | Stated in 8.12.5; three-spare fixes  | lp-cell-reach           | fixed in the documents;  |
|     | interpolation, cells beyond the      |          | and fixes that add a path lie        |                         | the timer gap is open    |
|     | table, untimed cells, three-spare    |          | outside the rule. That the flow's    |                         |                          |
|     | fixes and new paths unstated.        |          | timer reads below sign-off on every  |                         |                          |
|     |                                      |          | path is not shown.                   |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G25 | The power goal's margin of 1.2% is   | High     | Settled by the sign-off's own power  | goals of sign-off run   | passed, 4.767 mW against |
|     | smaller than the estimator's error.  |          | check on the revision's netlist and  | 45                      | 4.995                    |
|     |                                      |          | activity.                            |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G26 | RVT is missing from the views, the   | High     | RVT Liberty is read by the flow from | sign-off run 45         | passed                   |
|     | timers, the models, the GDS merge    |          | the clock tree on, by the views and  | (timing, power, LVS,    |                          |
|     | and LVS.                             |          | the own checks; the GDS merge        | DRC, gatesim), lp-views |                          |
|     |                                      |          | streams the RVT layouts; sign-off    |                         |                          |
|     |                                      |          | reads the flavours used.             |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G27 | The recovery spends the slack that   | High     | The bank read is reported: 97.5 ps   | stage timing of run     | open, listed as a        |
|     | covered the macros' typical-only     |          | in the flow's timer on the revision, | 45's layout             | weakness                 |
|     | views on the bank read.              |          | against 185.2 ps in the grade, so it |                         |                          |
|     |                                      |          | holds for an SS access of up to      |                         |                          |
|     |                                      |          | about 1.5 times the typical one,     |                         |                          |
|     |                                      |          | about run 31's cover (8.7.1).        |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G28 | The swaps are checked against setup  | Medium   | A swap that breaks a slew or         | sign-off run 45         | passed, hold +7.4 ps at  |
|     | and hold only; slew, capacitance,    |          | capacitance limit goes back;         | (electrical, slack,     | FF                       |
|     | register swaps and shift-mode hold   |          | registers keep their type, so no     | corners)                |                          |
|     | are not.                             |          | clock arrival moves; sign-off times  |                         |                          |
|     |                                      |          | both modes.                          |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G29 | The delay cells in the hold repair   | Medium   | Allowed in the hold repair alone     | sign-off run 45         | passed, 1,354 hold cells |
|     | may cost setup at SS on input paths, |          | (flow settings); sign-off judges     |                         |                          |
|     | slew and pin access.                 |          | setup, hold, slew and DRC.           |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G30 | The block-wide reach check and the   | Medium   | The revision's reach is the rule of  | lp-cell-reach           | fixed in the documents   |
|     | per-cell rule are left side by side. |          | 8.12.5 alone; the block-wide check   |                         |                          |
|     |                                      |          | of 8.12.1 is not run on it.          |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G31 | Leakage is taken at SS alone; IR     | Medium   | Leakage at SS is the target; the     | lp-checks (views),      | open for leakage at      |
|     | drop on RVT timing and the port      |          | views' models are written and        | sign-off run 45 (ir)    | other corners            |
|     | models are not revisited.            |          | checked again for the revision.      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G32 | Wider spacing on every clock level   | Low      | Tried once and measured against run  | run 44                  | not kept, 0.016 mW saved |
|     | is open-ended.                       |          | 43.                                  |                         | for 0.8% more wire       |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| G33 | Sections 8.7.1 and 8.7.2 disagree on | Low      | 8.7.2 gives the repair on global     | the documents           | fixed in the documents   |
|     | where the SLVT cells came from and   |          | routes; 8.7.1's cost is 8.12.1's,    |                         |                          |
|     | on the reach cost.                   |          | without the tie wires.               |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| N1  | Macro inputs need about 58 ps of     | Note     | Hold repair pads the short macro     | placement and routing   | passed, +8.2 ps at       |
|     | hold (50 ps from the typical-only    |          | input nets (8.8).                    | runs in ``runs/`` (hold | worst; macro inputs from |
|     | view and 8 ps of uncertainty), more  |          |                                      | at the fast corner)     | +10.6 ps, an estimate³   |
|     | than a register beside the macro     |          |                                      |                         |                          |
|     | gives, so macro input nets need hold |          |                                      |                         |                          |
|     | padding.                             |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| N2  | The architecture gave no strap       | Note     | The straps are given, and the block  | power-grid and sign-off | passed, 0.68% VDD, 0.82% |
|     | widths or pitches, so the static IR  |          | keeps its own drop within 1.5% of    | runs in ``runs/``       | VSS against 2%, an       |
|     | drop could not be recomputed.        |          | the supply (8.5, 8.6).               | (static IR)             | estimate⁴                |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+

¹ ``make model`` is not part of a sign-off run, and run 14 did not run it.
The model results are those of the Capuchin-MMU specification, section 10.
The directed tests that replay the model counterexamples are part of
``+test=races`` and passed in run 14. The bench's walk-id reuse check runs
in every run of the testbench. ``make walk-id-defect`` belongs to CI, not
to a sign-off run. Its copy of the walker interface frees an id in the
cycle that accepts the id's response, and the ``walk_ids`` run fails on it
with the reuse check.

² Run 14's placement ended its trial global route with no overflow, with the
tightest spot at 119% of what detailed routing can fill and 3.4% of the die
above 100% (run 10 had 2.4%). Run 14 measured no density of the bank
logic, and its records hold no density map, so the 60% limit of the fix is
not confirmed there.

³ Hold at the fast corner was +8.2 ps at worst, on the input
``axi_araddr[11]`` with its 0 ps minimum delay. The fast-corner timing
report gives paths into the way macros from +10.6 ps. These paths rest on
the macros' typical-only view, so their figures are estimates. Hold repair
placed 2,535 hold buffers over the clock-tree, routing and ECO stages
(instances named ``hold*`` in the final DEF), against 11,993 in run 10,
where the scan chains crossed between gated branches (L3), and 2,068 in
run 13. That is still more than the 800 to 1,600 delay cells that the
specification, section 8.8, estimates for the macro inputs alone.

⁴ The drop is measured from the block's M9 pins at 0.70 V, where 2% is 14.0
mV. Run 14 measured 4.78 mV on VDD, at the input buffer of
``mnt_req_data[12]`` on the west core edge, and 5.71 mV on VSS, at the LRU
macro of bank 0, within the block's own share of 1.5%. Run 10 had measured
4.63 mV and 5.62 mV. The macro powers rest on the estimates of the
requirements, so the drop is an estimate. Run 7 had measured 4.50% on the
earlier grid.
