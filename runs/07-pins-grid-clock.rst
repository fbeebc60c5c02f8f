.. ------------------------------------------------------------------
.. 07-pins-grid-clock.rst  Frozen outline, designed pins, grid, clock tree
.. ------------------------------------------------------------------

=================================================================
Runs 11 to 13: frozen outline, designed pins, grid and clock tree
=================================================================

Four changes to the floorplan and the clock structure were judged in these
runs. The RTL did not change. Each layout ran with 8 threads, and the
figures of the flow come from its stage reports (``flow/report.tcl``, the
worst path of each port group and the routed wire length).

1 Outline and pins
==================

Run 10 derived the die from the synthesized cell area at every run, and its
pin placer chose pins for wire length alone. The west edge started
``ls0_req_ea[60]``, ``[58]``, ``[41]`` and then mixed in ``ls1_req_ea``,
with pins on every second M6 track. The floorplan now takes the frozen die
and core margin from the settings, and places each pin by name from ordered
groups (specification, section 8.3): every fourth track, buses in index
order, groups 16 tracks apart, no track that runs into a strap at the core
edge. Run 11 routed this floorplan with run 10's scan order and tree. The
port paths and wire length of the routed block are listed below, setup at
the slow corner and hold at the fast one, against run 10's database read by
the same script.

===================  ==================  ==================  ==================
Port group           Run 10 (ps)         Run 11, pins (ps)   Run 13, final (ps)
===================  ==================  ==================  ==================
``ls0`` in, setup    +255.0              +229.8              +253.2
``ls0`` in, hold     +7.0                +22.2               +18.4
``ls0`` out, setup   +128.2              +132.2              +140.3
``ls1`` in, setup    +245.5              +319.7              +323.4
``ls1`` in, hold     +17.4               +21.7               +23.4
``ls1`` out, setup   +152.0              +156.4              +165.4
``mnt`` in, setup    +141.0              +210.2              +186.5
``mnt`` in, hold     +19.8               +21.8               +13.1
``mnt`` out, setup   +141.6              +127.7              +152.5
``wk`` in, setup     +128.3              +149.0              +165.7
``wk`` in, hold      +16.9               +22.7               +16.3
``wk`` out, setup    +130.5              +140.0              +124.1
``axi`` in, hold     +7.7                +7.4                +6.4
Routed wire          761,112 µm          741,051 µm          799,790 µm
===================  ==================  ==================  ==================

The designed order cost no port path its budget. The worst input slack of
the lookup and maintenance ports rose from +141.0 to +186.5 ps, and the
wire fell 2.6% with the pins alone. The rise in run 13 is the scan order of
section 3.

2 Power grid at the macro pins
==============================

Run 10's grid generation gave 218 warnings that no V4 via could be made
from an M5 strap at x = 18.79 µm to the M4 stripes below it. That strap lay
over the pin edge of the west way macros of bank 0, and another pair lay
over those of bank 2 at x = 229.2 µm. The floorplan now searches the M5
offset, in steps of one M5 track over one pitch, for the straps farthest
from every macro signal pin. It found 3.276 µm, with every strap at least
0.468 µm from a pin, and grid generation ends without that warning. The
floorplan check's new rule ``grid.macro_pins`` fails on run 10's floorplan
(8 straps) and on the bad layout case, and passes here. Static IR drop in
run 13 is 0.66% on VDD and 0.82% on VSS, against 0.66% and 0.80% in run 10.
Warnings that a rail beside an LRU macro has no via up over two strap
pitches remain, two in run 10 and three now.

3 Scan order and hold buffers
=============================

Run 10's routed block held 11,993 hold buffers, 17% of its cells. At the
clock-tree stage of run 11, 5,300 of 6,300 new hold buffers sat on scan
inputs in the ERAT and SLB. The chains, stitched by place alone, ran from
a flop behind one clock gate to one behind another, and the gated branches
reach their flops up to 36 ps apart at the fast corner. A typical path
before repair is listed below.

::

    Startpoint: u_maint.cfg_seen$_DFF_P_ (clock at 156.0 ps)
    Endpoint:   u_erat.g_entry[11].data[45]$_DFF_P_/SI (clock at 192.1 ps)
    clock-to-QN 30.9, library hold 6.6, uncertainty 8.0
    slack -13.1 ps (VIOLATED), fast corner

The stitch now keeps the flip-flops of each clock gate together, orders the
groups by their centres and each group by place. The same floorplan then
took 997 hold buffers at the clock tree and 2,068 in the routed block. The
block has 58,834 placed cells, against 68,798, and 8% more routed wire,
most of it in the scan connections between groups.

4 Clock tree
============

The tree builder's own choice was compared with eleven planned variants at
the clock-tree stage of one placement, with estimated wires. Arrivals are
at the register clock pins, and clock power is the timer's estimate at the
slow corner with default activity. The first round used run 10's scan
order, the second the order of section 3.

=====  ========================================================  =======  ===========  =========  =======  ========  =====
Var.   Options                                                   Hold     Clock cells  Clock mW   Mean ps  Spread    Setup
=====  ========================================================  =======  ===========  =========  =======  ========  =====
A      none (the tree builder's own)                             6,338    1,232        3.34       301.4    32.7      +92.9
B      root BUFx24, buffers BUFx12f and BUFx16f, clusters of     7,923    1,822        5.31       284.4    22.6      +74.2
       24 within 30 µm, NDR on the root, skew at most 40 ps
C      B without NDR                                             7,923    1,822        5.31       284.4    22.6      +74.2
D      B with BUFx8 too, clusters of 32 within 40 µm             8,022    1,419        4.27       286.1    24.2      +96.6
E      B with skew at most 20 ps                                 8,773    1,951        5.60       281.9    19.3      +111.8
F      B with every buffer                                       8,519    1,968        4.00       292.7    32.8      +64.7
G      skew at most 25 ps                                        7,019    2,006        3.73       291.4    16.0      +86.6
H      root BUFx24, buffers BUFx8 and BUFx12f, clusters of 16    8,522    2,320        4.78       279.8    29.9      +82.8
       within 20 µm, NDR on the root
=====  ========================================================  =======  ===========  =========  =======  ========  =====

=====  ========================================================  =======  ===========  =========  =======  ========  =====
Var.   Options (chains by clock gate)                            Hold     Clock cells  Clock mW   Mean ps  Spread    Setup
=====  ========================================================  =======  ===========  =========  =======  ========  =====
A      none (the tree builder's own)                             997      1,312        3.74       280.0    27.3      +96.3
B      as above                                                  1,050    1,801        5.92       272.7    20.1      +78.7
D      as above                                                  1,116    1,524        5.10       279.8    25.3      +76.3
E      as above                                                  1,497    1,956        6.39       300.3    21.0      +74.6
G      as above                                                  1,823    2,167        4.20       294.1    17.9      +52.7
H      as above                                                  1,441    2,300        5.33       271.3    27.8      +57.2
I      clusters of 24 within 30 µm                               1,265    1,805        3.75       307.4    27.6      +86.0
J      NDR on the root, skew at most 40 ps                       1,479    1,234        3.60       308.0    34.4      +70.1
K      root BUFx24, buffers BUFx4 to BUFx24                      1,101    1,098        4.21       280.0    27.0      +86.5
L      NDR on the root only                                      997      1,312        3.74       280.0    27.3      +96.3
=====  ========================================================  =======  ===========  =========  =======  ========  =====

A bound on skew made the builder give up the skew that it otherwise spends
on hold and setup. Every variant with one took more hold buffers in both
rounds, and in the second round each also lost 18 to 44 ps of setup slack.
Fixed lists of large buffers raised clock power by 36 to 71% for at most
9 ps less insertion. The builder's own tree already runs from
the clock pin up the central column to a BUFx16f at the die's centre (146.6,
95.6 µm) and branches from there, and its clusters were the best found. It
is kept, with double spacing on the upper half of its levels (36 nets).
Variants A and L differ only in routing, and both routed without violation,
at +124.1 and +124.3 ps of routed setup slack, so the wider rule was kept.
``cts.tcl`` now stops when the core clock's mean insertion at the slow
corner passes 320 ps or the spread of its arrivals 45 ps, which measured
280.0 and 27.3 ps.

5 Sign-off of the result
========================

Run 13 was the whole sign-off command on the layout of commit b279070,
built in the working folder. Every check passed except ``record``, whose
recorded figures were those of run 10: cell area, setup slack and wire
length moved beyond their tolerances, as the changes above intended. The
clock figures against run 10 are listed below.

==================================  ========================  ========================
Figure (sign-off)                   Run 10                    Run 13
==================================  ========================  ========================
``clk`` insertion, SS / TT / FF     307.0 / 226.4 / 181.2 ps  279.0 / 208.0 / 168.1 ps
Clock skew                          34.0 ps                   39.4 ps
Port skew                           22.0 ps                   16.8 ps
Hold buffers in the routed block    11,993                    2,068
Clock power                         2.01 mW                   1.86 mW
Setup slack, ``func`` SS            +94.2 ps                  +143.9 ps
Hold slack, FF                      +5.8 ps                   +6.6 ps
Placed cells                        68,798                    58,834
Static IR drop, VDD / VSS           0.66 / 0.80%              0.66 / 0.82%
==================================  ========================  ========================

The clock skew rose by 5.4 ps, within the budget of 45 ps, because the
gated groups of a chain no longer share the leaves of their neighbours.
The run was not a clean clone, so it is not the release run.
