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
and N2 were noted as open points rather than faults. M1 to M3 came from
the protocol models and T1 from the testbench. The fixes below are
part of the Capuchin-MMU specification, and the numbers in parentheses are
its sections, or sections of the Capuchin-MMU interface where marked.

2 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. Tests are runs of the testbench (``+test=NAME``), and the protocol
models run with ``make model``. A status stays open until its covering test
or run has passed.

The statuses are those of sign-off run 10, a clean rebuild of commit
2e87b67 through the whole sign-off command. In that run all 11 runs of the
testbench passed on the RTL and on the synthesized and routed netlists,
global routing after placement ended without overflow, hold was met at the
fast corner, macro inputs included, and the static IR drop was 0.66% on
VDD and 0.80% on VSS.

+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| ID  | Failing case                         | Severity | Fix                                  | Covered by              | Status in run 10         |
+=====+======================================+==========+======================================+=========================+==========================+
| R1  | A miss is in flight when slbie       | High     | Each invalidation and configuration  | ``+test=races``,        | passed; models not in    |
|     | removes its segment. It fills the    |          | write marks the requests in flight   | ``+test=maintenance``,  | run 10¹                  |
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
| R3  | After ``rst_n`` alone a new walk     | High     | One busy bit per walk id, cleared by | ``+test=resets``        | passed                   |
|     | reuses the id of a walk still        |          | its response or by the power-on      |                         |                          |
|     | outstanding, and the old response    |          | reset only. Ids are {toggle, port},  |                         |                          |
|     | answers the new miss with the wrong  |          | and a response that no miss waits    |                         |                          |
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
|     | an slbie reads the SLB before the    |          | an operation is in progress does not | model``                 | run 10¹                  |
|     | slot is cleared. After the           |          | use its SLB result. It is looked up  |                         |                          |
|     | acknowledge it keeps that match,     |          | again in the ERAT and the SLB after  |                         |                          |
|     | returns a translation for the        |          | the operation (3.1, 7.2).            |                         |                          |
|     | removed segment and fills the ERAT   |          |                                      |                         |                          |
|     | with it.                             |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| S2  | Back-to-back tlbie snoops for        | High     | tlbie_va and tlbie_lpid restart only | ``+test=races`` (tlbie  | passed, worst lookup 272 |
|     | unrelated pages restart all misses   |          | the requests they match, and the     | stream with a check of  | cycles against the       |
|     | and walks in flight, so neither port |          | maintenance port stays not ready for | lookup progress),       | bench's 400; models not  |
|     | answers while the stream lasts.      |          | four cycles after each acknowledge,  | ``make model``          | in run 10¹               |
|     |                                      |          | so waiting misses pass E1 (7.2,      |                         |                          |
|     |                                      |          | 7.3).                                |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| M1  | Found by the protocol models: busy   | High     | mnt_busy stays 1 until the edge that | ``make model``,         | replay passed; models    |
|     | fell when the structures were clean, |          | sets the acknowledge (7.2, 10).      | replayed in             | not in run 10¹           |
|     | so a lookup that read the SLB in the |          |                                      | ``+test=races``         |                          |
|     | cycle an slbmte was accepted started |          |                                      |                         |                          |
|     | a miss with the removed slot after   |          |                                      |                         |                          |
|     | busy fell and filled the ERAT after  |          |                                      |                         |                          |
|     | the acknowledge.                     |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| M2  | Found by the protocol models: an     | Medium   | The acknowledge is never gated by    | ``make model``,         | replay passed; models    |
|     | acknowledge set at the edge that     |          | the reset, and an operation accepted | replayed in             | not in run 10¹           |
|     | first samples rst_n low was lost     |          | at that edge is kept (2.2, 10).      | ``+test=races``         |                          |
|     | where the port gated it with the     |          |                                      |                         |                          |
|     | reset.                               |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| M3  | Found by the protocol models: a walk | Medium   | The id in the request register       | ``make model``,         | replay passed; models    |
|     | id was chosen again while the same   |          | counts as busy (3.2, 10).            | replayed in             | not in run 10¹           |
|     | id still waited in the walk request  |          |                                      | ``+test=races``         |                          |
|     | register.                            |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| T1  | Found by the testbench: an slbmte    | Medium   | slbmte invalidates the whole ERAT    | ``+test=races``         | passed                   |
|     | that writes a lower slot with a      |          | (7.1).                               |                         |                          |
|     | segment that a higher slot holds     |          |                                      |                         |                          |
|     | left ERAT entries of the higher slot |          |                                      |                         |                          |
|     | answering after the acknowledge.     |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| N1  | Macro inputs need about 58 ps of     | Note     | Hold repair pads the short macro     | placement and routing   | passed, +5.8 ps at       |
|     | hold (50 ps from the typical-only    |          | input nets (8.8).                    | runs in ``runs/`` (hold | worst; macro inputs from |
|     | view and 8 ps of uncertainty), more  |          |                                      | at the fast corner)     | +7.5 ps, an estimate³    |
|     | than a register beside the macro     |          |                                      |                         |                          |
|     | gives, so macro input nets need hold |          |                                      |                         |                          |
|     | padding.                             |          |                                      |                         |                          |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+
| N2  | The architecture gave no strap       | Note     | The straps are given, and the block  | power-grid and sign-off | passed, 0.66% VDD, 0.80% |
|     | widths or pitches, so the static IR  |          | keeps its own drop within 1.5% of    | runs in ``runs/``       | VSS against 2%, an       |
|     | drop could not be recomputed.        |          | the supply (8.5, 8.6).               | (static IR)             | estimate⁴                |
+-----+--------------------------------------+----------+--------------------------------------+-------------------------+--------------------------+

¹ ``make model`` is not part of a sign-off run, and run 10 did not run it.
The model results are those of the Capuchin-MMU specification, section 10.
The directed tests that replay the model counterexamples are part of
``+test=races`` and passed in run 10.

² Run 10's placement ended its trial global route with no overflow, with the
tightest spot at 119% of what detailed routing can fill and 2.4% of the die
above 100%. Run 10 measured no density of the bank logic, and its records
hold no density map, so the 60% limit of the fix is not confirmed there.

³ Hold at the fast corner was +5.8 ps at worst, on the input
``ls0_req_ea[34]`` with its 0 ps minimum delay. The fast-corner hold report
lists paths into the way macros from +7.5 ps. These paths rest on the
macros' typical-only view, so their figures are estimates. Hold repair
placed 11,993 hold buffers over the clock-tree, routing and ECO stages, far
more than the 800 to 1,600 delay cells that the specification, section 8.8,
estimates for the macro inputs alone.

⁴ The drop is measured from the block's M9 pins at 0.70 V, where 2% is 14.0
mV. Run 10 measured 4.63 mV on VDD and 5.62 mV on VSS, both at the LRU macro
of bank 0, within the block's own share of 1.5%. The macro powers rest on
the estimates of the requirements, so the drop is an estimate. Run 7 had
measured 4.50% on the earlier grid.
