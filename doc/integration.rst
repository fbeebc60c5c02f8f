.. ------------------------------------------------------------------
.. integration.rst  Integration notes for the chip floorplan and timing
.. ------------------------------------------------------------------

==============================
Capuchin-MMU integration notes
==============================

1 Block
=======

Capuchin-MMU is hardened as one flat ASAP7 block, ``capuchin_mmu``, and the
16-core chip places one instance beside each core's load-store unit. The
block holds the standard cells and the 20 SRAM macros of the translation
array, its own power grid from M1 to M9 and its own clock trees for ``clk``
and ``aclk``. The chip sees it through the views of section 10.

Every figure of these notes comes from sign-off run 10, a clean rebuild of
commit 2e87b67 that ended with SIGNOFF PASS, unless the text names another
source. The slow corner is SS at 0.63 V and 100 °C, the typical corner TT at
0.70 V and 25 °C, and the fast corner FF at 0.77 V and 0 °C. Figures that
rest on the macros' typical-only timing views or on the estimated macro
powers are marked as estimates.

2 Outline and orientation
=========================

The outline of the block is listed below. The die is the block's boundary,
and the standard-cell rows stand 2.160 µm inside each of its edges.

=======================  ==================================================================
Item                     Value
=======================  ==================================================================
Die                      302.616 x 203.310 µm (61,525 µm²)
Core                     298.296 x 198.990 µm, from (2.160, 2.160) to (300.456, 201.150)
Origin                   lower left corner of the die, at (0, 0)
Abstract                 ``CLASS BLOCK``, ``SIZE 302.616 BY 203.31``, ``FOREIGN`` at (0, 0)
Orientation checked      R0 only
Placed cells, all kinds  68,798
Signal layers            M2 to M7 (M1 holds the cells' pins and rails)
Supply pin layer         M9
=======================  ==================================================================

In R0 the lookup and maintenance ports face west, toward the load-store
unit, and the walker port faces east, toward the nest. The abstract declares
no ``SYMMETRY``, so it allows R0 alone as written. A mirrored instance (MY)
would keep the reserved bands in place, because they are symmetric about the
vertical centre line of the die, but it would swap the west and east ports
and move the M9 straps off the positions of section 5. No view has been
checked in another orientation.

3 Pins
======

Every signal pin is one minimum shape at the die edge, on the layer given
below. The macros stand flush with the west, east and south edges of the
core and block M1 to M4 there, so no pin is lower than M5. The north edge
has no pins. The span is measured between the centres of the first and last
pin of an edge, and the smallest pitch is two routing tracks of the pin
layer.

=====  =====  ===================================  ====  =============  ====================  ===================
Edge   Layer  Interfaces                           Pins  Shape (µm)     Span (µm)             Smallest pitch (µm)
=====  =====  ===================================  ====  =============  ====================  ===================
west   M6     ``ls0_``, ``ls1_``, ``mnt_``         408   0.069 x 0.032  y = 1.040 to 202.256  0.128
east   M6     ``wk_``                              213   0.069 x 0.032  y = 1.808 to 202.256  0.128
south  M5     ``axi_``, ``scan_``, clocks, resets  143   0.024 x 0.084  x = 0.780 to 301.836  0.096
total                                              764
=====  =====  ===================================  ====  =============  ====================  ===================

The clock, reset and scan enable pins stand near the middle of the south
edge, where both clock trees start. Their centres are listed below.

===========  =======
Pin          x (µm)
===========  =======
``scan_en``  133.164
``clk``      137.388
``rst_n``    171.084
``aresetn``  171.180
``aclk``     171.276
===========  =======

The pin placer orders the pins by their connections inside the block, so bus
bits are not in index order and the two lookup ports and the maintenance
port interleave along the west edge. The pin order file
(``doc/pin_order.txt``) lists every port with its edge, its order along that
edge, its layer and the centre of its shape, followed by the supply straps
and the reserved bands. ``make pin-order`` writes it from the final DEF, and
it must be written again and passed on whenever the layout changes. Run 10
wrote the same file as run 9.

4 Reserved M7 bands
===================

The core reserves one third of the M7 tracks for buses that cross the block.
They are four vertical bands over the whole height of the die, each one
twelfth of the die width, centred on the channels between the macro columns
of the four banks. Their positions are listed below.

====  ===========  =========  ==========
Band  From x (µm)  To x (µm)  Width (µm)
====  ===========  =========  ==========
0     16.271       41.489     25.218
1     70.791       96.009     25.218
2     206.607      231.825    25.218
3     261.127      286.345    25.218
====  ===========  =========  ==========

Routing blockages in the floorplan keep the block's own wires and vias out
of the bands, and its M7 power straps stop outside them. The abstract has no
M7 obstruction inside a band and obstructs M7 everywhere else, in five
rectangles beside and between the bands. Every other metal layer (M1 to M6,
M8 and M9) is obstructed over the whole block, so the core's buses must stay
on M7 while they cross it and change layer outside it.

A trial top uses the abstract as a core would. It places the block in a die
5.76 µm larger on each side, lays a straight M7 bus from the south edge to
the north edge on every band track that keeps the wide-metal spacing of
0.072 µm from the obstructions, and routes a net from the die edge to every
signal pin of the block. Four probe nets start south of the block, under
the M7 obstruction, and must go around it to the north edge. The detailed
router then checks every wire. The figures below are those of the trial
top on the abstract of run 10.

==============================================  ===========
Figure                                          Value
==============================================  ===========
M7 tracks over the block                        4,728
Tracks with their centre in a band              1,578
Buses laid, 391 in each band                    1,564
Block pins reached from the die edge            764 of 764
Probe nets routed around the block              4 of 4
Router violations                               0
Top M7 wire over the block outside the bands    0
==============================================  ===========

The 14 tracks without a bus lie within 0.088 µm of a band edge. The
obstruction is drawn flush with the band and counts as wide metal, so a
bus keeps 0.072 µm from it. The block's own M7 wires stop at least
0.103 µm short of a band and its M7 straps 0.5 µm (run 10), so those
tracks are lost to the drawing of the abstract, not to the block's layout.
The buses are laid as straight wires on assigned tracks, because the
global router keeps part of each gcell's tracks free and does not fill a
band by itself.

5 Supply and static IR drop
===========================

The supply pins are the block's vertical M9 straps, listed below. The pin
order file gives the position of every strap.

===========  ===========================================================================
Item         Value
===========  ===========================================================================
Nets         ``VDD``, ``VSS``
Straps       28 for each net, on M9
Width        1.600 µm
Pitch        10.800 µm between straps of one net
First strap  ``VSS`` from x = 5.360 µm
Pairing      each ``VDD`` strap starts 2.600 µm right of a ``VSS`` strap, 1.000 µm apart
Extent       y = 2.151 to 201.159 µm
M8           the block's own horizontal mesh, no pins
===========  ===========================================================================

The chip's grid must reach every strap of both nets. A chip grid on M9 at
the same pitch and offset lands on the straps directly. The abstract
obstructs M8 and M9 over the whole block, so the chip's own wires on those
layers can meet the block only on its pins.

The requirements limit the static drop to 2% of the supply on each rail. The
drops of the chip's grid and of the block's own grid add, so the 2% counts
from the chip's supply to the block's cells. The block's own drop below is
measured with the supply held ideal on every M9 strap, at the typical supply
of 0.70 V, where 2% is 14.0 mV, with the power of the testbench's workload,
114.9 mW. The macro powers rest on the requirements' estimates, so these
figures are estimates.

=====================================  ===================  ===================
Item                                   VDD                  VSS
=====================================  ===================  ===================
Block's own drop                       0.66% (4.63 mV)      0.80% (5.62 mV)
Worst point                            LRU macro of bank 0  LRU macro of bank 0
Left to the chip's grid in run 10      1.34% (9.37 mV)      1.20% (8.39 mV)
Block's design share                   1.5% (10.5 mV)       1.5% (10.5 mV)
Left to the chip's grid by that share  0.5% (3.5 mV)        0.5% (3.5 mV)
=====================================  ===================  ===================

The block holds its own drop within 1.5% of the supply (Capuchin-MMU
specification, section 8.6), so the chip may always take 0.5% at the block's
straps. The larger share of run 10 holds only for this layout and this
power.

6 Clocks
========

The block has two clocks, which are synchronous to each other. Their periods
in the two modes are listed below.

========  ========  ========  =========  ======================================
Clock     Pin       ``func``  ``shift``  Source
========  ========  ========  =========  ======================================
``clk``   ``clk``   1.111 ns  10 ns      core clock
``aclk``  ``aclk``  2.222 ns  10 ns      ``clk`` divided by 2 outside the block
========  ========  ========  =========  ======================================

The division by 2 happens in the chip's clock generation, not in the block.
The block expects the divided clock at its ``aclk`` pin in phase with
``clk``, so that each rising edge of ``aclk`` reaches the ``aclk`` pin
together with a rising edge of ``clk`` at the ``clk`` pin, and each falling
edge of ``aclk`` together with the next rising edge of ``clk``. Paths
between the two clocks are timed as single-cycle paths of 1.111 ns, with no
synchronizer, so skew between the two pins counts against them. Inside the
block a chain of delay buffers at the ``aclk`` root matches the ``aclk``
insertion delay to that of ``clk`` at the crossing registers. In the
``shift`` mode the tester drives both pins in phase at 100 MHz.

The insertion delays below are the mean clock arrivals at the block's
registers, measured from the pin. The chip balances the registers at the
other end of each port to them.

========  =======  =======  =======
Clock     SS (ps)  TT (ps)  FF (ps)
========  =======  =======  =======
``clk``   307.0    226.4    181.2
``aclk``  311.5    231.1    184.0
========  =======  =======  =======

The timing figures of the block were closed with the margins and the tree
figures below. The setup and hold uncertainties and the derates are those of
the constraints of both modes.

=============================  ======================================================
Item                           Value
=============================  ======================================================
Setup uncertainty              33 ps
Hold uncertainty               8 ps, also met at FF
Derates                        5% early and late on cells and nets, 10% on the macros
Clock skew at the registers    34.0 ps
Skew among the port registers  22.0 ps at FF, limit 55.6 ps
Clock slew                     29.7 ps at TT, limit 60 ps
Macro clock pins               on the leaves of the ``clk`` register tree
=============================  ======================================================

7 Resets
========

Each clock domain has its own synchronous, active-low reset, and each can be
asserted alone. ``rst_n`` is timed as an input of ``clk`` with 555 ps of
external delay and ``aresetn`` as an input of ``aclk`` with 1,110 ps, so the
chip must assert and release each synchronously with its clock. Edges k and
m are the ``clk`` edges at which ``rst_n`` is first sampled low and first
sampled high again, and j and n the ``aclk`` edges for ``aresetn``. The
table below gives the effect of each reset and what the ports accept during
and after it. The Capuchin-MMU specification, sections 2.2 and 2.3, and the
Capuchin-MMU interface, section 6, give the full behaviour.

+------------------+--------------------------------+------------------------------------+--------------------------------+
| Reset            | Effect                         | Ports during the reset             | After the reset                |
+==================+================================+====================================+================================+
| ``rst_n`` alone  | Clears the ERAT, the SLB, the  | The ready outputs of the lookup    | Requests are accepted from     |
|                  | 4,096 array valid bits, the    | and maintenance ports,             | edge m+2. A pending operation  |
|                  | pipelines, the miss            | ``wk_rsp_ready`` and               | is acknowledged once at edge   |
|                  | controllers, the crossbar, the | ``wk_req_valid`` are low at edges  | m+2, and the next operation is |
|                  | refill queue and the walk      | k+1 to m+1. A response registered  | accepted at edge m+6 at the    |
|                  | request register. Keeps the    | before the reset can still be      | earliest. Responses to walks   |
|                  | walk-id busy bits and a        | sampled at edges k+1 and k+2, and  | issued before the reset are    |
|                  | pending maintenance operation. | an acknowledge at edge k+1. A walk | accepted and dropped. Lookups  |
|                  | The ``aclk`` domain keeps all  | request not accepted by edge k is  | give fault 1 until slbmte      |
|                  | its registers.                 | withdrawn. AXI transfers continue. | writes a segment.              |
+------------------+--------------------------------+------------------------------------+--------------------------------+
| ``aresetn``      | Returns the AXI registers to   | The AXI ready outputs are low at   | The first AXI transfer is      |
| alone            | their reset values, PERR_LOG   | edges j+1 to n+1, and              | accepted at edge n+2. Lookup   |
|                  | and INJECT included. The       | ``axi_bvalid`` and ``axi_rvalid``  | responses sampled 12 or more   |
|                  | ``clk`` domain sees LPID       | at edges j+3 to n+1. A transfer    | ``clk`` cycles after edge j    |
|                  | return to 0 and ENABLE to 0x3, | without its response by edge j may | reflect the reset values.      |
|                  | with the effect of a           | be lost. The other ports are not   |                                |
|                  | configuration write, which     | affected, and no lookup is lost.   |                                |
|                  | flushes the ERAT and restarts  |                                    |                                |
|                  | the requests in flight.        |                                    |                                |
|                  | Nothing else is cleared.       |                                    |                                |
+------------------+--------------------------------+------------------------------------+--------------------------------+
| both together,   | Power-on reset. Also clears    | All of the above.                  | The walker must not answer a   |
| at least 8       | the walk-id busy bits and the  |                                    | walk issued before the         |
| ``clk`` cycles   | pending operation, which is    |                                    | power-on reset. The block      |
|                  | not acknowledged.              |                                    | needs a power-on reset after a |
|                  |                                |                                    | scan shift before it is used.  |
+------------------+--------------------------------+------------------------------------+--------------------------------+

8 Port budgets and hold
=======================

The port budgets are the external input and output delays of the functional
constraints. They count from the mean clock arrival at the block's registers
(section 6), so the registers at the other end of each port must be clocked
with the same insertion delay. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF. The setup
slacks are those of the routed block on the hand-off SPEF at the slow corner
(Capuchin-MMU specification, section 8.7).

===========================  =================  ==========  ===========  ======================  =======================
Ports                        Clock              Input (ps)  Output (ps)  Input setup slack (ps)  Output setup slack (ps)
===========================  =================  ==========  ===========  ======================  =======================
``ls0_``, ``ls1_``           ``clk``            445         445          245.7                   164.2
``mnt_``                     ``clk``            500         500          141.2                   172.4
``wk_``                      ``clk``            610         610          128.3                   161.3
``axi_``                     ``aclk``           1,110       1,110        809.0                   898.1
``rst_n``, ``aresetn``       ``clk``, ``aclk``  555, 1,110               322.4
``scan_en``, chains 0 to 14  ``clk``            555         555
chain 15                     ``aclk``           555         555
every port in ``shift``      both               4,000       4,000
===========================  =================  ==========  ===========  ======================  =======================

Every minimum input and output delay is 0 ps, and the block was closed for
hold with these values. An input may therefore change at the reference clock
edge, the mean register arrival of its clock, and no earlier. Run 10
measured the hold slacks below at the fast corner, where they are smallest.

===================================  ==================  ===========================
Ports                                Minimum delay (ps)  Worst hold slack at FF (ps)
===================================  ==================  ===========================
``ls0_``, ``ls1_`` inputs            0                   +5.8 (``ls0_req_ea[34]``)
``mnt_``, ``wk_``, ``rst_n`` inputs  0                   +5.8 or more¹
``axi_`` inputs                      0                   +7.7 (``axi_araddr[5]``)
outputs                              0                   +49.8 (``axi_rdata[27]``)
===================================  ==================  ===========================

¹ The hold report of run 10 lists only the worst input path of ``clk``,
which is a lookup input, so the figure of each of these ports alone is not
recorded.

The hold margin at the inputs is small. The chip's paths into the block must
keep their earliest arrival at or after the reference edge, with the chip's
own clock skew to the block counted in, and they are best checked with the
timing models and propagated clocks or with flat timing. Inputs are
registered at once and outputs come from registers, except the ready
outputs, which pass short logic after their registers.

9 Scan
======

All 13,606 flip-flops are scan flip-flops in 16 chains. Chain N runs from
``scan_in[N]`` to ``scan_out[N]``, whose pins are on the south edge. The
lengths come from the scan stitch log of run 10, and the scan shift
simulation traced every chain through the routed netlist. The scan flip-flop
of the kit has only an inverting output, so a chain with an odd number of
inversions delivers its pattern inverted. The chains are listed below, with
the centres of their pins.

=====  =================================  ==========  ===========  ========  ======  ========
Chain  Ports                              In, x (µm)  Out, x (µm)  Domain    Length  Inverted
=====  =================================  ==========  ===========  ========  ======  ========
0      ``scan_in[0]``, ``scan_out[0]``    20.652      149.964      ``clk``   901     yes
1      ``scan_in[1]``, ``scan_out[1]``    149.868     168.876      ``clk``   901     yes
2      ``scan_in[2]``, ``scan_out[2]``    168.684     157.644      ``clk``   901     yes
3      ``scan_in[3]``, ``scan_out[3]``    156.684     282.444      ``clk``   901     yes
4      ``scan_in[4]``, ``scan_out[4]``    281.196     139.596      ``clk``   901     yes
5      ``scan_in[5]``, ``scan_out[5]``    139.308     98.892       ``clk``   900     no
6      ``scan_in[6]``, ``scan_out[6]``    98.412      295.692      ``clk``   900     no
7      ``scan_in[7]``, ``scan_out[7]``    295.116     74.316       ``clk``   900     no
8      ``scan_in[8]``, ``scan_out[8]``    74.508      124.044      ``clk``   900     no
9      ``scan_in[9]``, ``scan_out[9]``    123.468     159.564      ``clk``   900     no
10     ``scan_in[10]``, ``scan_out[10]``  159.180     276.204      ``clk``   900     no
11     ``scan_in[11]``, ``scan_out[11]``  275.628     174.924      ``clk``   900     no
12     ``scan_in[12]``, ``scan_out[12]``  174.828     174.540      ``clk``   900     no
13     ``scan_in[13]``, ``scan_out[13]``  174.252     174.156      ``clk``   900     no
14     ``scan_in[14]``, ``scan_out[14]``  173.868     272.268      ``clk``   900     no
15     ``scan_in[15]``, ``scan_out[15]``  178.764     189.996      ``aclk``  101     yes
=====  =================================  ==========  ===========  ========  ======  ========

In the ``shift`` mode ``scan_en`` is 1 and the tester drives ``clk`` and
``aclk`` in phase at 100 MHz. Every port has 4,000 ps of external input and
output delay and 0 ps of minimum delay. Chain 15, the AXI ports and
``aresetn`` count from the ``aclk`` registers and every other port from the
``clk`` registers. The uncertainties are 33 ps for setup and 8 ps for hold.
Run 10 measured +5.51 ns of setup slack at SS and +5.8 ps of hold slack at
FF in this mode, and the scan shift simulation passed through all 16 chains
(1,891 shift cycles).

``scan_en`` itself is held constant in each mode, at 0 in ``func`` and at 1
in ``shift``, so its change between capture and shift is timed in neither.
The tester must let its buffer tree settle before the next clock edge. After
a shift the block needs a power-on reset before functional use.

10 Hand-off views
=================

``make views`` writes the hand-off views from the final database of
``make layout`` into ``build/views``. Each timing model and each set of
constraints is written in a session of its own, with the Liberty of one
corner loaded. The models of each mode are written from a copy of that
mode's constraints without the ``set_driving_cell`` lines, which the
build makes at run time, because a model would otherwise count the clock
pin's driver into every arc. The files are listed below.

==================================  =====================================================================
File                                View
==================================  =====================================================================
``capuchin_mmu.gds``                layout, merged with the cells' layouts
``capuchin_mmu.lef``                abstract with the pins on their layers, the supply straps on M9 and
                                    the obstructions of section 3
``capuchin_mmu.v``                  netlist of the routed block
``capuchin_mmu_func_slow.lib``      timing model of the ports in the ``func`` mode, SS, 0.63 V, 100 °C
``capuchin_mmu_func_typ.lib``       the same at TT, 0.70 V, 25 °C
``capuchin_mmu_func_fast.lib``      the same at FF, 0.77 V, 0 °C
``capuchin_mmu_shift_CORNER.lib``   the same three in the ``shift`` mode
``capuchin_mmu_slow.spef``          parasitics of the routed block for the maximum RC corner
``capuchin_mmu_fast.spef``          the same file for the minimum RC corner
``capuchin_mmu_MODE.sdc``           constraints of each mode (``func``, ``shift``), with the reference
                                    registers of the port budgets written out, in ps and fF
``pin_order.txt``                   the pin order of section 2
==================================  =====================================================================

The library in each model file has the file's name, so a top can load a
mode's three corners side by side. A model's arcs count from the clock at
the block's pin and include the insertion delay. With ideal clocks the
timer takes that delay off again, so a top must time the block with
propagated clocks. Its setup and hold checks include the block's derates
(5%, and 10% on the macros), while its clock-to-output arcs do not, so a
top applies its own cell derate to them. The port budgets of section 7
count from a reference register, so a top that times the model moves each
input delay later, and each output delay earlier, by that register's
clock arrival. The macros have a typical view only, which every corner
uses. Figures that rest on the macros' view are estimates.

The kit's extraction rules hold a single RC corner, so the block has one
extraction. The two SPEF files are copies of it under the names of the
slow and fast corners, and do not differ by any RC corner.

``make check-views`` reads the abstract back in OpenROAD and checks its
outline, its pins against the final DEF, the obstructions of every metal
layer and the bands. It compares the abstract's pins with those of the
final DEF, of the GDS (pin shapes on datatype 251 and labels on datatype 2
of each metal) and of the committed pin order file, in name, layer, shape
and direction, and routes the trial top of section 4. It then reads the three models of each mode in
OpenSTA, reports setup, hold and clock-to-output arcs of sampled ports at
each corner, and checks that every clock-to-output is shorter at FF than
at TT and shorter at TT than at SS.

Last, each model is checked against the block it stands for, at each mode
and corner. OpenSTA times the routed netlist with its SPEF and the same
copy of the constraints as the model, and then a top that holds only the
model, with the same port budgets. Both runs leave the ports undriven.
For each interface (``ls0_``, ``ls1_``, ``mnt_``, ``wk_``, ``axi_``,
``scan_`` and the two resets) the worst input and output setup and hold
slacks of the two runs must agree within 5 ps. Each port is also compared
on its own, and fails where it is timed in one run only or where the
model shows more than 5 ps more slack than the block. The run of the
block takes about a minute at each mode and corner, and ``make -j`` runs
them side by side.

In the ``shift`` mode every clock gate's test enable is held at 1.
OpenSTA then disables the gate's one arc that passes the rising clock
edge, because a conditioned falling arc applies, and clocks the gated
registers on the falling edge. The run of the block therefore leaves the
test enables of those gates free. The router's timer, which writes the
models, passes both edges.

``make check-views-defects`` gives the checks an abstract with an M7
obstruction across the bands, a fast model that is the slow one renamed,
typical ``shift`` models in which the setup arc of the binding reset input
is 10 ps longer or that of the other reset input 10 ps shorter, an
abstract without its M7 obstruction and an abstract with one pin moved. It
passes only when each of them fails.

11 Not checked
==============

The items below were not checked in run 10.

* No chip top has read the views. Only the trial top of section 4 has
  routed to the abstract.
* Orientations other than R0, and the abstract without a ``SYMMETRY``
  statement.
* The hand-off SPEF and SDC files themselves.
* The macros' timing at SS and FF and their layouts. Their views are
  typical only, and DRC and LVS take them as black boxes.
* DRC outside the 131 windows that the deck ran on, device extraction in
  LVS, and antenna rules, which the kit does not define.
* The change of ``scan_en`` between the modes (section 9).
* Dynamic IR drop and electromigration, for which the kit gives no current
  limits, and the drop of the chip's grid.
* The density of the bank logic in the placed block.

On a few single ports the models are more pessimistic than OpenSTA's
timing of the block by more than 5 ps, because the router's timer, which
wrote them, gives some cell arcs a longer delay (an AO32x1 on the
``axi_arvalid`` hold path and an OA332x1 on the ``wk_rsp_id[1]`` setup
path). These ports do not bind their interfaces, and ``make check-views``
reports them without failing.
