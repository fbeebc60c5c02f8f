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
and ``aclk``. The chip sees it through the views of section 8.

The outline below is that of sign-off run 9. The die and the core share
their origin, and the rows start 2.16 µm inside each edge of the die.

=========================  ===============================================
Item                       Value
=========================  ===============================================
Die                        302.616 x 203.310 µm (61,525 µm²)
Core                       298.296 x 198.990 µm
Origin                     lower left corner of the die, at (0, 0)
Orientation                R0
Placed cells, all kinds    68,798
Signal layers              M2 to M7 (M1 holds the cells' pins and rails)
Supply pin layer           M9
=========================  ===============================================

In R0 the lookup and maintenance ports lie on the west edge, toward the
load-store unit, and the walker port on the east edge, toward the nest. The
reserved bands (section 3) are symmetric about the vertical centre line of
the die, so a mirrored instance (MY) keeps them in place, but it swaps the
west and east ports and moves the M9 straps. The views have been checked in
R0 only.

2 Pins
======

Every signal pin is one minimum shape at the die edge, on the layer below.
The macros stand flush with the west, east and south edges of the core and
block M1 to M4 there, so no pin is lower than M5. The north edge has no
pins.

======  ======  ==============================================  =====  =====================
Edge    Layer   Interfaces                                      Pins   Shape (µm)
======  ======  ==============================================  =====  =====================
west    M6      ``ls0_``, ``ls1_``, ``mnt_``                    408    0.069 x 0.032
east    M6      ``wk_``                                         213    0.069 x 0.032
south   M5      ``axi_``, ``scan_``, ``clk``, ``rst_n``,        143    0.024 x 0.084
                ``aclk``, ``aresetn``
total                                                           764
======  ======  ==============================================  =====  =====================

The clock and reset pins stand in the middle 40 µm of the south edge, where
both clock trees start (in run 9 ``clk`` at x = 137.388 µm and ``aclk`` at
171.276 µm).

The pin placer orders the pins by their connections inside the block, so
bus bits are not in index order and the two lookup ports interleave. The
pin order file (``doc/pin_order.txt``) lists every port with its edge, its
order along that edge, its layer and the centre of its shape, followed by
the supply straps and the reserved bands. It is written from the final DEF
by ``make pin-order``, and it must be written again and passed on whenever
the layout changes.

3 Reserved M7 bands
===================

The core reserves one third of the M7 tracks for buses that cross the
block. They are four vertical bands over the whole height of the die, each
one twelfth of the die width, centred on the channels between the macro
columns of the four banks. Their positions in run 9 are listed below.

======  ==============  ==============  ===========
Band    From x (µm)     To x (µm)       Width (µm)
======  ==============  ==============  ===========
0       16.271          41.489          25.218
1       70.791          96.009          25.218
2       206.607         231.825          25.218
3       261.127         286.345          25.218
======  ==============  ==============  ===========

Routing blockages in the floorplan keep the block's own wires and vias out
of the bands, and its M7 power straps stop outside them. The abstract has
no M7 obstruction inside a band and obstructs M7 everywhere else, in five
rectangles beside and between the bands. ``make check-views`` confirms both
against the blockages of the final DEF. Every other metal layer (M1 to M6,
M8 and M9) is obstructed over the whole block, so the core's buses must
stay on M7 while they cross it and change layer outside it.

4 Supply and static IR drop
===========================

The supply pins are the block's M9 straps, which run vertically from y =
2.151 µm to 201.159 µm. Each net has 28 straps of 1.6 µm at a pitch of
10.8 µm, and each VDD strap lies 1.0 µm to the right of a VSS strap, the
first VSS strap at x = 5.360 µm (run 9). The pin order file lists every
strap. The core's grid must reach every strap of both nets. M8 carries the
block's own mesh and has no pins.

The requirements limit the static drop to 2% of the supply on each rail.
The drops of the core's grid and of the block's own grid add, so the 2%
counts from the core's supply to the block's cells and must be shared
between the two levels. The block's own drop is what the sign-off IR check
measures, with the supply held ideal on every M9 strap. The figures of
sign-off run 9 are below, at the typical supply of 0.70 V and with the
power of the testbench's workload.

=================  ==============================
Item               Run 9
=================  ==============================
Block power        114.9 mW
VDD drop           0.66% (4.63 mV), at the LRU macro of bank 0
VSS drop           0.80% (5.62 mV)
=================  ==============================

The block keeps its own drop within 1.5% of the supply (Capuchin-MMU
specification, section 8.6), so the core's grid may drop at most 0.5% at
the block's straps. Run 9 measured 0.80% at most, which would leave up to
1.2% to the core.

5 Clocks
========

The block has two clocks, which are synchronous to each other.

==========  ==========  =========  =========  ========================================================
Clock       Pin         ``func``   ``shift``  Source
==========  ==========  =========  =========  ========================================================
``clk``     ``clk``     1.111 ns   10 ns      core clock
``aclk``    ``aclk``    2.222 ns   10 ns      ``clk`` divided by 2 outside the block, rising edges
                                              aligned with those of ``clk`` at the block's pins
==========  ==========  =========  =========  ========================================================

Paths between the two clocks are timed as single-cycle paths of 1.111 ns,
with no synchronizer. The chip must therefore deliver the divided clock
itself, in its phase, to the ``aclk`` pin, with each rising edge arriving
together with a rising edge of ``clk`` at the ``clk`` pin. Skew between the
two pins counts against those paths. Inside the block the ``aclk`` root is
delayed to match the ``clk`` insertion delay at the crossing registers. In
the ``shift`` mode the tester drives both pins in phase at 100 MHz.

The insertion delays below are the mean clock arrivals at the block's
registers, from the pin, as measured by sign-off run 9.

==========  ==========  ==========  ==========
Clock       SS (ps)     TT (ps)     FF (ps)
==========  ==========  ==========  ==========
``clk``     307.0       226.4       181.2
``aclk``    311.5       231.1       184.0
==========  ==========  ==========  ==========

The same run measured 34.0 ps of clock skew at the registers and 22.0 ps
among the port registers. The timing models carry each clock's insertion
delay as clock-tree arcs of its pin.

6 Resets
========

Each clock domain has its own synchronous, active-low reset, and each can
be asserted alone. The reset pins are timed as inputs of their clocks
(section 7), so the chip must assert and release them synchronously with
``clk`` and ``aclk``. The table below summarizes the effect of each reset.
The edges and the port behaviour are specified in the Capuchin-MMU
specification, section 2, and the Capuchin-MMU interface, section 6.

====================  ==================================================  ===============================================
Reset                 Effect                                              Ports held off
====================  ==================================================  ===============================================
``rst_n`` alone       clears the ERAT, SLB, array valid bits and          ``ls*_req_ready``, ``mnt_req_ready``,
                      pipelines of the ``clk`` domain, and keeps the      ``wk_rsp_ready``, ``wk_req_valid``,
                      walk-id busy bits and a pending maintenance         ``ls*_rsp_valid``
                      operation, which is acknowledged after the reset
``aresetn`` alone     returns the AXI registers to their reset values,    ``axi_awready``, ``axi_wready``,
                      which the ``clk`` domain sees as a configuration    ``axi_arready``, ``axi_bvalid``,
                      write                                               ``axi_rvalid``
both together         power-on reset, at least 8 ``clk`` cycles long,     all of the above
                      which also clears the walk-id busy bits and the
                      pending operation without acknowledging it
====================  ==================================================  ===============================================

The walker must not answer a walk issued before a power-on reset, and the
block must receive a power-on reset after a scan shift before it is used.

7 Port budgets
==============

The budgets are the external input and output delays of the functional
constraints, listed below. They count from the mean clock arrival at the
block's registers (section 5), so the registers at the other end of each
port must be clocked with the same insertion delay. Every minimum delay is
0, every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is
loaded with 10 fF.

========================================  ==========  ===========  ============
Ports                                     Clock       Input (ps)   Output (ps)
========================================  ==========  ===========  ============
``ls0_``, ``ls1_``                        ``clk``     445          445
``mnt_``                                  ``clk``     500          500
``wk_``                                   ``clk``     610          610
``axi_``                                  ``aclk``    1,110        1,110
``rst_n``                                 ``clk``     555
``aresetn``                               ``aclk``    1,110
``scan_en``, scan chains 0 to 14          ``clk``     555          555
scan chain 15                             ``aclk``    555          555
every port in the ``shift`` mode          both        4,000        4,000
========================================  ==========  ===========  ============

In the ``shift`` mode the AXI port, ``aresetn`` and scan chain 15 count
from ``aclk`` and every other port from ``clk``. Inputs are registered at
once and outputs come from registers, except the ready outputs, which pass
short logic after their registers.

8 Hand-off views
================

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
layer and the bands. It then reads the three models of each mode in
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
and typical ``shift`` models in which the setup arc of the binding reset
input is 10 ps longer or that of the other reset input 10 ps shorter. It
passes only when each of them fails.

9 Open items
============

The block is signed off by run 9, and the views of this section were
written from the signed-off database in the same run. No top has read
them yet.

On a few single ports the models are more pessimistic than OpenSTA's
timing of the block by more than 5 ps, because the router's timer, which
wrote them, gives some cell arcs a longer delay (an AO32x1 on the
``axi_arvalid`` hold path and an OA332x1 on the ``wk_rsp_id[1]`` setup
path). These ports do not bind their interfaces, and ``make check-views``
reports them without failing.
