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

Every figure of these notes comes from sign-off run 14, a clean rebuild of
commit e2f2023 that ended with SIGNOFF PASS, unless the text names another
source. In run 14 the project's own checks, which ``make signoff`` runs
after the command, passed except the comparison of the timing models with
the routed block (section 10). Release 1.0 is commit ee17f07, which writes
the views with the router's timer set as section 10 gives. Its release run
16 rebuilt the same layout, byte for byte, with the same figures, and passed
every own check. Release 1.1 changes the error injection by an ECO on
that routed database and keeps its pins and outline. Section 11 gives the
figures that it changes, from its release run 20. The slow corner is SS at
0.63 V and 100 °C, the typical corner
TT at 0.70 V and 25 °C, and the fast corner FF at 0.77 V and 0 °C. Figures
that rest on the macros' typical-only timing views or on the estimated
macro powers are marked as estimates.

2 Outline and orientation
=========================

The outline was frozen with the RTL. The floorplan takes the die and the
core margin from the flow settings, and the floorplan check fails on a die
or rows that differ from them, so every run has the same outline
(Capuchin-MMU specification, section 8.1). The outline is listed below. The
die is the block's boundary, and the standard-cell rows stand 2.160 µm
inside each of its edges.

=======================  ==================================================================
Item                     Value
=======================  ==================================================================
Die                      302.616 x 203.310 µm (61,525 µm²)
Core                     298.296 x 198.990 µm, from (2.160, 2.160) to (300.456, 201.150)
Origin                   lower left corner of the die, at (0, 0)
Abstract                 ``CLASS BLOCK``, ``SIZE 302.616 BY 203.31``, ``FOREIGN`` at (0, 0)
Orientation checked      R0 only
Placed cells, all kinds  59,307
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
has no pins.

The floorplan places every pin by name from ordered groups of ports in the
flow settings, so the order is the same in every run and follows the data
flow (Capuchin-MMU specification, section 8.3). Within a group each bus
runs in index order, bit 0 first. Groups run from south to north on the
west and east edges and from west to east on the south edge, and they
stand 16 tracks apart. A pin takes every fourth track of its layer, which
is 0.256 µm on M6 and 0.192 µm on M5, so three free tracks lie between two
pins. The chip's router can then reach each pin straight along its track,
or land a via on it, with a free track on each side for the wires and via
enclosures of its neighbours. A track whose line would run into a supply
strap at the core's edge is skipped, together with one track of clearance,
so a few pitches within a group are wider. The edges are listed below. The
span is measured between the centres of the first and last pin of an edge.

=====  =====  ==================================================  ====  =============  ======================  ==========
Edge   Layer  Groups in order                                     Pins  Shape (µm)     Span (µm)               Pitch (µm)
=====  =====  ==================================================  ====  =============  ======================  ==========
west   M6     ``ls0`` request, ``ls0`` response, ``ls1``          408   0.070 x 0.032  y = 47.632 to 155.664    0.256
              request, ``ls1`` response, ``mnt`` request,
              ``mnt`` acknowledge
east   M6     ``wk`` request, ``wk`` response                     213   0.070 x 0.032  y = 74.128 to 129.168    0.256
south  M5     scan, clocks and resets, AXI write address, write   143   0.024 x 0.084  x = 143.724 to 175.692   0.192
              data, write response, read address, read data
total                                                             764
=====  =====  ==================================================  ====  =============  ======================  ==========

The shape of an M6 pin reaches 0.070 µm into the die and is one wire width
high, and that of an M5 pin is one wire width wide and reaches 0.084 µm into
the die. The west and east sequences are centred on the middle of the die's
height (y = 101.655 µm), where the street leads to the central column, and
both spans have their centre at y = 101.648 µm. On the south edge the group
of the clocks and resets stands on the die's centre line (x = 151.308 µm),
under the central column, with its centre 0.120 µm to the west of it. The
scan ports lie to its west and the AXI ports to its east, under the AXI
registers at the column's south end. Both clock trees start from these
pins. The centres of the clock, reset and scan enable pins are listed
below.

===========  =======
Pin          x (µm)
===========  =======
``scan_en``  143.724
``rst_n``    150.780
``clk``      150.972
``aclk``     151.404
``aresetn``  151.596
===========  =======

The pin order file (``doc/pin_order.txt``) lists every port with its edge,
its order along that edge, its layer and the centre of its shape, followed
by the supply straps and the openings of the abstract over the reserved
bands (section 4). ``make pin-order`` writes it from the final DEF, and it
must be written again and passed on whenever the layout changes. Run 14
wrote the same file as the one committed with commit e2f2023.

4 Reserved M7 bands
===================

The core reserves one third of the M7 tracks for buses that cross the block.
They are four vertical bands over the whole height of the die, each one
twelfth of the die width, centred on the channels between the macro columns
of the four banks. The block's routing blockages, and so the abstract's
openings in its M7 obstruction, reach 0.088 µm past each band edge. That is
the 0.072 µm spacing that M7 asks from wide metal such as an obstruction,
and half a wire, so a bus on any track whose centre lies in a band keeps its
spacing to the abstract (Capuchin-MMU specification, section 8.4). The bands
and the openings are listed below. The pin order file lists the openings.

====  ===========  =========  ==========  ===================  =================
Band  From x (µm)  To x (µm)  Width (µm)  Opening from x (µm)  Opening to x (µm)
====  ===========  =========  ==========  ===================  =================
0     16.271       41.489     25.218      16.183               41.577
1     70.791       96.009     25.218      70.703               96.097
2     206.607      231.825    25.218      206.519              231.913
3     261.127      286.345    25.218      261.039              286.433
====  ===========  =========  ==========  ===================  =================

Routing blockages in the floorplan keep the block's own wires and vias out
of the openings, and its M7 power straps stop outside them. In the final
layout the block's own M7 wires and vias stop at least 0.167 µm short of a
band and its M7 straps 0.5 µm. The abstract has no M7 obstruction inside an
opening and obstructs M7 everywhere else, in five rectangles beside and
between the openings. Every other metal layer (M1 to M6, M8 and M9) is
obstructed over the whole block, so the core's buses must stay on M7 while
they cross it and change layer outside it.

A trial top uses the abstract as a core would. It places the block in a die
5.76 µm larger on each side (314.136 x 214.830 µm), lays a straight M7 bus
from the south edge to the north edge on every track whose centre lies in
a band, and routes a net from the die edge to every signal pin of the
block. Four probe nets start south of the block, under the M7 obstruction,
and must go around it to the north edge. The detailed router then checks
every wire. The figures below are those of the trial top on the abstract of
run 14.

==================================================  ===================================
Figure                                              Value
==================================================  ===================================
M7 tracks over the block                            4,728
Tracks with their centre in an opening              1,588
Tracks with their centre in a band                  1,578
Buses laid, by band                                 1,578 (395, 394, 395, 394)
Block pins reached from the die edge                764 of 764, in 14 groups
Probe nets routed around the block                  4 of 4
Router violations                                   0
Top M7 wire over the block outside the openings     0
==================================================  ===================================

Every band track carries a bus. The outermost buses keep 0.073 µm from the
obstruction, against the 0.072 µm of wide-metal spacing. The 10 tracks of
an opening that lie outside the band would come too close to the
obstruction and carry no bus. The buses are laid as straight wires on
assigned tracks, because the global router keeps part of each gcell's
tracks free and does not fill a band by itself.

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
layers can meet the block only on its pins. Inside the block the M5 straps
stand clear of the macros' pin edges, so that the vias to the macro pins
have room. The floorplan chose the M5 offset of 3.276 µm, at which every M5
strap stands at least 0.468 µm from a macro signal pin, and it stops when no
offset gives 0.2 µm. The M8 and M9 straps carry only the mesh above M7 and
are not held clear of the pin edges (Capuchin-MMU specification, section
8.5).

The requirements limit the static drop to 2% of the supply on each rail. The
drops of the chip's grid and of the block's own grid add, so the 2% counts
from the chip's supply to the block's cells. The block's own drop below is
measured with the supply held ideal on every M9 strap, at the typical supply
of 0.70 V, where 2% is 14.0 mV, with the power of the testbench's workload,
114.8 mW. The macro powers rest on the requirements' estimates, so these
figures are estimates.

=====================================  ======================================  ===================
Item                                   VDD                                     VSS
=====================================  ======================================  ===================
Block's own drop                       0.68% (4.78 mV)                         0.82% (5.71 mV)
Worst point                            input buffer of ``mnt_req_data[12]``    LRU macro of bank 0
                                       at the west core edge
Left to the chip's grid in run 14      1.32% (9.22 mV)                         1.18% (8.29 mV)
Block's design share                   1.5% (10.5 mV)                          1.5% (10.5 mV)
Left to the chip's grid by that share  0.5% (3.5 mV)                           0.5% (3.5 mV)
=====================================  ======================================  ===================

The block holds its own drop within 1.5% of the supply (Capuchin-MMU
specification, section 8.6), so the chip may always take 0.5% at the block's
straps. The larger share of run 14 holds only for this layout and this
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
``clk``   267.5    199.8    161.8
``aclk``  256.4    189.2    149.4
========  =======  =======  =======

The ``clk`` tree keeps the tree builder's own buffers and clusters. It runs
from the pin up the central column to a buffer at the die's centre and
branches there, and the clock pins of the 20 macros are sinks of its
clusters (Capuchin-MMU specification, section 8.9). The flow stops at the
clock-tree stage when its estimate passes the budget below, and the
sign-off run measures the tree again.

==========================================  ======  ======================  ==========================
Figure, SS                                  Budget  Clock-tree stage, est.  Sign-off run 14
==========================================  ======  ======================  ==========================
Mean insertion at the registers             320 ps  268.5 ps                267.5 ps
Spread of arrivals                          45 ps   23.2 ps                 35.4 ps (clock skew)
Macro clock pin from the register mean      30 ps   +8.3 ps                 not measured
==========================================  ======  ======================  ==========================

The timing figures of the block were closed with the margins and the tree
figures below. The setup and hold uncertainties and the derates are those of
the constraints of both modes.

=============================  ======================================================
Item                           Value
=============================  ======================================================
Setup uncertainty              33 ps
Hold uncertainty               8 ps, also met at FF
Derates                        5% early and late on cells and nets, 10% on the macros
Clock skew at the registers    35.4 ps
Skew among the port registers  17.6 ps for ``clk`` at SS (limit 55.6 ps), 1.1 ps for ``aclk``
Clock slew                     28.7 ps at TT, limit 60 ps
Macro clock pins               on the leaves of the ``clk`` register tree
``aclk`` root                  8 delay cells ahead of the ``aclk`` tree
=============================  ======================================================

7 Resets
========

Each clock domain has its own synchronous, active-low reset, and each can be
asserted alone, spaced from the other as the Capuchin-MMU interface, section
6, gives. ``rst_n`` is timed as an input of ``clk`` with 555 ps of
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
slacks below are those of the routed block of run 14 on the hand-off SPEF
at the slow corner, as ``make stage-timing`` reports them from its final
database (Capuchin-MMU specification, section 8.7).

===========================  =================  ==========  ===========  ======================  =======================
Ports                        Clock              Input (ps)  Output (ps)  Input setup slack (ps)  Output setup slack (ps)
===========================  =================  ==========  ===========  ======================  =======================
``ls0_``, ``ls1_``           ``clk``            445         445          214.1                   169.8
``mnt_``                     ``clk``            500         500          164.6                   195.3
``wk_``                      ``clk``            610         610          146.3                   160.9
``axi_``                     ``aclk``           1,110       1,110        829.5                   890.5
``rst_n``, ``aresetn``       ``clk``, ``aclk``  555, 1,110               312.8
``scan_en``, chains 0 to 14  ``clk``            555         555
chain 15                     ``aclk``           555         555
every port in ``shift``      both               4,000       4,000
===========================  =================  ==========  ===========  ======================  =======================

The worst inputs are ``ls0_req_valid``, ``mnt_req_valid``, ``wk_rsp_id[1]``,
``axi_arvalid`` and ``rst_n``, and the worst outputs ``ls0_req_ready``,
``mnt_req_ready``, ``wk_rsp_ready`` and ``axi_arready``. The sign-off
command extracts its own parasitics, and with them the worst setup slack of
the block is +123.8 ps at SS.

Every minimum input and output delay is 0 ps, and the block was closed for
hold with these values. An input may therefore change at the reference clock
edge, the mean register arrival of its clock, and no earlier. The hold
slacks below were measured by the sign-off command in run 14 at the fast
corner, where they are smallest. They come from its report of the worst
hold path of every endpoint. An input's figure is the worst of the
endpoints whose worst path starts at that input, and an output's figure is
that of the output itself.

=================================  ==================  =======================================
Ports                              Minimum delay (ps)  Worst hold slack at FF (ps)
=================================  ==================  =======================================
``ls0_`` inputs                    0                   +18.3 (``ls0_req_ea[38]``)
``ls1_`` inputs                    0                   +24.2 (``ls1_req_ea[39]``)
``mnt_`` inputs                    0                   +22.1 (``mnt_req_data[59]``)
``wk_`` inputs                     0                   +26.9 (``wk_rsp_entry[33]``)
``axi_`` inputs                    0                   +8.2 (``axi_araddr[11]``)
``rst_n``                          0                   +34.2
``aresetn``                        0                   +12.2
``scan_in``                        0                   +10.7 (``scan_in[15]``)
``scan_en``, ``shift`` mode        0                   +73.5 (run 18), +73.4 (run 20)¹
``ls0_`` outputs                   0                   +48.1 (``ls0_rsp_ra[0]``)
``ls1_`` outputs                   0                   +47.7 (``ls1_rsp_ra[10]``)
``mnt_`` outputs                   0                   +49.2 (``mnt_ack_valid``)
``wk_`` outputs                    0                   +77.2 (``wk_req_data[60]``)
``axi_`` outputs                   0                   +48.4 (``axi_arready``)
``scan_out``                       0                   +76.1 (``scan_out[15]``)
=================================  ==================  =======================================

¹ ``scan_en`` is held at 0 in the ``func`` mode, and timed in the
``shift`` mode since release 1.1 (section 9). Its figure is that of
``make scan-enable-timing`` on the routed netlist of the run named. The
report keeps one path for each endpoint, so a port whose every endpoint
has a worse path from elsewhere would go unrecorded. Every other port
group above has a figure.

The worst hold slack of the block is +8.2 ps at FF, on the input
``axi_araddr[11]``, in both modes, and the ``shift`` mode has the same hold
figures as ``func``.

The hold margin at the inputs is small. The chip's paths into the block must
keep their earliest arrival at or after the reference edge, with the chip's
own clock skew to the block counted in, and they are best checked with the
timing models and propagated clocks or with flat timing. Inputs are
registered at once and outputs come from registers, except the ready
outputs, which pass short logic after their registers.

9 Scan
======

All 13,606 flip-flops are scan flip-flops in 16 chains. Chain N runs from
``scan_in[N]`` to ``scan_out[N]``, whose pins stand side by side near the
middle of the south edge. The stitch keeps the flip-flops behind each clock
gate together in one chain, orders these groups by their centres and the
flip-flops of each group by place (Capuchin-MMU specification, section
8.10). The chain order therefore differs from that of run 10, while the
lengths are unchanged. The lengths come from the scan
stitch log of run 14, and the scan shift simulation traced every chain
through the routed netlist. The scan flip-flop of the kit has only an
inverting output, so a chain with an odd number of inversions delivers its
pattern inverted. The chains are listed below, with the centres of their
pins.

=====  =================================  ==========  ===========  ========  ======  ========
Chain  Ports                              In, x (µm)  Out, x (µm)  Domain    Length  Inverted
=====  =================================  ==========  ===========  ========  ======  ========
0      ``scan_in[0]``, ``scan_out[0]``    143.916     147.132      ``clk``   901     yes
1      ``scan_in[1]``, ``scan_out[1]``    144.108     147.324      ``clk``   901     yes
2      ``scan_in[2]``, ``scan_out[2]``    144.300     147.516      ``clk``   901     yes
3      ``scan_in[3]``, ``scan_out[3]``    144.492     147.708      ``clk``   901     yes
4      ``scan_in[4]``, ``scan_out[4]``    144.684     147.900      ``clk``   901     yes
5      ``scan_in[5]``, ``scan_out[5]``    144.876     148.092      ``clk``   900     no
6      ``scan_in[6]``, ``scan_out[6]``    145.068     148.284      ``clk``   900     no
7      ``scan_in[7]``, ``scan_out[7]``    145.260     148.476      ``clk``   900     no
8      ``scan_in[8]``, ``scan_out[8]``    145.452     148.668      ``clk``   900     no
9      ``scan_in[9]``, ``scan_out[9]``    145.644     148.860      ``clk``   900     no
10     ``scan_in[10]``, ``scan_out[10]``  145.980     149.052      ``clk``   900     no
11     ``scan_in[11]``, ``scan_out[11]``  146.172     149.244      ``clk``   900     no
12     ``scan_in[12]``, ``scan_out[12]``  146.364     149.436      ``clk``   900     no
13     ``scan_in[13]``, ``scan_out[13]``  146.556     149.628      ``clk``   900     no
14     ``scan_in[14]``, ``scan_out[14]``  146.748     149.820      ``clk``   900     no
15     ``scan_in[15]``, ``scan_out[15]``  146.940     150.012      ``aclk``  101     yes
=====  =================================  ==========  ===========  ========  ======  ========

In the ``shift`` mode the tester drives ``clk`` and
``aclk`` in phase at 100 MHz. Every port has 4,000 ps of external input and
output delay and 0 ps of minimum delay. Chain 15, the AXI ports and
``aresetn`` count from the ``aclk`` registers and every other port from the
``clk`` registers. The uncertainties are 33 ps for setup and 8 ps for hold.
Run 14 measured +5.51 ns of setup slack at SS and +8.2 ps of hold slack at
FF in this mode, and the scan shift simulation passed through all 16 chains
(1,891 shift cycles).

``scan_en`` is held at 0 in the ``func`` mode. In the ``shift`` mode it is
not held since release 1.1, because the tester switches it between shift
and capture on the shift clock, and its setup and hold are timed at every
scan flip-flop and clock gate test enable under the 4,000 ps budget of the
other ports. The sign-off of both releases times these paths. The figures
of ``make scan-enable-timing`` are listed below.

=====================================  ===================  ===================
``scan_en`` paths, ``shift`` mode      Release 1.0, run 18  Release 1.1, run 20
=====================================  ===================  ===================
Endpoints timed                        13,834               13,839
Worst setup slack, SS                  +5.359 ns            +5.359 ns
Worst hold slack at a flip-flop, FF    +73.5 ps             +73.4 ps
Worst hold slack at a clock gate, FF   +163.8 ps            +163.9 ps
=====================================  ===================  ===================

After a shift the block needs a power-on reset before functional use.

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
                                    the obstructions of section 4
``capuchin_mmu.v``                  netlist of the routed block
``capuchin_mmu_func_slow.lib``      timing model of the ports in the ``func`` mode, SS, 0.63 V, 100 °C
``capuchin_mmu_func_typ.lib``       the same at TT, 0.70 V, 25 °C
``capuchin_mmu_func_fast.lib``      the same at FF, 0.77 V, 0 °C
``capuchin_mmu_shift_slow.lib``     timing model of the ports in the ``shift`` mode, SS, 0.63 V, 100 °C
``capuchin_mmu_shift_typ.lib``      the same at TT, 0.70 V, 25 °C
``capuchin_mmu_shift_fast.lib``     the same at FF, 0.77 V, 0 °C
``capuchin_mmu_slow.spef``          parasitics of the routed block for the slow corner
``capuchin_mmu_fast.spef``          the same file under the name of the fast corner
``capuchin_mmu_MODE.sdc``           constraints of each mode (``func``, ``shift``), with the reference
                                    registers of the port budgets written out, in ps and fF
``pin_order.txt``                   the pin order of section 3
==================================  =====================================================================

The library in each model file has the file's name, so a top can load a
mode's three corners side by side. A model's arcs count from the clock at
the block's pin and include the insertion delay. With ideal clocks the
timer takes that delay off again, so a top must time the block with
propagated clocks. Its setup and hold checks include the block's derates
(5%, and 10% on the macros), while its clock-to-output arcs do not, so a
top applies its own cell derate to them. The port budgets of section 8
count from a reference register, so a top that times the model moves each
input delay later, and each output delay earlier, by that register's
clock arrival. The macros have a typical view only, which every corner
uses. Figures that rest on the macros' view are estimates.

The kit's extraction rules hold a single RC corner, so the block has one
extraction. The two SPEF files are copies of it under the names of the
slow and fast corners, and do not differ by any RC corner.

``make check-views`` reads the abstract back in OpenROAD and checks its
outline, its pins against the final DEF, the obstructions of every metal
layer and the openings over the bands. It compares the abstract's pins
with those of the final DEF, of the GDS (pin shapes on datatype 251 and
labels on datatype 2 of each metal) and of the committed pin order file, in
name, layer, shape and direction, and checks the order of the pin order
file (``scripts/check_pins.py``). It routes the trial top of section 4
(``scripts/trial_top.tcl``). It then reads the three models of each mode in
OpenSTA, reports setup, hold and clock-to-output arcs of sampled ports at
each corner, and checks that every clock-to-output is shorter at FF than
at TT and shorter at TT than at SS.

Last, each model is checked against the block it stands for, at each mode
and corner (``scripts/check_model_slack.tcl``). OpenSTA times the routed
netlist with its SPEF and the same copy of the constraints as the model,
and then a top that holds only the model, with the same port budgets. Both
runs leave the ports undriven. For each interface (``ls0_``, ``ls1_``,
``mnt_``, ``wk_``, ``axi_``, ``scan_`` and the two resets) the worst input
and output setup and hold slacks of the two runs must agree within 5 ps.
Each port is also compared on its own, and fails where it is timed in one
run only or where the model shows more than 5 ps more slack than the
block. The run of the block takes about a minute at each mode and corner,
and ``make -j`` runs them side by side.

In run 14 the checks of the abstract, of the pins in the four views and
the pin order, the trial top and the corner order of the models passed,
and the model comparison failed on one interface. At SS the worst input
setup slack of the ``wk_`` interface was 6.93 ps smaller in the model than
in the block, in both modes, against the limit of 5 ps, and single ports
differed by up to 8.94 ps (the hold of ``axi_arvalid``). The router's
timer, which writes the models, times the inputs of a gate that carry one
signal as switching together, and so took the conditional arcs of an
``OA332x1`` cell on the path from ``wk_rsp_id[1]`` (``u_walker._3891_``,
63.2 against 56.4 ps from ``A2`` to ``Y`` at SS) slower than OpenSTA, the
timer of the sign-off command and of the comparison, which takes them one
by one. The models are now written with the router's timer set to take
them one by one too, as sign-off does. On the same routed block every
interface then agrees within 0.88 ps at each mode and corner, and every
single port within 0.88 ps (``mnt_req_ready`` setup at SS), so the
comparison passes. Release run 16 built and checked the views so.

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
passes only when each of them fails. It is not part of ``make signoff``
and did not run in run 14. Run on the same views of commit e2f2023, it
found all seven defects.

11 Release 1.1
==============

Release 1.1 changes the error injection by an engineering change order on
release 1.0's routed database (Capuchin-MMU releases, section 5). Its
outline, pins, pin order, M7 bands and obstructions are those of release
1.0. ``make check-eco-abstract`` finds the pins and obstructions of the two
abstracts equal, and the committed pin order holds for the views of both.
``make eco-views`` writes the views of section 10 from the ECO database
into ``build/eco1/views``, and ``make eco-check-views`` runs the checks of
section 10 on them. The figures that the chip sees change as listed below,
from release run 20.

===============================  ===========================  =========================================
Figure                           Release 1.0, run 16          Release 1.1, run 20
===============================  ===========================  =========================================
Worst setup slack, ``func``, SS  +123.8 ps                    +111.5 ps
Worst hold slack, FF             +8.2 ps, ``axi_araddr[11]``  +7.6 ps, scan link into ``u_miss1.reset``
Scan chains 0, 5 and 15          901, 900 and 101 long        903, 902 and 102 long
Chain 15 output                  inverted                     as shifted in
Timing models against the block  within 0.88 ps               within 0.96 ps
===============================  ===========================  =========================================

The five registers that release 1.1 adds are clocked from leaves of the
``clk`` and ``aclk`` trees and lie in chains 0, 5 and 15, just ahead of
the registers given in the run record. Every other chain, and the order of
every released register within its chain, is unchanged.

12 Release 1.2
==============

Release 1.2 adds 68 clusters of spare cells to release 1.1's routed
database and changes nothing else (Capuchin-MMU releases, section 6, and
specification, section 8.12). Its logic, outline, pins, pin order, M7
bands and obstructions are those of release 1.1. ``make
check-spare-abstract`` finds the pins and obstructions of its abstract
equal to release 1.0's. ``make spare-views`` writes the views of section
10 into ``build/eco2/views``, and ``make spare-check-views`` runs the
checks of section 10 on them. The figures that the chip sees change as
listed below, from sign-off runs 20 and 23, which release run 24 repeated.

===============================  ===================  ===================
Figure                           Release 1.1, run 20  Release 1.2, run 23
===============================  ===================  ===================
Worst setup slack, ``func``, SS  +111.5 ps            +109.5 ps
Worst hold slack, FF             +7.6 ps              +7.6 ps
Port skew, ``clk``, SS           17.57 ps             17.58 ps
Power at TT (estimate)           114.807 mW           114.810 mW
Scan chains                      unchanged            unchanged
Timing models against the block  within 0.96 ps       within 0.96 ps
===============================  ===================  ===================

Each cluster holds 4 ``INVx1``, a ``BUFx2`` and a ``BUFx4``, 3 ``NAND2x1``
and 3 ``NOR2x1``, 2 ``NAND3x1`` and 2 ``NOR3x1``, one each of ``AOI21x1``,
``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``, 2
``SDFHx1`` scan flip-flops, 2 ``TIELOx1`` and a ``TIEHIx1``. A cell is
named ``spare_cNN_KIND_I``, its tie net ``spare_cNN_low_0``,
``spare_cNN_low_1`` or ``spare_cNN_high``. The clusters stand around the
centres below, their cells within 5.1 µm of them.

============  ============================  ==========================  ==========================================
Clusters      Region                        x (µm)                      y (µm)
============  ============================  ==========================  ==========================================
c00 to c02    bank 0 street                 19.4, 28.9, 46.7            101.7
c03 to c08    bank 0 channel                28.9                        16.2, 44.2, 72.2, 131.1, 159.1, 187.1
c09 to c11    bank 1 street                 59.4, 83.4, 101.2           101.7
c12 to c17    bank 1 channel                83.4                        16.2, 44.2, 72.2, 131.1, 159.1, 187.1
c18 to c20    bank 2 street                 201.4, 219.2, 243.3         101.7
c21 to c26    bank 2 channel                219.2                       16.2, 44.2, 72.2, 131.1, 159.1, 187.1
c27 to c29    bank 3 street                 255.9, 273.7, 283.2         101.7
c30 to c35    bank 3 channel                273.7                       16.2, 44.2, 72.2, 131.1, 159.1, 187.1
c36 to c67    centre column, rows of four   120.4, 141.0, 161.6, 182.2  14.6 to 188.7, every 24.87 from the south
============  ============================  ==========================  ==========================================

A metal-only fix on release 1.2 keeps every base layer, so the chip's
base-layer masks stay as they are. The chip team makes it on the block's
routed database or on its DEF, in the router of its choice:

#. Map the change onto spare kinds within 33.5 µm of its logic, the reach
   that the block's worst path can spend (specification, section 8.12.1).
#. Cut the wire or via that ties each used spare input, route those inputs
   and the spare outputs, and cut each moved released input from its old
   net. An unused input stays tied or moves to the cluster's other tie
   net, as the table of specification section 8.12.3 says.
#. Put a spare flip-flop's CLK on a leaf net of its clock that no clock
   gate holds, its SE on the scan enable net of a register on that leaf,
   and insert it in that register's chain, which grows by one and inverts
   once more. The chain lengths of section 9 then change. In 23 of the 68
   clusters the nearest ungated ``clk`` leaf lies beyond the reach, up to
   84.8 µm away, so the branch to it needs a check of its skew and of
   hold (design review, finding E1).
#. Time the block again at both corners and both modes, and write its
   views again. The abstract does not change.

The clusters whose nearest clock pin on an ungated ``clk`` leaf lies
beyond the reach are listed below with that distance, from the stage's
list of release run 24. A clock gate's own CLK pin counts, since it sits
on an ungated leaf.

====================================================  =========================
Clusters                                              Nearest ungated pin (µm)
====================================================  =========================
c26, c03, c30                                         84.8, 80.2, 76.8
c36, c64, c35, c67, c12                               71.1, 68.1, 67.2, 63.6, 62.5
c08, c37, c25, c31, c04                               58.7, 58.6, 56.6, 55.4, 52.1
c39, c66, c40, c65, c38, c17, c60                     49.1, 49.0, 48.0, 47.6, 46.5, 43.6, 43.3
c34, c63, c13                                         39.1, 36.5, 34.4
====================================================  =========================

13 Release 1.3
==============

Release 1.3 fixes review finding D3 on release 1.2's routed database in
the V1, M2, V2 and M3 masks alone (Capuchin-MMU releases, section 7, and
specification, section 8.13). Every base layer, M1 and every layer from V3
up keep their shapes, so the chip's masks change only in those four. Its
outline, pins, pin order, M7 bands and obstructions are those of release
1.2, and ``make check-fix-abstract`` finds the pins and obstructions of
its abstract equal to release 1.0's. ``make fix-views`` writes the views
of section 10 into ``build/eco3/views``, and ``make fix-check-views`` runs
the checks of section 10 on them. The figures that the chip sees change as
listed below, from release runs 24 and 29.

===============================  ===================  ===================
Figure                           Release 1.2, run 24  Release 1.3, run 29
===============================  ===================  ===================
Worst setup slack, ``func``, SS  +109.5 ps            +109.5 ps
Worst hold slack, FF             +7.6 ps              +7.6 ps
Port skew, ``clk``, SS           17.58 ps             17.58 ps
Power at TT (estimate)           114.810 mW           114.810 mW
Scan chains                      unchanged            unchanged
Timing models against the block  within 0.96 ps       within 0.96 ps
===============================  ===================  ===================

``make fix-view-changes`` compares each view with release 1.2's by
content. The netlist differs in four instances, the three spares now on
the new nets ``d3_busy``, ``d3_settled`` and ``d3_hold`` and
``u_walker._3539_`` with pin C moved. The SPEF has the three new nets,
the nine changed nets with their new capacitance and 291 other nets
whose coupling to the new wires moves their capacitance by 0.16 fF at
most. The GDS differs in V1, M2, V2 and M3 alone. The abstract has the
same pins and obstructions and the SDC is the same. The Liberty models
keep every arc, and their values move by 0.24 ps or less, except the
clock-to-output of ``ls1_req_ready`` at the typical and fast corners,
which moves by up to 2.3 ps because its path reads ``mnt_busy``, whose
net now drives 14 µm more wire and the fix's inverter. The spares
``spare_c51_inv_1``, ``spare_c51_xor2_0`` and ``spare_c51_nand3_0`` are
used, and cluster c51 keeps its other 21 spares. Every logic cell still
has a spare of each kind within 33.5 µm (``make fix-coverage``).

14 The 1.0 GHz grade
====================

The 1.0 GHz grade, ``capuchin_mmu_1ghz`` (Capuchin-MMU releases, section
8, and specification, section 8.7.1), has release 1.3's function and the
footprint, pins and pin order of release 1.0, so it takes the same place
in the core floorplan. ``make grade-pin-order`` finds its pin order equal
to release 1.0's committed one (764 ports) and its abstract's size, 766
pins and 30 obstruction statements equal to release 1.0's, the four M7
bands and the M9 supply pins included. Its scan chains, reset and port
groups are those of sections 7 to 9, with the 16 chains of 900 or 901
flip-flops.

What differs for the chip is its timing and power. Its views are written
by ``make grade-views`` into ``build/1ghz/views`` and are the grade's
own; release 1.3's views do not describe it.

* Clocks: ``clk`` at 1.000 ns and ``aclk`` at 2.000 ns, ``clk`` divided by
  two, synchronous as before. The mean insertion at the registers is
  284.9 ps for ``clk`` and 292.8 ps for ``aclk`` at SS, 212.5 and 217.8
  ps at TT and 171.5 and 173.4 ps at FF (sign-off run 38). The port
  registers of ``clk`` lie within 15.7 ps of their mean at SS.
* Port budgets: the external delays stay those of section 8 (445, 500,
  610 and 1,110 ps), so the block keeps 522 ps inside for the load-store
  ports, 467 ps for the maintenance ports, ``rst_n`` and the scan ports,
  357 ps for the walker ports and 857 ps for the AXI ports. The worst
  input and output slacks at SS in the flow's timer are
  ``wk_rsp_entry[45]`` +125.6 ps and ``wk_req_valid`` +159.6 ps (run 38).
* Liberty: ``capuchin_mmu_func_slow.lib``, ``_typ`` and ``_fast`` and the
  ``shift`` ones, timed at 1,000 and 2,000 ps; every port agrees with the
  routed block within 0.89 ps in both modes at the three corners (``make
  grade-check-views``). The SDC files and the SPEF are the grade's.
* Power: 127.9 mW at TT on the bench's workload at 1.0 GHz, against 114.8
  mW for release 1.3 at 900 MHz, an estimate on typical-only macro views.
  The static IR drop is 0.90% on VSS and 0.73% on VDD with the macros at
  3.34 and 0.45 mW, an estimate, within the block's share of 1.5%
  (run 38). SLVT cells make up 24.7% of the logic cells.
* Hold: +6.6 ps at FF at worst, on the write data of
  ``u_bank2.u_way3.u_ram``, thinner than release 1.3's +7.6 ps (run 38).

15 The low-power revision
=========================

The low-power revision of the grade, ``capuchin_mmu_1ghz_lp`` (Capuchin-MMU
releases, section 9, and specification, section 8.7.2), has the grade's
function, clocks, port budgets, footprint, pins and pin order, so it takes
the grade's place in the core floorplan and the chip may choose either.
Its pin order equals release 1.0's committed one (764 ports), and its
abstract's size, 766 pins and 30 obstruction statements equal release
1.0's. The abstract adds obstructions over the whole block on the implant
layers ``RVTN`` and ``RVTP`` of its RVT cells, which hold no routing. Its
views are written by ``make lp-views`` into ``build/1ghz_lp/views``.

* Clocks: the mean insertion at the registers is 290.9 ps for ``clk`` and
  295.4 ps for ``aclk`` at SS, 219.3 and 220.1 ps at TT and 178.3 and
  175.4 ps at FF (sign-off run 45). The port registers of ``clk`` lie
  within 16.7 ps of their mean at SS.
* Liberty: the revision's own models at SS, TT and FF in both modes, with
  its leakage. The block's standard cells leak 903.7 µW at SS and 100 °C
  (59.6% below the grade), and their logic power at TT on the workload is
  4.767 mW (14.1% below the grade); with the macros' estimates the power
  at TT is 127.1 mW. The static IR drop is 0.90%, an estimate.
* Cells: 49.7% of the logic cells are RVT, 4.7% SLVT and the rest LVT.
  The clock tree, the clock gates, the registers and the spares keep the
  grade's types.
* Hold: +7.4 ps at FF at worst (run 45).

16 Release 1.6
==============

Release 1.6 (Capuchin-MMU releases, section 10) corrects one assertion of
``u_maint`` in the RTL and changes nothing that the chip sees. Its
netlists and routed databases are those of release 1.3, the 1.0 GHz grade
and the low-power revision, byte for byte, so the views of sections 13 to
15 serve it unchanged. A chip simulation that reads the block's RTL takes
release 1.6's sources, which ``make mend-sources`` writes under
``build/eco4/rtl``, because the assertion of earlier releases stops a
simulation at a legal one-cycle ``rst_n`` that meets an operation's
acceptance.

17 Not checked
==============

The items below were not checked in the release.

* The timing models follow the sign-off timer and take the inputs of a gate
  that carry one signal one by one. The router's own timing takes them as
  switching together, which is up to 7 ps slower on some complex gates,
  and a top that cares for that effect must time the block flat.
* No chip top has read the views. Only the trial top of section 4 has
  routed to the abstract.
* Orientations other than R0, and the abstract without a ``SYMMETRY``
  statement.
* The hand-off SPEF and SDC files themselves.
* The macros' timing at SS and FF and their layouts. Their views are
  typical only, and DRC and LVS take them as black boxes.
* DRC outside the 131 of the die's 651 windows that the deck ran on,
  device extraction in LVS, and antenna rules, which the kit does not
  define.
* Dynamic IR drop and electromigration, for which the kit gives no current
  limits, and the drop of the chip's grid.
* The density of the bank logic in the placed block.
* The distance of the farthest macro clock pin from the register mean,
  which only the clock-tree stage estimates (section 6).
* The hold slack of an input at an endpoint that has a worse hold path
  from elsewhere, which the sign-off report does not keep (section 8).
