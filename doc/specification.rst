.. ------------------------------------------------------------------
.. specification.rst  Capuchin-MMU block specification
.. ------------------------------------------------------------------

==========================
Capuchin-MMU specification
==========================

1 Design
========

Capuchin-MMU is the data-side address translation unit of one core of a
16-core server processor. One instance per core sits between the core's
load-store unit, on the block's west edge, and the table walker in the nest,
on its east edge. It is one flat block in ASAP7 with the top module
``capuchin_mmu``, clocked at 900 MHz, with about 50,000 standard cells and
20 SRAM macros.

Each of the two lookup ports takes one 64-bit effective address (EA) per
cycle and returns a 56-bit real address (RA) with its attributes, or a
fault. The ERAT, a fully associative array of flip-flops keyed by privilege
and effective page, answers hits. On an ERAT miss the SLB gives the virtual
segment ID (VSID) and the segment's base page size. The page size selects
the hash of the virtual page number, and the hash selects one bank and one
set of the translation array, so one probe reads all four ways. An array hit
fills the ERAT. An array miss is sent to the table walker, and the entry it
returns is installed in the array and in the ERAT.

A maintenance port from the core's completion and from fabric snoops carries
the SLB and TLB invalidations (section 7). An AXI4-Lite slave holds the
partition ID, the enables, the parity-error log and the error-injection
control.

The translation array follows the second-level TLB of *Enabling Virtual
Memory Research on RISC-V with a Configurable TLB Hierarchy for the Rocket
Chip Generator* (CARRV 2020), slides 6 and 10. It is set associative, with
pseudo-LRU replacement within each set. Pages of all three sizes share the
one array, and each entry records its page size.

The main figures of the block are listed below.

====================  ==============================================================
Item                  Value
====================  ==============================================================
Clocks                ``clk`` 900 MHz, ``aclk`` 450 MHz (``clk`` divided by 2,
                      synchronous)
Lookup ports          2, each accepting one request per cycle
ERAT                  ``ERAT_ENTRIES`` = 28 entries, fully associative (planned 24,
                      range 16 to 32)
SLB                   32 entries, fully associative, 256 MB and 1 TB segments
Page sizes            4 KB, 64 KB and 16 MB
Translation array     4,096 entries in 4 banks of 256 sets and 4 ways
Latency               ERAT hit 3 cycles, array hit 7 cycles, bounds 3 and 9
Partition sweep       about 262 cycles, bound 600
Macros                16 ``fakeram_256x128`` and 4 ``fakeregfile_32x46``
Standard cells        50,312 at synthesis, about 50,000 planned
Outline               die 302.616 x 203.310 µm, core 298.296 x 198.990 µm, frozen
                      (section 8.1)
====================  ==============================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are synchronous to each other. Their
definitions are given below for both modes.

==========  ==========  =========  ======  ============================================================
Clock       Port        func       shift   Definition
==========  ==========  =========  ======  ============================================================
``clk``     ``clk``     1.111 ns   10 ns   core clock
``aclk``    ``aclk``    2.222 ns   10 ns   ``clk`` divided by 2 outside the block, rising edges aligned
                                           at the block boundary
==========  ==========  =========  ======  ============================================================

The setup uncertainty is 33 ps and the hold uncertainty 8 ps in both modes,
and hold is also met at the fast corner. The rising edges of ``aclk``
coincide with rising edges of ``clk``, so paths between the two clocks are
timed as single-cycle paths of 1.111 ns. They need no synchronizers and no
exceptions. The AXI4-Lite port is timed against ``aclk``, which reaches the
block on the ``aclk`` pin.

2.2 Resets
----------

Each clock domain has a synchronous, active-low reset. ``rst_n`` resets the
``clk`` domain and ``aresetn`` the ``aclk`` domain. Registers reset
synchronously or not at all, because no ASAP7 scan flip-flop has an
asynchronous reset. Payload registers that are always written before they
are read do not reset, and their outputs at the ports are defined only while
the matching valid is high.

``rst_n`` is registered in ``u_maint`` as ``reset_stage``, and each
``clk``-domain unit registers ``reset_stage`` again as its local ``reset``.
Let edge k be the first ``clk`` edge at which ``rst_n`` is sampled low and
edge m the first at which it is sampled high again. The reset then proceeds
as follows.

======  ==============================================================
Edge    Effect
======  ==============================================================
k       ``reset_stage`` is set. All ready outputs of the ``clk``
        domain and ``wk_req_valid`` are low from the next cycle, so
        none is sampled high at edges k+1 to m+1. A lookup response
        registered before the reset took effect can still be sampled
        at edge k+1 or k+2, and an acknowledge at edge k+1.
k+1     The local reset of each unit is set.
k+2     All resettable registers of the ``clk`` domain hold their
        reset values, so every valid and acknowledge output is low at
        edges k+3 to m+1.
m       ``reset_stage`` clears.
m+1     The local resets clear, and the reset has ended.
m+2     First edge at which a request can be accepted. A maintenance
        operation pending at the reset is acknowledged at this edge.
======  ==============================================================

The effect at each port is given in the Capuchin-MMU interface, section 6.
``aresetn`` follows the same scheme in ``u_axi`` on ``aclk`` edges. With j
the first ``aclk`` edge that samples ``aresetn`` low and n the first that
samples it high, the AXI ready outputs are low at edges j+1 to n+1, the
registers (``axi_bvalid`` and ``axi_rvalid`` included) hold their reset
values after edge j+2, and the first transfer can be accepted at edge n+2.

A reset of one domain alone has the effects listed below.

==================  ==========================================================  ========================================
Reset               ``clk`` domain                                              ``aclk`` domain
==================  ==========================================================  ========================================
``rst_n`` alone     ERAT, SLB, the 4,096 array valid bits, the pipeline         Keeps all its registers, including LPID,
                    registers, the miss controllers, the crossbar, the refill   ENABLE, PERR_LOG and INJECT. AXI
                    queue and the walker request register are cleared. The      transfers continue.
                    walk-id busy bits, the pending maintenance operation with
                    its source, and the ``clk``-side halves of the parity-log
                    and injection handshakes are kept.
``aresetn`` alone   Sees LPID return to 0 and ENABLE to 0x3, with the effect    All registers return to their reset
                    of a configuration write (section 7.4). Nothing else is     values. PERR_LOG and INJECT read 0.
                    cleared.
==================  ==========================================================  ========================================

2.3 Power-on reset
------------------

``rst_n`` and ``aresetn`` low together for at least 8 ``clk`` cycles form
the power-on reset (``por`` in ``u_maint``), which is in effect while the
local reset of the ``clk`` domain and the ``aclk``-domain reset are both
active. Only ``por`` clears these three groups of state.

* The walk-id busy bits in ``u_walker``. The walker is reset with the core
  and answers no walk issued before it.
* The pending maintenance operation and its source in ``u_maint``. The
  operation is not acknowledged.
* The ``clk``-side halves of the parity-log and injection handshakes.

After a scan shift the block must receive a power-on reset before it is
used.

2.4 Modes
---------

The block has two modes.

=========  ===========  ==================================  =====================================
Mode       ``scan_en``  Clocks                              Use
=========  ===========  ==================================  =====================================
``func``   0            ``clk`` 900 MHz, ``aclk`` 450 MHz   functional operation and scan capture
``shift``  1            both 100 MHz in phase               scan shift through the 16 chains
=========  ===========  ==================================  =====================================

3 Pipeline and latency
======================

3.1 Lookup pipeline
-------------------

Latency is counted in ``clk`` edges from the edge that accepts a request
(E0) to the edge at which the load-store unit samples the response. The two
lookup ports have independent pipelines, and each stage is given below.

======  ========================================  ==============================================================
Edge    ERAT hit                                  ERAT miss, SLB hit, array hit
======  ========================================  ==============================================================
E0      request registered in the port (``s0``)   same
E1      ERAT and SLB results registered (``s1``)  same
E2      response registered                       VA, hash and bank request registered in ``u_xbar``
E3      response sampled, latency 3               bank granted, address sampled by the way macros
E4                                                way compare, hit select and parity check registered in the
                                                  bank
E5                                                result registered in the miss controller
E6                                                protection, response format and ERAT fill, response registered
E7                                                response sampled, latency 7
======  ========================================  ==============================================================

In the cycle before E1 the port drives the ERAT and the SLB search from
``s0``, unless its miss controller drives it to look up a restarted request
again or to check a fill. From the results registered at E1 the port takes
the first of these decisions that applies, and answers at E2 when the
decision gives a response.

#. ``req_priv`` = 11 is answered with fault 4.
#. ENABLE.XLATE = 0 is answered in real mode (section 4.2).
#. An ERAT hit is answered with the translation, or with fault 3 when its
   permission is missing.
#. An ERAT miss while a maintenance operation is in progress is handed to
   the miss controller, which discards the SLB result and looks the request
   up again in the ERAT and the SLB after the operation.
#. An ERAT miss with an SLB miss, or with a segment of page-size code 3, is
   answered with fault 1.
#. An ERAT miss with an SLB hit starts the miss controller.

The ERAT match is fixed to one cycle. The 54-bit key fans out to all entries
on both ports, and the one-hot match selects the result in the same cycle.
The bounds are 3 cycles for a hit and 9 for an array hit, so the array path
has two spare stages. They stay unused unless a placed design shows that the
macro inputs or the return path need a register (section 8.7).

3.2 Walk path
-------------

When no way hits at E4, the miss controller registers the miss at E5 and
asks ``u_walker`` for a walk from E6. ``u_walker`` registers the walk request
at E7 at the earliest, so the first possible handshake on the walker port is
at E8. A
walk response accepted at edge R is registered in ``u_walker``, checked for
parity and routed in the following cycle. The miss controller takes it at
R+1, when ``u_walker`` also queues the refill of the array. The port
registers the lookup response at R+2 and fills the ERAT at the same edge,
and the load-store unit samples the response at R+3.

3.3 Flow control and contention
-------------------------------

A port is ready when it is not in reset and ``s0`` is empty or advances.
``s0`` advances when the miss controller is idle and not driving the search,
and ``s1`` holds no request bound for it. A stream of ERAT hits therefore
runs at one request per cycle on each port. After a miss, the request
accepted in the next cycle stays in ``s0`` and is searched again once the
miss has been answered, so responses keep their order and no finished result
waits behind a miss.

Each bank grants one request per cycle in this order of priority: the
partition sweep, the maintenance probe, a refill, and the two miss ports in
round robin. A bank that grants a refill grants nothing in the next two
cycles, because the install writes the macro at the second edge after the
grant. A request that loses waits in its crossbar register, which adds one
cycle to its latency for each lost grant.

3.4 Refill path and error injection
-----------------------------------

A walk response accepted at edge R enters the refill queue of ``u_walker``
at R+1. The head of the queue asks for its bank through the crossbar while
no maintenance operation is in progress and no configuration write is
taking effect (section 7.4), so a refill is granted at edge R+2 at the
earliest. With G the edge at which the bank grants the refill, the
refill passes the bank as listed below.

======  ====================================================================
Edge    Bank
======  ====================================================================
G       The set is read from the way and LRU macros, the entry is
        registered and ``refill_reading`` is set.
G+1     The way compare and the victim are registered. ``install_valid`` is
        set when no valid way matches, and ``refill_writing`` is set.
G+2     With ``install_valid``, the entry is written into the victim way and
        its valid bit is set. Otherwise the refill is dropped.
======  ====================================================================

The error injection described here is that of release 1.1. In the refill's
second cycle, from G+1 to G+2, each bank drives ``refill_done``
(``refill_writing``) for every refill and ``refill_written``
(``install_valid``) only for a refill that it writes, so that ``u_walker``
learns the outcome of an injected refill.

``u_walker`` injects into the refill at the head of its queue when ARM is 1,
``inject_busy`` is 0 and ``inject_done_toggle`` equals ``inject_done_seen``,
which means that the ``aclk`` domain has seen the last completion. It then
drives the entry with parity bit GROUP inverted, and the grant carries that
entry into the bank. At the grant edge ``inject_busy`` is set,
``inject_bank`` records the bank and ``inject_done_write`` records
``inject_write_toggle``. At edge G+2 ``inject_busy`` clears on the
``refill_done`` of that bank, and ``inject_done_toggle`` flips only when
``refill_written`` is also high. A dropped refill therefore leaves ARM set,
and the next refill takes the injection. While ``inject_busy`` is 1 no other
refill is injected, in any bank.

The local resets of ``u_walker`` and the banks are set at edge k+1 of a core
reset (section 2.2), and ``inject_busy`` clears at edge k+2. A refill
written at edge k+1 is counted. One whose write falls at edge k+2 reaches
the macro with its valid bit cleared by the reset and is not counted, and
a later one is cleared in the bank. ``inject_done_toggle`` keeps its value through a reset
of ``rst_n`` alone.

``u_axi`` flips ``inject_write_toggle`` at every write of INJECT, and clears
ARM on a new value of ``inject_done_toggle`` only when ``inject_done_write``
equals ``inject_write_toggle``. An injection taken before a write of INJECT
therefore never clears the arming that the write starts, and a write at the
edge at which ARM would clear takes precedence. A single toggle bit is
enough, because the register updates of two AXI writes are at least three
``aclk`` cycles apart (Capuchin-MMU interface, section 5.2), and ARM clears
at most two ``aclk`` cycles after the grant of the injected refill.
``inject_write_toggle`` is cleared only by the power-on reset. The
behaviour at the ports is given in the Capuchin-MMU interface, section 5.4.

Release 1.0 had neither the outcome signals of the banks nor
``inject_busy``. Its ``u_walker`` flipped ``inject_done_toggle`` at the
grant of the injected refill, so ARM cleared whether the refill was written
or dropped, and a dropped refill lost the injection (Capuchin-MMU design
review, finding D1). Its ``u_axi`` cleared ARM on any new value of the
toggle, also after a write of INJECT made while the injection was in
flight.

4 Formats
=========

4.1 Codes
---------

The page-size and privilege codes are shared by all formats.

======  ==========================================  ============================
Code    ``psize``                                   ``priv``
======  ==========================================  ============================
0       4 KB page, p = 12                           hypervisor, privileged class
1       64 KB page, p = 16                          supervisor, privileged class
2       16 MB page, p = 24                          problem state
3       reserved, a segment with it gives fault 1   reserved, fault 4
======  ==========================================  ============================

The fault codes of a lookup response are listed below.

======  ============  ==========================================================
Code    Fault         Cause
======  ============  ==========================================================
0       none
1       segment       ERAT miss with an SLB miss, or with a segment of page-size
                      code 3
2       page          the walker answered with a fault
3       protection    the permission for the access is missing
4       privilege     ``req_priv`` = 11
5       parity        walker entry with bad parity while ENABLE.PARITY = 1
6, 7                  not used
======  ============  ==========================================================

4.2 Lookup request and response
-------------------------------

A request carries ``req_ea[63:0]``, ``req_priv[1:0]`` and ``req_store``. A
load needs read permission and a store needs write permission, both for the
privilege class of the request. The array entry's ``prot`` field holds them
as bit 3 privileged read, bit 2 privileged write, bit 1 problem read and bit
0 problem write.

A translated response carries ``rsp_ra`` formed from the real page number
and the page offset, and ``rsp_attr[5:0]`` = {``psize[1:0]``,
``wimg[3:0]``}. The real address is formed as follows.

::

    4 KB    ra = {rpn[43:0],  ea[11:0]}
    64 KB   ra = {rpn[43:4],  ea[15:0]}
    16 MB   ra = {rpn[43:12], ea[23:0]}

A fault response has ``rsp_fault`` = 1, ``rsp_ra`` = 0 and ``rsp_attr`` = 0.
In real mode (ENABLE.XLATE = 0) the response is ``rsp_ra`` = ``ea[55:0]``
and ``rsp_attr`` = 0 without a fault, answered at E2 like a hit. A request
with ``req_priv`` = 11 faults in real mode as well.

4.3 ERAT entry
--------------

An ERAT entry holds a 54-bit key, {``priv[1:0]``, ``ea[63:12]``}, and the
payload ``erat_data_t``. Its fields are listed below.

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
``valid``   1      entry in use
``priv``    2      key, privilege of the request that filled the entry
``ea``      52     key, EA[63:12]. The compare ignores EA[15:12] for a 64 KB
                   entry and EA[23:12] for a 16 MB entry.
``rpn``     44     real page number
``psize``   2      page size
``wimg``    4      storage attributes
``read``    1      read permission resolved for the privilege class of the key
``write``   1      write permission resolved for the privilege class of the key
``slot``    5      SLB slot that gave the translation
==========  =====  ============================================================

A fill takes the first invalid entry, or else the entry at a round-robin
pointer. The pointer steps by one for each fill request, written or dropped,
and keeps its place through invalidations. When both ports fill in one cycle
they take different entries. No two valid ERAT entries match one key
(section 7.2).

4.4 SLB entry
-------------

An SLB entry (``slb_entry_t``) holds the fields below. A 256 MB segment
matches when EA[63:28] equals ``esid``. A 1 TB segment matches when
EA[63:40] equals ``esid[35:12]``, and it uses ``vsid[37:0]``. When several
valid entries match, the lowest slot wins.

================  =====  ==================================
Field             Bits   Meaning
================  =====  ==================================
``valid``         1      entry in use
``segment_1tb``   1      1 for a 1 TB segment, 0 for 256 MB
``psize``         2      base page size of the segment
``esid``          36     effective segment ID, EA[63:28]
``vsid``          50     virtual segment ID
================  =====  ==================================

4.5 Virtual address, hash and tag
---------------------------------

The virtual address (VA) is 78 bits. The virtual page number (VPN) is the VA
shifted right by p, held right-aligned in 66 bits with zeros above. The
10-bit hash folds the VPN in slices of ten bits. Its bits 1 to 0 select the
bank and bits 9 to 2 the set. The hash can be undone from the set and the
stored upper bits, so the tag is ``vpn[65:10]``. Its upper 4 bits are zero
for a 64 KB page and its upper 12 bits for a 16 MB page. These are the
functions ``form_va``, ``form_vpn``, ``vpn_hash`` and ``vpn_tag`` of
``mmu_pkg``.

::

    256 MB segment   va   = {vsid[49:0], ea[27:0]}
    1 TB segment     va   = {vsid[37:0], ea[39:0]}
    page number      vpn  = va >> p                    (66 bits)
    hash             x    = {4'b0000, vpn[65:0]}
                     hash = x[9:0]   ^ x[19:10] ^ x[29:20] ^ x[39:30]
                          ^ x[49:40] ^ x[59:50] ^ x[69:60]
    bank, set        bank = hash[1:0], set = hash[9:2]
    tag              tag  = vpn[65:10]                 (56 bits)

4.6 Array entry
---------------

An array entry (``array_entry_t``) is 128 bits wide. A way matches a probe
when it is valid and its ``tag``, ``psize`` and ``lpid`` equal those of the
probe. Parity bit g, held in entry bit 2+g, is the even parity of entry bits
16g+15 to 16g with the parity field read as zero (``entry_parity``). The
fields are listed below.

========  ==============  ==============================================================
Bits      Field           Meaning
========  ==============  ==============================================================
127:72    ``tag``         ``vpn[65:10]``
71:70     ``psize``       page size
69:26     ``rpn``         real page number
25:22     ``wimg``        storage attributes
21:18     ``prot``        privileged read, privileged write, problem read, problem write
17:10     ``lpid``        partition ID
9:2       ``parity``      one bit for each 16-bit group
1:0       ``reserved``    written as 0 by the walker
========  ==============  ==============================================================

4.7 Walker request and response
-------------------------------

A walk request is 78 bits, laid out as below. The id is {toggle, port}, so a
port can start a new walk while an abandoned walk of the same port is still
outstanding.

========  ==========  ===================================
Bits      Field       Meaning
========  ==========  ===================================
77:76     ``id``      bit 77 toggle, bit 76 lookup port
75:68     ``lpid``    partition ID from the LPID register
67:66     ``psize``   base page size of the segment
65:0      ``vpn``     virtual page number
========  ==========  ===================================

The walker answers each walk once with its id, a fault bit and a 128-bit
array entry. Without a fault, the entry has the ``tag``, ``psize`` and
``lpid`` of the request and parity computed by the walker. With a fault the
entry is ignored.

5 Units
=======

The block has one module per file. The floorplan and constraint scripts find
instances by the names below. Cell counts are planned figures.

=====================  ===========================  ==========  =================================================================
Module                 Instances                    Cells       Function
=====================  ===========================  ==========  =================================================================
``capuchin_mmu``       top                          0           wiring only
``mmu_lookup_port``    ``u_port0``, ``u_port1``     2,000       input and response registers, order, decisions at E1, protection
                                                                check, response format
``mmu_erat``           ``u_erat``                   11,000      ``ERAT_ENTRIES`` entries, two match ports, two fill ports,
                                                                invalidation of all entries or by SLB slot
``mmu_slb``            ``u_slb``                    10,000      32 entries, two match ports (one shared with slbie), write port
``mmu_miss_ctrl``      ``u_miss0``, ``u_miss1``     2,500       VA and hash, bank request, walk request, fill, restart
``mmu_xbar``           ``u_xbar``                   3,500       four requesters (two miss ports, refill, maintenance) to four
                                                                banks, sweep broadcast, return path
``mmu_bank``           ``u_bank0`` to ``u_bank3``   4 x 4,000   4 way macros, 1 LRU macro, 1,024 valid bits, compare, hit select,
                                                                parity check, victim choice
``mmu_maint``          ``u_maint``                  1,500       reset pipeline, maintenance sequencer, invalidation broadcast,
                                                                sweep, acknowledge
``mmu_walker_if``      ``u_walker``                 2,000       walk request arbitration, walk-id busy bits, response check and
                                                                routing, refill queue, error injection
``mmu_axi_regs``       ``u_axi``                    1,000       AXI4-Lite slave and registers in the ``aclk`` domain
``mmu_way_ram``        ``u_wayW`` in a bank                     wrapper of ``fakeram_256x128``
``mmu_lru_ram``        ``u_lru`` in a bank                      wrapper of ``fakeregfile_32x46``
``mmu_clock_gate``     in each user                             wrapper of ``ICGx1_ASAP7_75t_L``
=====================  ===========================  ==========  =================================================================

``ERAT_ENTRIES`` is set after the first synthesis to bring the total nearest
50,000 cells. The first synthesis, at 24 entries, gave 48,760 cells, and
each entry costs about 540 cells. The table below gives the totals of the
synthesis script at the slow corner (``make synth``) for the sizes tried.

=======  =======  ========
Entries  Cells    ERAT
=======  =======  ========
24       48,040   12,886
26       49,371   14,018
28       50,332   15,103
30       50,936   16,144
=======  =======  ========

With 28 entries the total lies 332 cells from 50,000, the nearest of the
sizes, so ``ERAT_ENTRIES`` is 28. The array valid bits are flip-flops, so a full invalidate
takes one cycle and the partition sweep only reads the macros.

6 Memories
==========

6.1 Macros
----------

The 20 macros are the kit views of the ASAP7 platform of the installed flow
scripts. Their views are typical only, so the figures in this specification
that rest on them are estimates.

=====================  ======  =============  ==================================================
Macro                  Count   Size (µm)      Use
=====================  ======  =============  ==================================================
``fakeram_256x128``    16      16.72 x 84.0   one way of one bank, 256 sets, instance
                                              ``u_bankB/u_wayW/u_ram``
``fakeregfile_32x46``  4       6.08 x 16.8    pseudo-LRU of one bank, eight sets a row, instance
                                              ``u_bankB/u_lru/u_ram``
=====================  ======  =============  ==================================================

The design relies on the behaviour below, which the project's macro models
reproduce, because the shipped behavioural model of the register file has
the wrong ports and ORs its writes.

* ``fakeram_256x128``: a write replaces the word, the read data are
  registered at the clock edge, a read at the edge of a write returns the
  old word, and ``rd_out`` holds while ``ce_in`` is low.
* ``fakeregfile_32x46``: both ports are clocked by ``clk``, a write stores
  ``mem & ~mask | data & mask``, the read data are registered, a read at the
  edge of a write to the same row returns the old row, and ``rdata_out``
  holds while ``ren_in`` is low.

6.2 Pseudo-LRU
--------------

Each set has three tree bits {b2, b1, b0} at row bits 3i+2 to 3i, with i =
``set[2:0]`` and row = ``set[7:3]``. Row bits 45 to 24 are unused and not
written. The victim is way ``b0 ? (b2 ? 3 : 2) : (b1 ? 1 : 0)``. A lookup
hit (at E4) or an install (at E5) touches its way, and the masked write at
the next edge updates the bits below and keeps the others.

============  ====  =====  ====
Way touched   b0    b1     b2
============  ====  =====  ====
0             1     1      kept
1             1     0      kept
2             0     kept   1
3             0     kept   0
============  ====  =====  ====

A refill reads its LRU row at its grant edge. The read is bypassed with the
writes at that edge and the next, so the victim reflects all touches before
the refill. A refill takes the lowest invalid way first, and a way found
with bad parity in the same probe counts as invalid. The LRU bits are used
only when all four ways are valid, and by then all bits of the set have been
written, so the unknown start contents of the macro cannot reach the victim.
The LRU state has no parity, because a wrong value only changes which way is
replaced.

6.3 Valid bits
--------------

Each bank has 4 x 256 valid flip-flops in rows of 32 (eight sets of four
ways), and each row has a clock gate.

7 Maintenance and ordering
==========================

7.1 Operations
--------------

The maintenance port takes one operation at a time and acknowledges each one
in order. The operations, their data in ``mnt_req_data`` and the requests
they restart are listed below. The bounds on the acknowledge are given in
the Capuchin-MMU interface, section 3.

====  ==========  ================  ========  ================================================================
Op    Name        Data              Restarts  Action
====  ==========  ================  ========  ================================================================
0     slbmte      slot, entry       all       Writes the slot (valid = 0 invalidates it) and invalidates the
                                              whole ERAT, since the slot may now hide another slot that holds
                                              the same segment.
1     slbie       EA                all       Searches the SLB with the EA on the match port of lookup port 0
                                              for one cycle, then invalidates the matching slots and the ERAT
                                              entries of those slots.
2     slbia       none              all       Invalidates all SLB and ERAT entries.
3     tlbie_va    vpn, psize, lpid  matching  Invalidates the ERAT, probes bank hash[1:0] and set hash[9:2] of
                                              the VPN, and clears the ways that match tag, psize and lpid.
4     tlbie_lpid  lpid              matching  Invalidates the ERAT and sweeps sets 0 to 255 in order, in the
                                              four banks together, clearing the ways of that lpid.
5     tlbia       none              all       Clears the ERAT, the SLB and the 4,096 array valid bits in one
                                              cycle.
6, 7  reserved    none              none      No action.
====  ==========  ================  ========  ================================================================

For slbmte, bits 89 to 0 of ``mnt_req_data`` hold the SLB entry (``valid``
89, ``segment_1tb`` 88, ``psize`` 87 to 86, ``esid`` 85 to 50, ``vsid`` 49
to 0) and bits 94 to 90 the slot. For slbie, bits 63 to 0 hold the EA. For
tlbie_va, bits 65 to 0 hold the VPN, 67 to 66 the page size and 75 to 68 the
partition, as in a walk request. For tlbie_lpid, bits 7 to 0 hold the
partition.

Bits of ``mnt_req_data`` not listed are ignored. A tlbie_va restarts the
requests whose lpid, psize and VPN equal those of the operation, and a
tlbie_lpid the requests of its partition. The sweep grants its set in all
four banks in the same cycle, so 256 cycles read the 1,024 sets and the
acknowledge is expected about 262 cycles after acceptance.

7.2 Ordering rules
------------------

These rules keep the ERAT, the SLB and the array coherent with the
maintenance stream. Edge a is the edge at which an operation is accepted.

#. ``mnt_busy`` is 1 from edge a until the edge that sets
   ``mnt_ack_valid``, not only until the structures that the operation
   changes are clean (section 10).
#. In the cycle after a, ``u_maint`` broadcasts the invalidation
   (``inval_t``) to the holders of in-flight requests, which are the two
   miss controllers and the refill queue in ``u_walker``. At edge a+1 each
   holder marks as stale the requests the operation restarts (section 7.1).
   A request that enters a holder at edge a+1 is marked stale for any kind
   of operation. Reserved operations broadcast nothing.
#. A stale request installs nothing in the ERAT or the array. It restarts
   from E0 once ``mnt_busy`` is 0, when its miss controller looks up its EA,
   privilege and store bit again through the port's search. A stale request
   that waits for a bank result takes it first. One that waits for a walk
   restarts at once, and the walk response is dropped when it arrives. One
   whose walk request has not yet been taken by ``u_walker`` withdraws it.
#. A request that misses the ERAT while ``mnt_busy`` is 1 does not use the
   SLB result it read. It waits in its miss controller and is looked up
   again in the ERAT and the SLB after the operation. ERAT hits continue.
#. ERAT invalidations and SLB writes happen at edge a+1 or later. An ERAT
   fill at the edge of an ERAT invalidation is dropped. Refills are not
   granted while ``mnt_busy`` is 1, nor at the two edges of a
   configuration write that section 7.4 gives, and the probe, the sweep and the clear
   of the array start only when no refill is in flight in any bank, so an
   install that finished before them is seen.
#. ``mnt_ack_valid`` is set no earlier than two edges after the last ERAT
   invalidation of the operation, and after all its SLB and array changes
   are done, except for the acknowledge at edge m+2 of a core reset, which
   has emptied the ERAT. The acknowledge edge is the edge at which ``mnt_ack_valid`` is
   sampled high, and lookup responses sampled at or after it reflect the
   operation (Capuchin-MMU interface, section 7.1).
#. ``mnt_req_ready`` stays low in the cycle of the acknowledge and the three
   cycles after the acknowledge edge x, so that restarted requests pass E1
   before the next operation can be accepted at edge x+4.
#. No two valid ERAT entries match one key, and no two valid ways of the
   array match one probe. In the cycle of a fill (E6, or R+2 for a walk),
   the miss controller drives its port's search with the fill key, and the
   ERAT drops the fill when a valid entry matches it. When both ports fill
   equal keys in the same cycle, the fill of port 1 is dropped. A refill
   probes its set again and installs only when no valid way matches. Within
   a bank, no refill probe starts until the previous install is written.
#. A probe of any kind checks the parity of the valid ways it reads while
   ENABLE.PARITY is 1. A way with bad parity is a miss, its valid bit is
   cleared at E4, and one error per probe is logged with its bank, set and
   lowest such way.

7.3 Progress
------------

A tlbie_va or tlbie_lpid restarts only the requests it matches, and after an
acknowledge edge x the next operation is accepted at edge x+4 at the
earliest. A miss restarted by one operation therefore passes E1 in that gap,
and a stream of tlbie operations for other pages or partitions delays it but
does not restart it again. Operations that restart all requests (slbmte,
slbie, slbia and tlbia) are issued by the core's completion, and
configuration writes by software. A miss completes once a stream of them
leaves a gap longer than its remaining path, which is about 8 cycles for an
array hit and the walk latency for a walk.

7.4 Configuration writes
------------------------

A write of LPID or ENABLE over AXI, with any value and any strobes that
touch their bits, is a configuration write. ``u_axi`` flips
``cfg_write_toggle`` at the edge at which it writes the register.
``u_maint`` sees the change and broadcasts an invalidation that restarts all
requests, and invalidates the whole ERAT at edge a+1 or later, following
rules 2 and 3 but without raising ``mnt_busy`` and without an acknowledge.
The start of an ``aclk``-domain reset counts as a configuration write. For
both, the stale marking and the ERAT invalidation must come at or after the
edge at which LPID and ENABLE take their new values, so that every
translation made with the old values is either installed no later than the
flush edge or dropped. The bound from which lookups
see the new values is given in the Capuchin-MMU interface, sections 6 and
7.2.

A configuration write raises no ``mnt_busy``, so ``u_walker`` holds its
refill request itself. With w the edge at which ``cfg_write_toggle`` flips,
``config_pending`` (``cfg_write_toggle`` unlike ``cfg_seen``) is 1 in the
cycle after w, ``config_flush`` is 1 in the cycle after w+1, and the refill
queue marks its entries stale at edge w+2. The request is held while either
is 1, so no refill is granted at edge w+1 or w+2. A refill that the flush
marks stale is then popped without a grant, and no refill still queued when
LPID and ENABLE took their new values is installed. Releases 1.0 to 1.2
held neither cycle (Capuchin-MMU design review, finding D3), and release
1.3 adds the hold in the metal and via layers (section 8.13).

8 Floorplan and clocking
========================

8.1 Outline
-----------

The core was sized once, from the first synthesis of the 28-entry ERAT:
the standard-cell and macro area divided by the starting utilization of
0.52, with width to height 1.5, rounded to whole rows and sites. The
outline was frozen with the RTL and is no longer derived from the netlist.
The floorplan script takes the die and the core margin from the flow
settings, and the floorplan check fails when the placed design's die or
rows differ from them. The die adds a margin of 2.16 µm (eight rows) around
the core on every side, which holds the pins' first wires and the ends of
the grid's straps. The block has no power ring. The derivation is given
below.

===========================  ==================================
Item                         Value
===========================  ==================================
Standard cells at synthesis  7,984.6 µm² (50,312 cells)
16 x ``fakeram_256x128``     16 x 16.72 x 84.0 = 22,471.7 µm²
4 x ``fakeregfile_32x46``    4 x 6.08 x 16.8 = 408.6 µm²
Cells and macros             30,864.9 µm²
Core area at 52%             30,864.9 / 0.52 = 59,355 µm²
Core height                  737 rows of 0.27 µm = 198.990 µm
Core width                   5,524 sites of 0.054 µm = 298.296 µm
Die                          302.616 x 203.310 µm = 61,524.9 µm²
Core origin                  (2.16, 2.16) µm
===========================  ==================================

8.2 Banks, street and channels
------------------------------

The crossbar sits in a central column, so that no bank is far from it. Banks
0 and 1 lie west of the column and banks 2 and 3 east of it. Each bank is a
2 x 2 group of its way macros. Two macros of each bank stand in a row flush
with the top edge and two flush with the bottom edge, and the 84.0 µm macros
leave a horizontal street of 198.3 - 2 x 84.0 = 30.3 µm through the middle
of the die. Within a bank the two macro columns face each other across a
vertical channel of 20 µm. The outline then leaves a central column of 297.5
- 4 x 53.44 - 2 x 1.0 = 81.7 µm, where 53.44 µm is the bank width (2 x 16.72
+ 20) and 1.0 µm is the cell-free gap between the two banks on each side.

::

         bank 0            bank 1                      bank 2            bank 3
    +-----+----+-----+ +-----+----+-----+ +--------+ +-----+----+-----+ +-----+----+-----+
    | way | ch | way | | way | ch | way | |        | | way | ch | way | | way | ch | way |  84.0
    +-----+    +-----+ +-----+    +-----+ | ports  | +-----+    +-----+ +-----+    +-----+
    |  bank 0 logic  | |  bank 1 logic  | | ERAT   | |  bank 2 logic  | |  bank 3 logic  |  30.3
    +-----+    +-----+ +-----+    +-----+ | SLB    | +-----+    +-----+ +-----+    +-----+
    | way | ch | way | | way | ch | way | | xbar   | | way | ch | way | | way | ch | way |  84.0
    +-----+----+-----+ +-----+----+-----+ +--------+ +-----+----+-----+ +-----+----+-----+
         53.44             53.44            81.7          53.44             53.44

The macro pins are on one short side of the macro, with ``rd_out`` within 37
µm of one end and the address, enables and clock at the other. The west
column of each bank is mirrored so that its pins face east into the channel,
and the east column faces west. Bottom-row macros are flipped vertically, so
the ``rd_out`` pins of all four ways lie within 37 µm of the street. The x
ranges of the macro columns, channels and reserved M7 bands (section 8.4) in
the frozen outline are given below in µm, from the die's lower left corner.

======  ==================  ==================  ==================  ==================
Bank    West column         Channel             East column         M7 band
======  ==================  ==================  ==================  ==================
0       2.16 to 18.88       18.88 to 38.88      38.88 to 55.60      16.271 to 41.489
1       56.68 to 73.40      73.40 to 93.40      93.40 to 110.12     70.791 to 96.009
2       192.50 to 209.22    209.22 to 229.22    229.22 to 245.94    206.607 to 231.825
3       247.02 to 263.74    263.74 to 283.74    283.74 to 300.46    261.127 to 286.345
======  ==================  ==================  ==================  ==================

The channel width follows from the wires that cross it where it meets the
street. Above the street they are 2 x 128 ``rd_out`` wires, one 128-bit
write-data trunk shared by both macros, 8 address bits and 4 enables, 396 in
all. In 20 µm the channel has 555 M3 tracks and about 380 free M5 tracks,
and M7 is reserved there (section 8.4), so it is 42% full. A 15 µm channel
would be 56% full before the cells at its ends are routed.

The bank logic (about 760 µm² of cells with 1,024 scan flip-flops) and the
LRU macro take the bank's stretch of the street and the ends of its channel,
15 µm above and below the street, at no more than 60% density. That area is
53.44 x 30.3 + 2 x 20 x 15 = 2,219 µm², so the bank logic fills about 36% of
it. The LRU macro stands upright in the street at the bank's outer end, with
its pins toward the channel. The street carries the request, entry and
result buses of the outer bank past the inner one, about 560 wires between
bank 1 and the column, on M4 and M6 (about 1,020 tracks, 55%). M6 over the
macro rows takes the remainder and the lookup and maintenance signals.

The central column (81.7 x 198.3 µm) holds the lookup ports, ERAT, SLB, miss
controllers, crossbar, maintenance sequencer and walker interface, with the
AXI registers at its south end. Its cells (about 4,800 µm²) fill about 30%
of it, which leaves room for the buffers of the ERAT key fan-out. Lookup and
maintenance signals reach it over banks 0 and 1 on M6, and walker signals
over banks 2 and 3. The longest return route, from the junction of bank 0 to
the crossbar in the middle of the column, is about 122 µm.

8.3 Pins
--------

The macros flush with the core edges block M1 to M4 there, so west and east
pins are on M6 and south pins on M5. The floorplan script places every pin
by name from an ordered list of port groups in the flow settings, so the
pin order is the same in every run and follows the data flow. Within a
group each bus runs in index order, bit 0 first. Groups run from south to
north on the west and east edges and from west to east on the south edge.

A pin takes every fourth track of its layer (0.256 µm on M6, 0.192 µm on
M5), so three free tracks lie between two pins. The chip's router can then
reach each pin straight along its track, or land a via on it, with a free
track on each side for its neighbours' wires and via enclosures. Groups
stand 16 tracks apart. A track whose line would run into a supply strap at
the core's edge is skipped, together with one track of clearance. The edges
are listed below, with the groups in order.

======  ======  ========================================================  =====
Edge    Layer   Groups in order                                           Pins
======  ======  ========================================================  =====
west    M6      ``ls0`` request, ``ls0`` response, ``ls1`` request,       408
                ``ls1`` response, ``mnt`` request, ``mnt`` acknowledge
east    M6      ``wk`` request, ``wk`` response                           213
south   M5      scan, clocks and resets, AXI write address, write data,   143
                write response, read address, read data
total                                                                     764
======  ======  ========================================================  =====

The west and east sequences are centred on the middle of the die's height,
where the street leads to the central column. On the south edge the group
of ``rst_n``, ``clk``, ``aclk`` and ``aresetn`` is centred on the die's
centre line, below the central column, with the scan ports to its west and
the AXI ports to its east, under the AXI registers at the column's south
end. The placed positions are listed in ``doc/pin_order.txt``, which
``make pin-order`` writes from the routed design.

8.4 Reserved M7 bands
---------------------

The core reserves one third of the M7 tracks for buses that cross the block.
They are four vertical bands, each one twelfth of the die width (25.218 µm),
centred on the four bank channels. The power via stacks from M6 to M8 then
land outside them, over the macros and the central column. Routing blockages
keep the block's wires and vias out of the bands, and the abstract has no M7
obstruction there. The floorplan script places the bands from the die width
and the channel positions (section 8.2). The blockages, and so the
abstract's openings, reach 0.088 µm past each band edge. That is the
0.072 µm spacing that M7 asks from wide metal such as an obstruction, and
half a wire, so a bus on any track whose centre lies in a band keeps its
spacing to the abstract, and every track of the band can carry one.

8.5 Power grid
--------------

The grid straps are listed below. The pitch is the distance between two
straps of the same net, and each VDD strap has a VSS strap beside it. Each
crossing of two straps of one net carries a full via array, except in the
reserved bands, where M7 and the V6 and V7 vias are absent. M5 and M6 run
over the way macros, whose supply pins are M4 stripes at 0.768 µm pitch.
The block's supply pins are its M9 straps, 28 for each net.

=======  ===========  ===========  ===========  ==============================================================
Layer    Direction    Width (µm)   Pitch (µm)   Extent
=======  ===========  ===========  ===========  ==============================================================
M1, M2   horizontal   0.018        0.54         followpins on the standard-cell rows
M5       vertical     0.12         5.4          whole core except the LRU macros
M6       horizontal   0.288        5.4          whole core, macros included
M7       vertical     0.544        10.8 at      outside the bands only, a pair 0.5 µm from each end of a
                                   most         stretch between two bands or a band and the core edge
M8       horizontal   1.6          10.8         whole core
M9       vertical     1.6          10.8         whole core, the block's supply pins
=======  ===========  ===========  ===========  ==============================================================

The M5 straps stand clear of the macros' pin edges. A vertical strap over
a pin edge leaves no room for the vias that reach the pins beneath it, so
the floorplan script searches one pitch, in steps of an M5 track, for the
offset whose straps stand farthest from every macro signal pin, and stops
if that is under 0.2 µm. The floorplan check fails on any vertical strap
from M5 to M7 within 0.2 µm of a macro signal pin. M8 and M9 carry only the
mesh above M7, and their straps are not held clear of the pin edges.

The M7 straps of a stretch are spread at an even pitch, a whole number of
M7 tracks. With the outline of section 8.1 the pitch is 9.79 µm over the
central column, 9.02 µm between the bands of two neighbouring banks and 5.95
µm between a band and the core edge. The pairs beside each band edge take
the current that M6 carries out of the band.

Each LRU macro draws about 7.7 mA on each rail (section 8.6) through eleven
M4 stripes 5.9 µm long, about 13 times the current density of a way macro.
It stands in the street just outside its bank's band, at least 1.08 µm from
it on the side away from the central column, with its pins toward the
channel. Inside a band the macro would have no M7 above it, and its current
would cross about 12.5 µm of M6 to reach the nearest M7 strap. Over each
LRU macro the core's M5 and M7 straps give way to the straps below, which
are centred on the macro. Each M4 stripe takes a 5-cut via from every M5 strap
of its net, and the M7 straps join the M6 straps below to the M8 straps
above. The straps over an LRU macro are listed below.

=======  ===========  ===========  ===========  ==============================================================
Layer    Direction    Width (µm)   Pitch (µm)   Extent
=======  ===========  ===========  ===========  ==============================================================
M5       vertical     0.312        1.2          five pairs over each LRU macro
M7       vertical     0.544        2.4          two pairs over each LRU macro
=======  ===========  ===========  ===========  ==============================================================

The M8 and M9 straps stay below 1.805 µm, from which the kit's minimum-cut
rule asks for two cuts, and below its 2.0 µm maximum width. The vias from
M6 to M7 are placed at a cut pitch of 0.078 µm and those from M8 to M9 at
0.114 µm, because the grid generator's default arrays break the kit's via
spacing rules. An M7 strap of 0.544 µm takes a 7 x 21 V7 array under each
M8 crossing. The straps use about 11% of the M5 tracks, 17% of the M6
tracks and 18% of the M7 tracks left to the block.

8.6 Static IR drop
------------------

The limit is 2% per rail. The sign-off check measures the drop from the
block's M9 supply pins, with the supply held ideal on every strap, at the
typical supply of 0.70 V, where 2% is 14.0 mV. It takes the power of the
testbench's workload on the final netlist, and adds to each macro's own
Liberty power the power of the requirements (3.0 mW for a
``fakeram_256x128`` and 0.4 mW for a ``fakeregfile_32x46``, each accessed
every cycle). The drop of the core's grid above the pins adds to the
block's own, so the block holds its drop to at most 1.5% (10.5 mV) and
leaves at least 0.5% to the core.

The power of sign-off run 8 is listed below. The macros draw 96% of it.

==================  ==============  ===================================
Item                Power (mW)      Current at 0.70 V
==================  ==============  ===================================
16 way macros       16 x 5.55       7.9 mA each, over 16.72 x 84.0 µm
4 LRU macros        4 x 5.37        7.7 mA each, over 6.08 x 16.8 µm
Standard cells      4.7             6.7 mA
Block               114.9           164 mA
==================  ==============  ===================================

In run 7 the LRU macros stood at the centres of the bands. Each hung on one
0.12 µm M5 strap, and its current crossed half the band on M6, so the drop
was 4.50% on VDD and 4.44% on VSS at the LRU macro of bank 0, and about 15
mV at the cells inside the bands. The grid of section 8.5 moved the LRU
macros out of the bands, gave them their own straps, put M7 pairs beside
every band edge and halved the M8 and M9 pitch. The worst drops of run 8
are listed below by group of instances.

=========================  ==========  ==========
Instances                  VDD (mV)    VSS (mV)
=========================  ==========  ==========
LRU macros                 4.63        5.62
way macros                 2.12        2.33
cells inside the bands     4.36        4.23
other cells                1.52        2.46
worst, share of 0.70 V     0.66%       0.80%
=========================  ==========  ==========

The block's drop is 0.80% at most, within its 1.5% share. With the
floorplan of sections 8.3 and 8.5, sign-off run 13 measured 0.66% on VDD
and 0.82% on VSS, both at the LRU macro of bank 0, with 114.8 mW. The macro powers
rest on the kit's abstract views with a typical-only Liberty view, so these
figures are estimates.

8.7 Timing budgets
------------------

The clock period is 1,111 ps with 33 ps of setup uncertainty. The figures
below are measured on the routed block of commit e2f2023 (28 ERAT entries),
whose layout sign-off run 14 rebuilt and signed off, at the slow corner,
SS, 0.63 V and 100 °C, in the ``func`` mode. They are read with the routed
netlist, the hand-off SPEF, the functional constraints, the LVT and SLVT
libraries and the macros' own Liberty views, and ``make stage-timing``
generates them again from the final database of any later run.

Each stage groups the paths between the registers of its start and end
units, and the table gives its worst setup path. Arrival and required times
count from the launching ``clk`` edge at the pin, so both include the clock
insertion delay of about 279 ps, and the slack is the required time less
the arrival. A stage that starts or ends at a macro rests on the macro's
typical-only view, timed with a 10% derate, so its figures are estimates.

=============================  ========  ============  =============  ==========  ========  ==================================================
Stage                          Edges     Arrival (ps)  Required (ps)  Slack (ps)  Basis     Worst path
=============================  ========  ============  =============  ==========  ========  ==================================================
lookup port to ERAT match      E0 to E1  1,151.8       1,326.6        174.8       measured  ``u_port1.s0_ea`` to ``u_erat`` port 1
miss controller to ERAT match  E0 to E1  1,193.6       1,321.8        128.3       measured  ``u_miss0.state`` to ``u_erat`` port 0
lookup port to SLB match       E0 to E1  1,148.1       1,314.8        166.6       measured  ``u_port1.s0_ea`` to ``u_slb`` port 1
miss controller to SLB match   E0 to E1  1,187.9       1,320.6        132.7       measured  ``u_miss1.state`` to ``u_slb`` port 1
ERAT match to response         E1 to E2  760.3         1,180.3        420.0       measured  ``u_erat.hit`` to the response gate of port 1
SLB match to bank request      E1 to E2  1,062.0       1,306.2        244.2       measured  ``u_slb`` port 0 to ``u_miss0.request_hash``
crossbar to way macros         E2 to E3  894.3         1,286.4        392.1       estimate  ``u_xbar`` miss 1 to bank 3, way 1
crossbar to bank registers     E2 to E3  840.4         1,293.3        452.8       measured  ``u_xbar`` miss 0 to ``u_bank0.read_request``
bank read from the way macros  E3 to E4  1,178.2       1,324.6        146.3       estimate  bank 3, way 1 to ``u_bank3.rsp``
bank logic to LRU macro        E3 to E4  943.5         1,283.3        339.8       estimate  ``u_bank0.refill_reading`` to its LRU macro
LRU macro to bank logic        E3 to E4  876.7         1,328.0        451.3       estimate  LRU macro to ``u_bank1.touch_way``
return crossbar                E4 to E5  806.8         1,304.8        498.0       measured  ``u_bank0.rsp_source`` to ``u_miss1.state``
response and ERAT fill         E5 to E6  1,065.1       1,185.4        120.3       measured  ``u_miss1.state`` to ERAT entry 4 gate
walk request                   E6 to E7  913.3         1,304.7        391.4       measured  ``u_miss1.state`` to ``u_walker.wk_req_data``
walk response                  R to R+1  1,000.5       1,182.9        182.4       measured  ``u_walker.response_entry`` to a refill queue gate
=============================  ========  ============  =============  ==========  ========  ==================================================

The worst path of the block on the hand-off SPEF is a bank read, from
``u_bank3.read_request`` through way 1 of bank 3 to ``u_bank3.rsp``, at
+111.4 ps. It starts a cycle earlier than the stage of the table, because
the request register drives the macro's address pins through a short path
and the macro's access counts against the same period. The ERAT match closes
in one cycle, as section 3.1 requires, with 174.8 ps left on the search
from a lookup port and 128.3 ps on the re-look from a miss controller. The
fill check of the ERAT, in which the miss controller searches with the fill
key and the match gates the entry's clock, keeps 120.3 ps. The two spare
stages of the array path stay unused.

The sign-off command extracts its own parasitics, so its setup slacks
differ from these figures by a few ps. The record of sign-off run 14 gives
its figures.

The port budgets are the external delays of the requirements, counted from
the mean clock arrival at the port registers. The time left inside the block
is the period less the external delay and the uncertainty. The worst path
of each port group in the same layout is listed below.

======================  =============  ===========  ========================  ==========================
Interface               External (ps)  Inside (ps)  Worst input, slack (ps)   Worst output, slack (ps)
======================  =============  ===========  ========================  ==========================
``ls0_``, ``ls1_``      445            633          ``ls0_req_valid``, 214.1  ``ls0_req_ready``, 169.8
``mnt_``                500            578          ``mnt_req_valid``, 164.6  ``mnt_req_ready``, 195.3
``wk_``                 610            468          ``wk_rsp_id[1]``, 146.3   ``wk_rsp_ready``, 160.9
``axi_``                1,110          1,079        ``axi_arvalid``, 829.5    ``axi_arready``, 890.5
``rst_n``, ``aresetn``  555, 1,110     523, 1,079   ``rst_n``, 312.8
======================  =============  ===========  ========================  ==========================

The worst inputs of the lookup and maintenance ports are their valid
signals, which enable the clock gates of the input registers, and the
walker's worst input feeds the walk-id busy bits. Each worst output is a
ready signal, which passes short logic after its registers. The other
inputs are registered at once and the other outputs come from registers.
The ``axi_`` paths are timed on the 2,222 ps ``aclk`` period. In the
``shift`` mode every port has 4,000 ps of external delay on the 10 ns
period. Since release 1.1 that mode no longer holds ``scan_en`` at 1, so
its paths to the scan flip-flops and the test enables of the clock gates
are timed as well (Capuchin-MMU integration notes, section 9).

8.7.1 The 1.0 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 GHz grade is a faster speed grade of release 1.3, and this is its
plan, written before its final layout. It has release 1.3's function,
which is release 1.0's RTL with the patches of releases 1.1 and 1.3
applied to a copy, as ``make fix-sources`` writes it, and it runs at 1.0
GHz at SS, 0.63 V and 100 °C. The grade is a new implementation by the
block's own stages, in the outline of section 8.1 (302.616 x 203.310 µm)
and with the pin order of section 8.3, and it is signed off as a level of
its own, ``capuchin_mmu_1ghz``. Releases 1.0 to 1.3 do not change. The
grade's limits differ from release 1.3's only in the items below.

==================================================  ===========  =============
Limit                                               Release 1.3  1.0 GHz grade
==================================================  ===========  =============
``clk`` period                                      1.111 ns     1.000 ns
``aclk`` period, ``clk`` divided by two             2.222 ns     2.000 ns
Port budget of ``rst_n`` and the scan ports         0.555 ns     0.500 ns
Power of a ``fakeram_256x128`` for IR analysis      3.0 mW       3.34 mW
Power of a ``fakeregfile_32x46`` for IR analysis    0.4 mW       0.45 mW
==================================================  ===========  =============

The external delays of the ports stay 445, 500, 610 and 1,110 ps, so the
time left inside the block shrinks by the whole 111 ps. The macro powers
are the estimates of the requirements scaled by 1,000/900 and rounded up.
``aclk`` stays synchronous to ``clk``, the shift period stays 10 ns, and
the uncertainties stay 33 ps for setup and 8 ps for hold.

At 1,000 ps each stage of the table above keeps its arrival, and its
required time and slack fall by 111 ps. These budgets are listed below,
beside the worst slack of each stage in the trial layout of run 31
(described below), which ``make stage-timing`` measured on its routed
netlist and hand-off SPEF with the grade's functional constraints. The
clock insertion is about 279 ps in the budgets and 301 ps in run 31.

=============================  ========  =============  ============  ============  ========
Stage                          Edges     Required (ps)  Budget slack  Run 31 slack  Basis
                                                        (ps)          (ps)
=============================  ========  =============  ============  ============  ========
lookup port to ERAT match      E0 to E1  1,215.6        63.8          123.6         measured
miss controller to ERAT match  E0 to E1  1,210.8        17.3          93.1          measured
lookup port to SLB match       E0 to E1  1,203.8        55.6          93.7          measured
miss controller to SLB match   E0 to E1  1,209.6        21.7          40.9          measured
ERAT match to response         E1 to E2  1,069.3        309.0         260.5         measured
SLB match to bank request      E1 to E2  1,195.2        133.2         178.8         measured
crossbar to way macros         E2 to E3  1,175.4        281.1         354.5         estimate
crossbar to bank registers     E2 to E3  1,182.3        341.8         368.8         measured
bank read from the way macros  E3 to E4  1,213.6        35.3          110.5         estimate
bank logic to LRU macro        E3 to E4  1,172.3        228.8         256.1         estimate
LRU macro to bank logic        E3 to E4  1,217.0        340.3         326.1         estimate
return crossbar                E4 to E5  1,193.8        387.0         319.7         measured
response and ERAT fill         E5 to E6  1,074.4        9.3           72.2          measured
walk request                   E6 to E7  1,193.7        280.4         321.7         measured
walk response                  R to R+1  1,071.9        71.4          131.0         measured
=============================  ========  =============  ============  ============  ========

By the budgets, the worst bank read path (+111.4 ps at 1,111 ps) comes to
about 0 ps, the fill check of the ERAT to about +9 ps, the ERAT re-look
of a miss controller to about +17 ps and the walker input ``wk_rsp_id``
(+146.3 ps) to about +35 ps. In run 31 every stage met its period, the
worst being the SLB match from a miss controller at +40.9 ps. The worst
path from a bank's request register to its result register had +105.8 ps
and ``wk_rsp_id`` +83.6 ps, in the same timer. The port budgets at 1,000
ps are listed below, with the worst path of each port group in run 31.
The ``axi_`` paths, ``aresetn`` and the ports of scan chain 15 are timed
on the 2,000 ps ``aclk`` period, and the stage report does not list the
scan ports.

======================  =============  ========================  ========================  ==========================
Interface               External (ps)  Inside (ps)               Worst input, slack (ps)   Worst output, slack (ps)
======================  =============  ========================  ========================  ==========================
``ls0_``, ``ls1_``      445            522                       ``ls0_req_valid``, 116.7  ``ls1_req_ready``, 107.4
``mnt_``                500            467                       ``mnt_req_valid``, 125.7  ``mnt_req_ready``, 134.6
``wk_``                 610            357                       ``wk_rsp_valid``, 62.0    ``wk_req_valid``, 102.9
``axi_``                1,110          857                       ``axi_awvalid``, 557.8    ``axi_wready``, 659.6
``rst_n``, ``aresetn``  500, 1,110     467, 857                  ``rst_n``, 279.7
``scan_``               500            467 (1,467 on chain 15)
======================  =============  ========================  ========================  ==========================

The stages with less than about 40 ps at 1,000 ps are the ERAT and SLB
matches from the miss controllers, the fill check, the bank read and the
walker's inputs. They are closed with the means below, in this order.

* Threshold voltage. Synthesis maps at the grade's period with the LVT and
  SLVT libraries, as for release 1.0 and with the same cells excluded, so
  the short paths take SLVT cells. Repair after the clock tree and after
  routing may swap more. The planned SLVT share is under 10% of the
  cells, against the limit of 32%. Revised after release run 36: the
  repair targets that give the spare reach (below) raise the share to
  24.7% of the logic cells (run 38), within the limit.
* Sizing. The repair of each stage sizes the cells of the short paths, at
  both corners from the clock tree on.
* Placement. The die, the macro places, the bank street and channels and
  the pin order stay release 1.0's. No path in the budgets needs a macro
  to move, because the bank read runs inside each bank's own macros and
  registers, and run 31 met it. The bank read's budget, about 0 ps, rests
  on the typical-only macro view with its 10% derate; run 31's +105.8 ps
  from request to result register would still hold for an SS access of
  up to about 1.59 times the typical one. If it did not, the fix would be
  a change of the RTL's bank pipeline under ``eco/``, which this grade
  does not plan.
* Useful clock skew. No skew is planned on purpose beyond what the tree
  builder and its repair make (section 8.9). The builder's skew is bounded
  at 40 ps, the one clock setting of the grade that differs from release
  1.0's, because without a bound (run 30) it spread the arrivals over
  about 150 ps with 345.1 ps of insertion, over the budgets below. The
  port registers must also stay within 50 ps of their mean, which
  sign-off checks at this period. Several budgets (0.4 to 35.3 ps) are
  smaller than that bound, so they are projections of release 1.3's
  tree, and the grade's sign-off slack is what decides.
* Synthesis settings. They are unchanged except for the period.
* Hold at FF. SLVT cells are faster at the fast corner as well, so the
  hold repair (5 ps of margin, section 8.11 and the block's settings)
  adds more delay cells. The ``aclk`` root chain of section 8.9 stays
  release 1.0's, matched to a shorter ``clk`` insertion, so the paths
  between ``clk`` and ``aclk`` registers are judged by sign-off's hold at
  FF and setup at SS. The macro inputs ask for 50 ps of hold, as
  before. The routed block of run 31 holds 2,272 hold buffers, against
  2,068 in sign-off run 13. Revised after release run 36: with the SLVT
  cells of the raised setup targets below, run 38's routed block holds
  3,376, and its hold repair runs under those setup targets.

The clock tree keeps release 1.0's insertion, spread and macro pin
budgets; the grade's settings add only the skew bound. Its figures in the clock tree stage of run 31 are listed
below.

=====================================  ==========  ======================
Figure                                 Budget      Run 31, clock tree
                                                   stage, est.
=====================================  ==========  ======================
Mean insertion at the registers, SS    320 ps      301.2 ps
Spread of arrivals, registers and      45 ps       35.2 ps
macros, SS
Macro clock pin from the register      30 ps       -24.7 ps
mean, SS
=====================================  ==========  ======================

The plan rests on two trial runs of the grade without spares, the first
with release 1.0's settings and the second with the skew bound. Run 30 synthesized 50,559 cells, 2,752 of
them SLVT (5.4%), and its placement estimate was +60.4 ps of setup. Its
clock tree, with no bound on skew, had an insertion of 345.1 ps and
arrivals from 206.3 to 356.6 ps, over the tree budget, so the stage
stopped. Run 31 bounded the tree's skew at 40 ps and reached routing.
Its figures are listed below.

==========================================  ====================================
Stage                                       Run 31
==========================================  ====================================
Clock tree, estimate after repair           +64.5 ps setup, +5.3 ps hold
Global route, before repair                 +11.3 ps setup, -14.2 ps hold,
                                            overflow of 18 tracks after the
                                            first extra pass and none at the end
Global route, after repair                  +40.1 ps setup, +8.5 ps hold
Routed block after the ECO stage            +38.4 ps setup at SS, +8.1 ps hold
                                            at FF, 0 router violations
Cells of the routed block                   59,465, 4.9% SLVT, 9,976.2 µm²,
                                            utilization 0.558
==========================================  ====================================

The spare cells of section 8.12 are part of the grade's placement from
the start, with the same 68 clusters, contents, ties and names. A stage
between the scan stitch and the legal placement puts the clusters in, so
that the legal placement, the clock tree and the routing see them. The
clusters start from the grid of section 8.12.2, but each moves within its
tile toward the nearest ungated ``clk`` registers, so that as many
clusters as possible have a clock pin on an ungated ``clk`` leaf within
the 33.5 µm reach. In release 1.2, 23 of the 68 clusters had none, the
farthest 84.8 µm away (review finding E1). A move may not take any logic
cell, port or macro input pin out of the reach of every cluster, since
the hold repair after the clock tree puts delay buffers beside the
macros' input pins, where the placement had no logic. Every logic cell of
the routed block must still have a spare of each kind within the reach.
Eight groups of port buffers lie more than 67 µm from any ungated
register, so moves alone cannot close E1. If clusters stay beyond the
reach, E1 is listed with its worst distance. Since the grade's spares are
placed before the clock tree, the tree could instead give each cluster
a leaf by taking its spare flip-flops as sinks; this is tried once
(``spare_flop_clock`` in the grade's settings), and kept only if the
tree stays within its budgets below.

The reach of section 8.12.1 rests on the block's setup margin. The
grade's margin is far smaller (+38.4 ps in run 31, against +109.5 ps for
release 1.2). By the rule of section 8.12.1, a spare adds 50.6 ps with
the derate and the detours at 10 µm from the cell it serves, 62.7 ps at
15 µm and 74.9 ps at 20 µm, so on run 31's margin the grade's reach is
about 5 µm, no more than the spread of a legalised cluster, and on a
margin of +70 ps about 17 µm. Less the 5 µm spread of a legalised cluster, a
grid for a 17 µm reach needs at least about 115 clusters of 27 cells
over the about 33,000 µm² of the core that the macros and their halos
leave free, and one for 10 µm about 660, against 68. The grade therefore
keeps the 68 clusters and the 33.5 µm grid of section 8.12 for coverage,
and ``make grade-spare-reach`` checks the 33.5 µm reach against the
grade's sign-off margin. It is expected to fail, and the miss is listed
with its figure (it failed in run 36; the revision below closes it). A fix by spares on a path with less than about 109 ps
of setup slack needs a nearer cluster, or else a change of the base
layers, since a metal-only fix cannot resize a cell (section 8.12).
Release 1.3's own fix of D3 (section 8.13.2), on a net with +144.7 ps at
1,111 ps, would have about +34 ps at 1,000 ps, less than its spare 13.1
µm away costs by this rule.

Revision after release run 36. The grade signed off at +68.1 ps (run
34), and the reach check failed as planned. The rule turns on the
margin, not on the grid, and at sign-off only 140 endpoints had less
than 110 ps: 108 of them the SLB matches from the miss controllers, 25
in the ERAT, 5 in the walker and 2 more. A grid for a 17 µm reach would
need at least about 115 clusters, some 3,100 spare and tie cells against
1,836, so the grade raises its margin instead. Its repair after the clock tree
and on global routes aims at 120 ps of setup slack, and its repair on
the routed block at 110 ps, above the 108.6 ps that the 33.5 µm reach
costs. The placement keeps release 1.0's target of 0 ps, since aimed at
120 ps before the tree its estimate found 2,827 endpoints short, and the
repair made 17,959 threshold changes there (run 37). In run 38 the
repairs reached 107.6 ps after the tree and 105.7 ps on global routes in
the flow's timer, short of their targets, and the routed block's 115.8
ps needed no repair; on the worst path the flow's timer reads about 11
ps below sign-off, but on the walker inputs under 2 ps. The margin that
decides is sign-off's: run 38 signed off at +126.8 ps, where a spare
33.5 µm away fits, so the 68 clusters and the grid of section 8.12 give
the grade the reach of section 8.12.1, and ``make grade-spare-reach``
passes. That rule times one spare in series. A fix of two spares in
series adds a second gate, which the 18.2 ps left over the single
spare's 108.6 ps does not always cover, so such a fix
uses a nearer cluster or a path with more slack, as section 8.12.1
says; the D3 case above is such a fix, and its net's slack in the grade
is not measured. The price is the SLVT share, 24.7% of the logic cells
against 7.6% in run 34 (limit 32%; 2.0% in release 1.3), most of it
from the repairs after the tree and on global routes, and 1,894 more
logic cells; power at TT moved from 127.7 to 127.9 mW. Leakage at SS and
100 °C is higher, and is not measured.

The grade keeps release 1.0's M8 and M9 straps of section 8.5, at an
offset of 4.0 µm. The straps lie above M7 and do not block the macros'
pins, which the floorplan check's strap rule (M5 to M7) does not cover
for that reason. The deciding reason is the abstract: the only clear M9
offset that a floorplan trial of the grade found, 7.440 µm (0.200 µm from
the nearest macro pin), would move every M9 supply pin of the block by
3.44 µm from release 1.3's, where the core's grid lands on them, and the
grade must drop into release 1.3's place. M8 straps run east to west and
cross every pin edge at any offset. The macro power for IR analysis
rises to 3.34 and 0.45 mW. Release 1.3 read 0.82% against the block's
share of 1.5% (section 8.6; 2% in the requirements), which scales by
1,000/900 to about 0.91%. The macros' Liberty power rises with the clock
as well. The grade's sign-off measures the drop again, as an estimate on
typical-only macro views.

The plan is reviewed against the budgets and the corners, and the
findings are in the review table (Capuchin-MMU design review).

8.7.2 Low-power revision of the 1.0 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power revision, ``capuchin_mmu_1ghz_lp``, is the 1.0 GHz grade
built again to spend less power and leakage, and this is its plan,
written before its final layout. Its function, periods, outline, pins,
macros and limits are the grade's (section 8.7.1), and its configuration
includes the grade's limits unchanged. The RTL is release 1.3's, and the
testbench and its workload are the grade's. Release 1.4 does not change,
and its routed DEF is checked against its digest (``make
check-release-1.4-def``). The revision runs the grade's stages in a build
folder of its own, with the settings that differ in a file of their own
(``flow/grade_1ghz_lp.tcl``), in release 1.0's outline, macro placement
and pin order. The targets of the revision are listed below. The first
is a goal of the revision's sign-off configuration, and the others are
the project's own checks.

==================================================  ==============================  ==========================
Figure                                              Bound                           Checked by
==================================================  ==============================  ==========================
Logic power at TT on the workload                   at most 4.995 mW, 10% below     ``goals`` of sign-off
(``power_mw`` less ``macro_power_mw``)              the grade's 5.550 mW
Standard-cell leakage at SS, 0.63 V, 100 °C         at most 1,341.5 µW, 40% below   ``make lp-leakage``
                                                    the grade's 2,235.9 µW
SLVT share of the logic cells                       at most 10%                     ``make grade-slvt-share``
Spare reach on each path                            section 8.12.5                  ``make lp-cell-reach``
Ungated clock leaf per cluster (review finding E1)  no worse than the grade's 16    ``make lp-spare-leaves``
                                                    of 68 and 86.3 µm
==================================================  ==============================  ==========================

The grade's figures are those of its sign-off run 38. Leakage is
measured by ``scripts/leakage.tcl`` on the routed netlist and hand-off
SPEF of each block, from the state average of each cell's leakage in the
SS libraries of all three threshold types. Fill, tap and decap cells have
no Liberty view and count zero, and the macros are listed apart.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The grade's sign-off power is 127.900 mW at TT on the workload, of which
122.349 mW is the macros' (their Liberty power and the estimates of the
limits, which do not change). The remaining 5.550 mW of logic power is
split below by the power check's instance table (run 41, from run 38's
sign-off output).

=====================================  ===========  ================================
Part                                   Power (mW)   Cells
=====================================  ===========  ================================
Clock tree ahead of the clock gates    1.905        281 buffers
Clock tree behind the clock gates      0.309        1,253 buffers
Clock gates                            0.100        228
Flip-flops                             1.045        13,747
Repair buffers                         0.539        6,035
Port buffers                           0.406        660
Hold buffers                           0.390        3,376 (BUFx2 and BUFx4)
Other logic                            0.856
Leakage within the above               0.279        of which 0.196 in SLVT cells
=====================================  ===========  ================================

At SS and 100 °C the grade's standard cells leak 2,235.9 µW, twice
release 1.3's 1,108.1 µW. The 15,345 SLVT cells, 24.7% of the logic cells,
leak 1,400.8 µW (62.6%) and the 48,639 LVT cells 835.1 µW. The placement
made 1,386 cells SLVT, the repair after the clock tree 8,024 more and the
repair on global routes the remaining 5,935. The routed block needed no
repair. At SS in the flow's
timer, 1,385 of them lie on paths under 140 ps of setup slack, 8,686
between 140 and 200 ps, 4,809 between 200 and 300 ps and 465 above. The
clock gates hold off 95.0% of the flip-flops' clock edges on the
workload (97% in the banks, the ERAT and the SLB, 71% in the two port
units), and only the 102 registers of the AXI interface and the 136
spare flip-flops have no gate. Gating therefore leaves little to gain,
and the RTL stays release 1.3's.

Recoveries
^^^^^^^^^^

The recoveries below add up to the targets before the final layout. The
savings are estimates of the logic power at TT with the grade's workload
activity on the trial layouts named (``make power-estimate``, which reads
the grade's 5.550 mW as 5.636 mW and so is compared with itself).

1. Threshold types. A stage between the routed repair and the final
   database (``flow/power.tcl``) swaps SLVT cells to LVT and then LVT
   cells to RVT, in order of falling slack, wherever each cell's paths
   keep the slack of section 8.12.5 at SS and 5 ps of hold at FF. The
   clock tree, the clock gates, the registers and the spares keep their
   types, so that no swap moves a clock arrival. Where a swap takes slack
   from another cell of the same path, the swaps on that cell's worst
   path go back, the RVT swaps first. A cell short of its margin before
   any swap gets SLVT cells on its worst path first. A swap that drives a
   pin over its slew or capacitance limit goes back. RVT has the same
   footprint, so the routing stands. In run 42 on the grade's routed
   block this left 4.0% SLVT and 70% RVT, cut the leakage at SS to 648.8
   µW (71% below the grade) and the logic power by 0.381 mW (6.8%), of
   which 0.22 mW is leakage and the rest the internal power of SLVT
   cells.
2. Hold repair. The hold repair may use the kit's delay cells
   ``HB1xp67`` to ``HB4xp67``, which the block's cell choice bars with
   the other fractional drive strengths. In run 43 the hold buffers fell
   from 3,376 to 2,782, mostly ``HB1xp67``, and their power from 0.364 to
   0.098 mW. Together with item 1 the logic power fell by 0.631 mW
   (11.2%), and the worst setup slack in the flow's timer stayed at
   +65.1 ps.
3. Repair targets. The grade's targets stay: 120 ps after the clock tree
   and on global routes and 110 ps on the routed block. Section 8.12.5
   asks a cell 33.5 µm from its spares for 137.3 ps of slack and one
   20 µm away for 100.1 ps. These targets give most cells their cost, the
   few that stay short get SLVT cells on their paths (item 1), and item 1
   then takes back what each cell does not need. Run 34 of the grade, at targets of 0 ps, burned only 0.2 mW less
   than run 38, most of it leakage, which item 1 recovers anyway.
4. Clock tree. The tree ahead of the gates burns a third of the logic
   power in 281 buffers, which balance the gated branches against the
   ungated registers and the macros within the grade's 40 ps skew bound.
   Wider spacing on every level of the tree, not only the upper half,
   saved 0.016 mW for 0.8% more wire in run 44 and is not kept.
5. Power recovery by sizing on the routed block is not used. It moves
   cells and needs a new route, and in run 40 the repair took the grade's
   recovery back.

With items 1 and 2 the logic power is expected at about 4.93 mW in
sign-off, 0.07 mW inside the goal, and the leakage at SS at about 700 µW.
The margin on the power goal is thin, since the sign-off simulates the
revision's own netlist, whose hold buffers differ from the grade's.

8.8 Hold at macro inputs
------------------------

The macro views ask for 50 ps of hold at each input, so with the 8 ps hold
uncertainty each input must change no earlier than 58 ps after the clock at
the macro, at all corners. A register beside a macro gives 28 to 36 ps of
clock-to-output at the fast corner (``DFFHQNx1_ASAP7_75t_L``, LVT), so a
macro input net driven over a short path needs about 25 to 30 ps of delay
cells. The four banks have about 800 macro input nets in use (in each bank 4
chip enables, 4 write enables, 8 address bits, 128 write-data bits and 60
LRU inputs), so the hold repair may add 800 to 1,600 delay cells. This rests
on the typical-only view and is an estimate. The routed block of sign-off
run 13 holds 2,068 hold buffers in all. About 330 of them serve macro
inputs, 86 serve scan inputs, and most of the rest serve the registers
behind the input ports, whose minimum input delay is 0 ps.

8.9 Clock trees
---------------

One tree is built for ``clk`` and one for ``aclk``, both from pins at the
middle of the south edge (section 8.3). The ``clk`` tree runs from its pin
up the central column to a buffer at the die's centre, branches there
toward the four banks and the column, and ends in clusters of sinks that
the tree builder forms from the registers' places. The clock pins of the 20
macros join the register tree of ``clk`` as sinks of its clusters rather
than a separate macro tree, so the bank stages see the same skew as
register-to-register paths. Its buffers are LVT cells from BUFx2 to BUFx24,
sized by the tree builder. The estimate of the clock wires uses M5, whose
resistance the tree's long wires see, and the upper half of the tree's
levels are routed at double spacing (36 nets in run 13).

Each clock gate (``ICGx1``) stands beside the registers that it gates, and
the builder balances the gated branches against the free ones. There are
228 gates, 30 in the ERAT, 34 in the SLB, 36 in each bank and 20 in the
other units. The ``aclk`` root is delayed by a chain of BUFx4 cells to match
the ``clk`` insertion at the registers that exchange data with the AXI
domain (9 cells in run 13).

The budget of the ``clk`` tree is given below. The flow stops at the clock
tree stage when the estimate passes it, and sign-off measures it again.

=====================================  ==========  ======================  =====================
Figure                                 Budget      Clock tree stage, est.  Sign-off run 13
=====================================  ==========  ======================  =====================
Mean insertion at the registers, SS    320 ps      280.0 ps                279.0 ps
Spread of arrivals, registers and      45 ps       27.3 ps                 39.4 ps (clock skew)
macros, SS
Macro clock pin from the register      30 ps       +11.2 ps                —
mean, SS
=====================================  ==========  ======================  =====================

The tree builder's own buffers and clusters were kept after they measured
better than eleven planned variants, with fixed buffer lists, cluster sizes
and skew limits, in hold buffers, clock power and setup slack. A bound on
skew takes from the builder the skew that it spends on hold and setup. The
insertion at TT and FF was 208.0 and 168.1 ps in run 13.

8.10 Scan and clock gating
--------------------------

All flip-flops are scan flip-flops, in 16 chains. Chains 0 to 14 hold the
``clk`` domain, balanced within 10% and ordered by placement, and chain 15
holds the ``aclk`` domain, so no chain crosses a clock domain. The scan
ports stand in the RTL with ``scan_out`` tied low, and the chains are
stitched after the first global placement. The flip-flops behind one clock
gate follow each other in a chain, the groups ordered by their centres and
each group's flip-flops by place. A shift path then runs between branches
of the clock tree only where one group ends. Ordered by place alone, the
chains crossed between gated branches, which reach their flip-flops up to
36 ps apart at the fast corner, and the routed block took 11,993 hold
buffers (sign-off run 10), against 2,068 in run 13. Clock gates are
``mmu_clock_gate`` instances with ``scan_en`` on their test enable. They
gate each ERAT entry, each SLB entry, each row of valid bits and the payload
registers of each stage, while valid and control bits stay ungated. A gate's
enable includes all reasons to write its registers, reset included where
they reset.

8.11 Functional changes after release
-------------------------------------

A functional change to a released block is made on the released routed
database, so that the pins, the outline, the placement and the clock trees
of the release stay as they are. The change's RTL is synthesized with the
release's script, and the registers whose next state differs between the
two synthesized netlists are found by simulating both from the same random
values at every register output, input port and macro output, which are
matched by name. The cones of logic that feed those registers in the new
netlist are added to the database. Where a cone net carries the values of
a released net in every random pattern, and the two cones also agree over
every combination of their boundary values (at most 20 of them), the
released net is used instead of the copy. The released gates that are then
left without a load are removed.

The added cells are placed in free sites near the cells they connect to,
with every released cell locked. A new register takes the clock tree leaf
and the scan enable net of the nearest released register of its clock,
and enters the scan chain just ahead of it, so that it stays in its clock's
chain and behind no clock gate. Only the nets whose pins changed are
routed again. Repair may buffer those nets and size the added cells, never
a released one. Setup is repaired up to 10 ps under the released block's
own worst slack, so that the change costs the block at most 10 ps where
repair can reach, and hold up to the release's margin of 5 ps, which every
released path already meets. A change has its own sign-off configuration
with the release's limits, a frozen table of what it keeps, and goals on
its size set from the synthesized cones. Release 1.1 is such a change
(section 3.4).

8.12 Spare cells
----------------

Release 1.2 adds spare cells to release 1.1's routed database, so that a
fix found after tape-out can be made in the metal and via layers alone.
The spares stand in 68 clusters over the standard-cell area, 24 spares and
3 tie cells each, 1,836 cells and 221 µm² in all. That is 3.1% of release
1.1's 59,353 placed cells and 2.2% of its cell area. Every spare and tie
cell and every tie net carries the prefix ``spare_``. A spare is named
``spare_cNN_KIND_I`` (``spare_c51_nand2_0``), a tie cell
``spare_cNN_tie_TIE`` and a tie net ``spare_cNN_TIE``.

Each cluster holds the cells below. The library has no multiplexer, so an
AOI22 with an inverter serves as one. Every spare is an LVT cell of the
smallest drive that the flow uses, because a metal-only fix cannot change
a cell's threshold or size.

=========  ===================  =====  ========  =====================================================
Kind       Cell                 Count  Tie       Use in a fix
=========  ===================  =====  ========  =====================================================
``inv``    ``INVx1``            4      low 0     polarity of a reused net, output stage of AND and OR
``buf2``   ``BUFx2``            1      low 1     hold delay, a load split off a critical net
``buf4``   ``BUFx4``            1      low 1     drive for a long or heavily loaded net
``nand2``  ``NAND2x1``          3      high      two-input AND terms, AND4 and OR4 in two levels
``nor2``   ``NOR2x1``           3      low 0     two-input OR terms, AND4 and OR4 in two levels
``nand3``  ``NAND3x1``          2      high      three-input AND terms (AND3, AO32, AO33)
``nor3``   ``NOR3x1``           2      low 1     three-input OR terms (OR3, OA331)
``aoi21``  ``AOI21x1``          1      low 0     AND-OR in one stage, a qualified enable
``oai21``  ``OAI21x1``          1      high      OR-AND in one stage (OA21, OA211)
``aoi22``  ``AOI22x1``          1      low 1     two-way multiplexer with an inverter
``oai22``  ``OAI22x1``          1      high      OR-AND of two pairs, a qualified compare
``xor2``   ``XOR2x1``           1      low 0     parity, toggle detection
``xnor2``  ``XNOR2x1``          1      low 0     equality compare
``sdfh``   ``SDFHx1``           2      low 1     a register, of the scan kind that the chains use
tie        ``TIELOx1``          2      —         low 0 and low 1
tie        ``TIEHIx1``          1      —         high
=========  ===================  =====  ========  =====================================================

8.12.1 Reach
~~~~~~~~~~~~

A spare used in a fix adds one gate and two wires to a path: from the
driver to the cluster and from the cluster back to the load. The farthest
a logic cell may stand from a spare of each kind, the reach, is what the
block's worst path can spend on that at the slow corner, with the 5%
derate on the added delay and 10 ps for the router's detours. ``make
spare-reach`` times a ``NAND2x1`` that drives d µm of wire into a spare
``NAND2x1``, which drives d µm on to a ``NAND2x1`` load, against the same
driver straight into the load, at SS with 20 ps of input slew. The wire is
the mean of the kit's M2, M3 and M4 values (34.3 Ω/µm and 0.176 fF/µm), on
which such short connections run. Its figures are listed below.

=========  ==========  ===========================
d (µm)     Added (ps)  1.05 · added + 10 ps
=========  ==========  ===========================
20         61.8        74.9
25         73.7        87.4
30         85.7        100.0
33.5       93.9        108.6
34         95.1        109.9
35         97.5        112.4
=========  ==========  ===========================

Most of the added delay is slew: at 35 µm the spare sees about 96 ps of
input slew and takes 46 ps. On release 1.1's setup margin of +111.5 ps
the reach would be 34 µm. The spares' own tie wires take 2.0 ps of it
(section 8.12.4), and on release 1.2's margin of +109.5 ps the reach is
33.5 µm, which the table meets with 0.9 ps to spare. A fix on a path with
less slack, or one that puts two spares in series, uses a nearer cluster
or a path with more slack. Most paths have far more.

8.12.2 Clusters
~~~~~~~~~~~~~~~

The clusters stand on a grid of their own in each standard-cell region of
the floorplan (section 8.2): the centre column, the street of each bank
and the two halves of each bank's channel. A region of w × h µm with
nx × ny clusters puts them at the centres of equal tiles, and no point of a
tile may lie farther than 28.5 µm from its centre (w/(2·nx) + h/(2·ny) ≤
28.5), which leaves 5 µm of the reach for the spread of a legalised
cluster. That rule alone asks for 57 clusters. The centre column, which
holds more than half of the logic, gets more, one cluster for about 1,000
logic cells as in the streets, because release 1.1's change (section
8.12.4) does not fit in fewer.

==========================  ===============  ============  ===========  ===========  =================
Region                      Size (µm)        Reach alone   Clusters     Logic cells  Cells per cluster
==========================  ===============  ============  ===========  ===========  =================
Centre column               82.4 × 199.0     3 × 7         4 × 8 = 32   32,924       1,029
Bank street, 4              53.4 × 30.9      3 × 1         3 × 1 = 12   12,976       1,081
Channel half, 8             20.0 × 84.0      1 × 3         1 × 3 = 24   13,118       547
All                                          57            68           59,170¹      870
==========================  ===============  ============  ===========  ===========  =================

¹ 152 logic cells stand outside these regions, at the core's edges.

Clusters keep out of the macro halos (1.08 µm) and of a further 2.16 µm
strip beside every macro edge, which holds the macro pins' access. One
street cluster of each bank falls on the LRU macro's keep-out and moves
sideways to 1 µm past its nearer edge, or past the far edge where the
near one is within 5 µm of the core's edge, where the port buffers stand.
The keep-outs stand as placement blockages while the spares are legalised
with every released cell locked. A legalised cluster fills the free sites
of three or four rows around its centre.

8.12.3 Tie-off
~~~~~~~~~~~~~~

Every spare input is tied to a tie cell of its own cluster. The inputs of
the NAND and OAI cells sit high and all others low, on two low tie cells,
so that no tie net has more than 20 pins. A spare flip-flop has D, SI, SE
and CLK on the low tie and QN open, so it never clocks and stands outside
the scan chains. Tie nets are routed on M2 to M5, and reach the pins of
some cells (``SDFHx1`` D, SE and SI) by M2 wire rather than by a via.

A spare used with all its inputs leaves no input tied. A spare used with
fewer inputs keeps some tied, and for some uses an unused input must move
to the cluster's other tie net. The uses below cover the sizing cases.

==========  ===================  ======================================
Spare       Used as              Unused inputs
==========  ===================  ======================================
NAND3       NAND2, inverter      stay high
NOR3        NOR2, inverter       stay low
AOI21       NAND2 (A1, A2)       B stays low
AOI21       NOR2 (A1, B)         A2 moves high
OAI21       NOR2 (A1, A2)        B stays high
OAI21       NAND2 (A1, B)        A2 moves low
AOI22       AOI21 (A1, A2, B1)   B2 moves high
OAI22       OAI21 (A1, A2, B1)   B2 moves low
XOR2        buffer               the other input stays low
XNOR2       inverter             the other input stays low
==========  ===================  ======================================

A metal-only fix uses a spare as follows:

#. The wire or via that joins the spare's input to its tie net is cut,
   and the input is routed to its new driver. An unused input stays tied
   or moves to the other tie as the table says.
#. The spare's output, open until then, is routed to its loads. A released
   input that moves to the spare is cut from its old net.
#. A spare flip-flop's CLK moves from the tie to a leaf net of its clock
   that no clock gate holds, unless the new register is meant to follow a
   gate, and its SE to the scan enable net of a register on that leaf. It
   enters that register's scan chain just ahead of it: its SI takes the
   register's SI net, and the register's SI moves to the spare's QN. The
   chain grows by one and inverts once more, since ``SDFHx1`` has only QN.
   The change's run record gives the new lengths.

Hold is then checked on the changed nets, and a spare ``BUFx2`` of the same
cluster serves as hold delay.

Most registers of the block sit behind clock gates, so an ungated leaf of
``clk`` is not always near. The stage lists, for every cluster, the
nearest clock pin on an ungated ``clk`` leaf. It is 21.7 µm away at the
median, but 23 of the 68 clusters have none within the reach, the
farthest 84.8 µm (``spare_c26``, in the north half of bank 2's channel).
A spare register in such a cluster gets its clock from the nearest
ungated leaf over a longer branch, buffered by a spare ``BUFx4`` where its
slew needs it, and that branch's skew and the hold of the new register's
paths must be checked. Review finding E1 holds this limit.

8.12.4 Sizing cases
~~~~~~~~~~~~~~~~~~~

Two changes were mapped onto the spares of release 1.2, each gate within
the reach of the place where its logic stands. Each released cell function
is built from spare kinds in one or two levels: AND4 and OR4 as a NOR2 or
NAND2 of two NAND2 or NOR2, AO33 as a NAND2 of two NAND3, OA331 as a NOR3
of two NOR3 and an inverter, and so on. ``make spare-fit`` assigns every
spare cell that a case needs to its own spare within the reach, by a
matching of each kind, alone and both cases together.

Release 1.1's change (section 8.11) added 77 cone cells and 5 registers.
The cone cells are 26 inverters, 7 AND4, 5 OR4, 5 AND2, 4 XOR2, 4 XNOR2, 4
AO33, 4 AO32, 3 OA331, 3 OA21, 3 AND3, 2 NAND2, 2 OR3, and one each of
OAI21, AOI21, AO21, AO331 and OA211. Built from spares, they and the
registers need the 150 cells below, about the sites of the cone cells on
release 1.1's placement, mostly in the east half of the centre column.

=======  ======  ===========================  ===============
Kind     Needed  Spares within 33.5 µm of it  Farthest used
=======  ======  ===========================  ===============
INV      45      113                          26.6 µm
NAND2    38      48                           30.8 µm
NOR2     18      41                           29.0 µm
NAND3    18      28                           26.3 µm
NOR3     11      18                           21.1 µm
OAI21    5       14                           16.0 µm
SDFH     5       20                           13.0 µm
XOR2     4       5                            28.4 µm
XNOR2    4       5                            30.0 µm
AOI21    2       6                            20.4 µm
=======  ======  ===========================  ===============

All 150 fit in 20 clusters, the farthest 30.8 µm from its logic. The
first plan, 53 clusters of 22 spares (2.0% of the placed cells) on a grid
for a reach of 35 µm, left 17 of them without a spare within 35 µm. The
centre column then got a fourth column and an eighth row of clusters, the
streets a third cluster each, and each cluster a third NOR2 and a second
NOR3.

Review finding D3 (Capuchin-MMU design review) is fixed by holding the
walker's refill request from the edge at which a configuration write lands
until its flush has marked the queue (section 7.4), as it is held while
``mnt_busy`` is 1. At gate level, ``u_walker._3539_`` is the OR3 that
forms the inverted refill request from the state of the queue's head and
``mnt_busy``. Its pin C moves from ``mnt_busy`` to a NAND3 of ``mnt_busy``
inverted, the QN output of ``u_maint.config_flush`` and an XOR2 of
``cfg_write_toggle`` and the QN output of ``u_maint.cfg_seen``, so that it
sees ``mnt_busy``, ``config_flush`` or a write that is not yet flushed. A
stale head is then popped without a grant, as during an operation, and an
armed injection waits for the next granted refill. The fix needs one
``INVx1`` at (185.6, 99.6) µm, at the end of the ``mnt_busy`` net, one
``XOR2x1`` at (178.8, 80.7) µm, beside ``cfg_seen``, and one ``NAND3x1`` at
(182.2, 92.2) µm, between the flush register and the OR3, and no register.
All three fit in cluster ``spare_c51``, 13.1 µm away at most, and the two
cases fit together, the farthest spare 33.45 µm from its logic. Release
1.2 first sized a NAND2 for the flush cycle alone. The pipeline model
(section 10) found the cycle after the write open as well, so the case
was brought to the three gates.

8.12.5 Reach on each path
~~~~~~~~~~~~~~~~~~~~~~~~~

The reach of section 8.12.1 is set by the block's worst path, and holds
for every path only while the whole block keeps that margin. The
low-power revision of the grade (section 8.7.2) spends the slack that its
paths do not need, so its rule is stated for each logic cell instead. A
fix by spares on a path adds its gates and wires where the path's cells
stand, so the path must afford a fix at the distance from those cells to
the spares. Every logic cell must therefore keep, at SS, a setup slack at
least the cost of a fix of one spare at its own distance from the
spares, the largest over the spare kinds of the distance from the cell
to the nearest spare of that kind (measured as by ``make
spare-coverage``). The threshold recovery aims higher, at the cost of
two spares in series, and takes nothing from a cell that the routed
repair left below it, so the check also counts the cells that keep the
slack of two spares. The slack is the worst through the cell's outputs in
the flow's timer, on the routed netlist and hand-off SPEF with the
functional constraints, which read 10.2 ps below sign-off on the grade.

``make reach-table`` times both fixes as in section 8.12.1: one spare, and
two spares of one cluster joined by 2 µm of wire, each with the 5%
derate, the 10 ps for detours and 2.0 ps for the spares' tie wires. The
path's own driver and load are RVT ``NAND2x1`` cells, the slowest type
that a path of the revision holds, and the spares stay LVT. Its figures
are listed below. The second spare adds only 14 to 16 ps, because the
first drives it across 2 µm and hands it a sharp edge.

=========  ===============  ================
d (µm)     One spare (ps)   Two spares (ps)
=========  ===============  ================
0          26.3             42.7
10         55.2             71.9
20         84.4             100.1
30         113.2            127.8
33.5       123.4            137.3
=========  ===============  ================

The distance is Manhattan, between cell centres, and costs between whole
micrometres are interpolated linearly. A cell more than 40 µm from a
spare kind lies beyond the table and fails. A cell without any timed
path, such as the scan enable's buffers, has nothing to spend and is
counted apart. ``make lp-cell-reach`` checks the rule on the routed
revision. A cell short of the two-spare cost before the recovery gets
SLVT cells on its worst path until it meets it, where its path has LVT
cells left.

The rule keeps one fix of up to two spares in series at the nearest
spares of each cell. It does not cover a fix of three spares in series
(an OA331 built as two NOR3 and an inverter, section 8.12.4), a fix that
needs more spares of one kind than the nearest cluster holds or finds
them used, or a fix that adds a path that no cell's slack bounds, such
as release 1.3's change (section 8.13). Such a fix uses a nearer cluster
or a path with more slack, as in section 8.12.1, and the revision's
capacity for it is smaller than the grade's, whose whole block kept
+126.8 ps. The 68 clusters and their places, kinds and types stay those
of section 8.12: more clusters would add cells and leakage for fixes that
the rule does not ask for. The spares stay LVT, since a metal-only fix
cannot change a cell's threshold and an RVT spare would cost each fix
more.

8.13 Metal fix of review finding D3
-----------------------------------

Release 1.3 makes the fix of section 8.12.4 on release 1.2's routed
database, in the metal and via layers alone. Every cell of the base layers
keeps its place and size, fill included, and the spares keep their names.
The gate list is ``eco/eco3/gates.txt``, which names each gate's kind and
the released pins whose nets its inputs join. The stage picks the free
spares of each kind in cluster ``spare_c51`` nearest those pins.

The gates and their connections are listed below. The new nets carry the
prefix ``d3_``.

==========  =====================  ==========  =============================================  ==================
Gate        Spare                  Cell        Inputs                                         Output
==========  =====================  ==========  =============================================  ==================
busy        ``spare_c51_inv_1``    INVx1       A: ``mnt_busy`` (``net5044``)                  ``d3_busy``
settled     ``spare_c51_xor2_0``   XOR2x1      A: ``cfg_write_toggle`` (``net10010``, the     ``d3_settled``
                                               hold buffer ahead of ``cfg_seen`` D),
                                               B: ``cfg_seen`` QN (``u_maint._120_``)
hold        ``spare_c51_nand3_0``  NAND3x1     A: ``d3_busy``, B: ``config_flush`` QN         ``d3_hold``, to
                                               (``u_maint._119_``), C: ``d3_settled``         ``u_walker._3539_`` C
==========  =====================  ==========  =============================================  ==================

``d3_settled`` is 1 while no write is pending, so ``d3_hold`` is
``mnt_busy`` or ``config_flush`` or ``config_pending``, and the OR3 holds
the request in all three.

The connections that the fix breaks are listed below. Each break takes
away the via that lands on the pin (V1, or V2 on the M2 pin shape that
the XOR2's input B has inside the cell) and the wire on M2 and M3 that
then leads nowhere, and nothing on other layers.

==============================  ====================  ==============================================
Pin                             Leaves                Wire taken away
==============================  ====================  ==============================================
``u_walker._3539_`` C           ``net5044``           V1 via, M2 stub and V2 via; the M4 branch and
                                                      its M3 landing stay and feed the inverter
``spare_c51_inv_1`` A           ``spare_c51_low_0``   V1 via and an M2 stub
``spare_c51_xor2_0`` A and B    ``spare_c51_low_0``   V1 via on A; three V2 vias, an M3 stub and an
                                                      M2 stub to B's own M2 pin shape
``spare_c51_nand3_0`` A, B, C   ``spare_c51_high``    V1 vias, an M2 stub and a V2 via
==============================  ====================  ==============================================

8.13.1 Layers
~~~~~~~~~~~~~

A fix in fewer masks costs less, so the layers were taken from the bottom
up. The spares' pins lie on M1, so every connection needs V1 vias, and M2,
which runs east to west only, cannot cover the 5 to 14 µm that separate
the cluster from the released nets to the north and south. The fix
therefore uses V1, M2, V2 and M3, four masks. M1 and all layers from V3 up
keep every shape. Each released net is joined at its nearest M3 wire,
which lies between 5.8 and 13.7 µm from its spare pin, and ``mnt_busy``
at the M3 landing that the old branch to pin C leaves. The router keeps
every new V1 via inside the pin shape that it lands on, so that its pad
adds nothing to M1.

The new connections are routed in a scratch copy of the layout, in which
every net with wire within 20 µm of the fix stands as fixed wiring and all
others are left out, and only the new wires are copied back. No released
wire can therefore move. The stage lists every net whose wiring differs
from release 1.2 with its added and removed length and its layers, and
fails on a change outside V1, M2, V2 and M3 or on any cell added, removed,
moved or resized. The sign-off configuration freezes M1, M4 to M9 and V3
to V9, and the base layers, which are every cell in its place with its
own layout, fill included, up to V0.

Each stub that a break leaves is cut back only on V1 to M3. The freed
wires of ``spare_c51_low_0`` and ``spare_c51_high`` lay on M2 and M3
alone, so no piece of them is left on a frozen layer, and the M3 landing
of ``net5044``'s M4 branch now ends in the inverter's input. The stage's
own antenna check finds no violation, and the kit has no antenna rules for
sign-off.

The start of an ``aclk`` reset takes the same path as a write. ``u_axi``
flips ``cfg_write_toggle`` at the edge at which the reset loads LPID and
ENABLE, and only the power-on reset clears the toggle, so every such start
raises ``config_pending`` and then ``config_flush``. A write that lands
while ``rst_n`` alone holds the core domain in reset gets no flush, since
``config_flush`` resets, but the reset clears the refill queue and the miss
controllers, and a walk response that no miss waits for is dropped
(Capuchin-MMU interface, section 7.2), so no refill made with the old
values is left to install.

A refill granted at edge w or before still installs a translation made
with the old values, by edge w+2. It carries the old LPID, which no probe
of the new partition matches, and a change of ENABLE acts on probes, not
on the entries, so the entry is as good as one installed before the
write.

8.13.2 Timing
~~~~~~~~~~~~~

The fix adds two gates to the refill request's path and loads four
released nets with one input each and 6 to 14 µm of wire. The stage times
every path through a pin of a changed net at both corners, with the
functional and shift paths of the layout's constraints, on its own
extraction. The worst of them are listed below against the block's worst
slack in the same timer, +100.5 ps setup at SS and +7.6 ps hold at FF for
release 1.2 as for release 1.3. Sign-off reads release 1.2 at +109.5 ps
with its own extraction and derates, and the reach of section 8.12.1
rests on that figure.

=====================  ===================  ==================
Net                    Setup at SS (ps)     Hold at FF (ps)
=====================  ===================  ==================
``net5044``            +144.7               +84.1
``net10010``           +154.8               +43.7
``u_maint._119_``      +225.8               +42.2
``u_maint._120_``      +229.2               +31.0
``d3_busy``            +176.1               +136.6
``d3_settled``         +154.8               +104.6
``d3_hold``            +154.8               +104.6
=====================  ===================  ==================

No changed path comes near the block's margins, so no spare buffer is
needed for hold. The path from ``cfg_write_toggle`` in the ``aclk`` domain
through the XOR2 is timed as a single-cycle path like every other path
between the two clocks (section 2.1).

9 Testbench figures
===================

The testbench checks each response against the reference model and reports
the figures below. Only the latency run (``+test=latency``) prints the
latency figures, and each reset is tested alone, in mid-traffic and with an
access in the first cycle after it ends.

======================  ============================================  ==============
Figure                  Meaning                                       Bound
======================  ============================================  ==============
``lookups_per_kcycle``  lookups accepted on both ports per 1,000      at least 1,990
                        cycles in the workload's ERAT-resident phase
``erat_hit_latency``    worst uncontended ERAT-hit latency            at most 3
``bankB_miss_latency``  worst uncontended ERAT-miss, SLB-hit,         at most 9
                        array-hit latency of bank B (0 to 3)
``lpid_sweep_cycles``   worst partition sweep from acceptance to      at most 600
                        acknowledge, under lookup traffic
======================  ============================================  ==============

10 Protocol model results
=========================

The maintenance and refill rules of section 7 are checked by two Murphi
models, which ``make model`` runs with Rumur. The message model covers
lookups, walk requests and responses, maintenance operations, partition
writes, the invalidation broadcast, acknowledges and a core reset, and treats
any message that a state does not expect as an error. The pipeline model
follows the miss and refill pipeline cycle by cycle, with the ERAT, the SLB,
the valid bits, the miss controllers, the crossbar request registers, the
bank stage, the refill queue, the walk-id busy bits and the maintenance
sequencer as tables, and with only the stalls and bypasses of sections 3, 6
and 7. Both run at the smallest size at which requests collide: two ports,
one bank, one set of two ways, two ERAT entries, two SLB slots and two pages.
Every copy of a translation carries a marker that an operation sets when it
removes that translation, so the models check the design's stale rules
against the real effect of each operation.

The pipeline model also takes configuration writes (section 7.4), one per
run, at the timing of release 1.3. LPID and ENABLE take their new values at
edge w. ``config_pending`` is 1 in the cycle from w to w+1 and
``config_flush`` in the cycle from w+1 to w+2, in which ``u_maint``
broadcasts an invalidation of kind all. At edge w+2 the miss controllers and
the refill queue mark every request they hold stale, a request that enters
either at that edge is marked as well, and the ERAT is invalidated, so an
ERAT fill at that edge is dropped. A configuration write raises no
``mnt_busy`` and sends no acknowledge. The refill request rule is a
constant of the model with three values, listed below.

============  ==================================================================
Rule          Head of the refill queue asks for its bank while
============  ==================================================================
RELEASE_1_2   ``head_live && !mnt_busy`` (releases 1.0 to 1.2)
FLUSH_ONLY    ``head_live && !mnt_busy && !config_flush``
FIX           ``head_live && !mnt_busy && !config_flush && !config_pending``
              (release 1.3)
============  ==================================================================

Two more markers on every copy of a translation give the real effect of a
write, independently of the design's stale bits. A copy held by a miss
controller, the refill queue, the walk request register, a walk or the walk
response register just after the flush edge w+2 is marked restarted, as is
a refill granted at that edge and any ERAT entry still valid after it. A
copy held in those places just after edge w is marked old. Two checks
follow from them. The first is rule 3 of section 7.2 at the timing that
section 7.4 gives: no restarted translation is installed in the array or
filled into the ERAT. The second is the stricter reading of section 7.4:
no refill made with the old values that is still in the refill queue after
edge w is granted afterwards. The second check applies to refills only,
because an ERAT fill made with the old values before edge w+2 is removed by
the flush at w+2.

The models check that no response sampled at or after an acknowledge uses a
translation that the operation removed, that no such translation is filled
into the ERAT or installed in the array, that ERAT and array entries stay
unique, that responses on each port and acknowledges keep their order, and
that every lookup is answered, every operation acknowledged and every walk id
released.

The table below gives the runs of ``make model`` with four threads. The three runs that must fail are checked with
one thread, so that each counterexample is the shortest one and the same in
every run. Their targets pass only when the verifier reports exactly the
expected invariant, and they fail on a pass, a time-out, a crash or any
other error. Times exclude the compilation of the verifier.

==================================  ===========  ======  ================================
Run                                 States       Time    Result
==================================  ===========  ======  ================================
``messages``                        12,060,611   86 s    no error
``messages_liveness``               526,665      9 s     no error
``pipeline``                        136,523      42 s    no error
``pipeline_progress``               718          1 s     no error
``pipeline_config``                 21,961       5 s     no error
``pipeline_config_ops``             188,435      81 s    no error
``pipeline_flush_only_restart``     193,704      88 s    no error
``pipeline_release_1_2_restart``    15,398       6 s     fails the first check, as
                                                         expected
``pipeline_release_1_2_old``        12,420       4 s     fails the second check, as
                                                         expected
``pipeline_flush_only_old``         12,420       4 s     fails the second check, as
                                                         expected
==================================  ===========  ======  ================================

The first runs found four faults in the rules as first written. The first
three changed the rules of section 7, and the fourth was kept, as its item
says. Each is replayed by a directed test of the testbench's ``races`` or
``walk_ids`` run.

1. ``mnt_busy`` fell when the structures were clean, before the
   acknowledge. A lookup that read the SLB in the cycle in which an slbmte
   was accepted reached its decision after busy fell, started a miss with the
   removed slot and filled the ERAT after the acknowledge. ``mnt_busy`` is
   now held until the edge that sets ``mnt_ack_valid``.
2. An acknowledge set at the edge that first samples ``rst_n`` low was hidden
   if the port gated it with the reset. ``mnt_ack_valid`` is never gated by
   the reset, and an operation accepted at that edge is kept and acknowledged
   after the reset.
3. A walk id was chosen again while the same id still waited in the walk
   request register, before the walker had taken it. The id held in that
   register now counts as busy.
4. With a busy bit cleared at the response handshake, a response still in
   the input register could answer a new walk on the same id. In the cycle
   model this cannot happen, so the rule is kept. The register empties at
   the edge after the handshake, and no walk request on the id is
   registered before that edge. The testbench also checks in every run that
   no walk request is presented on an id in the cycle after a response on
   that id is accepted. Its ``walk_ids`` run drives the rule with every walk
   answered in the first cycle after its request. There a miss that takes
   the response presents its next walk 10 cycles after the handshake at the
   earliest. A miss that waits for an id while the response is dropped
   registers its walk at the edge at which the register empties and
   presents it 2 cycles after the handshake, so the rule holds with no
   cycle to spare.

``pipeline_config`` keeps two lookups on port 0 and one on port 1 and takes
no maintenance operation. ``pipeline_config_ops`` takes one lookup on each
port and one operation of the reduced set. Both use rule FIX and run both
checks. ``pipeline_flush_only_restart`` is ``pipeline_config_ops`` with rule
FLUSH_ONLY and the first check alone. The three failing runs are
``pipeline_config`` with rule RELEASE_1_2 or FLUSH_ONLY and one of the
checks. Each counterexample is kept as a test case in
``tests/cases/model``, which ``make -C model cases`` writes from the trace.

The first check fails with release 1.2's rule (Capuchin-MMU design review,
finding D3). Port 0 misses on page 1, whose walk is answered at edge w, the
edge at which LPID is written. The response enters the refill queue at
w+1, live, because the broadcast comes one cycle later. In the cycle from
w+1 to w+2 ``config_flush`` is 1 and the head asks for its bank, so the
bank grants it at w+2, the edge at which the queue marks it stale. The
grant pops the entry before the mark takes effect, and the entry is written
into way 1 at w+4.

The second check fails with release 1.2's rule and with the flush gate
alone, in the same trace. The walk of the same miss is answered at edge
w-1, and its response enters the queue at w, live and made with the old
LPID. In the cycle from w to w+1 only ``config_pending`` is 1, so both
rules let the head ask, and the bank grants it at w+1, after LPID has taken
its new value. The flush gate alone passes the first check, because that
refill leaves the queue before the broadcast cycle.

Release 1.3 takes the stricter reading. Refills are also held while
``config_pending`` is 1, so no refill is granted at w+1 or w+2, and the
flush at w+2 marks every refill still queued, which then leaves the queue
without a grant. A refill granted at edge w or earlier is written by w+2 at
the latest. Every translation made with the old values is therefore either
written into the array no later than the flush edge or dropped. With rule
FIX both checks pass in ``pipeline_config`` and ``pipeline_config_ops``.

A stream of tlbie_va for other pages cannot starve a lookup: either the
page-selective stale rule or the four-cycle gap alone bounds it, and the
progress run shows a bound of 24 cycles with both. Variants with the stale
rule of tlbie_va removed, the acknowledge one edge after the last ERAT
invalidation, ``mnt_busy`` falling before the acknowledge, or both
protections of section 7.3 removed each fail in under 10 s.

The models leave out parity, error injection, protection, privilege, real
mode, page sizes, the pseudo-LRU (the array victim is way 0), slbia and tlbia
(which act like the restart-everything kind), and duplicate SLB entries,
which the testbench covers instead (an slbmte flushes the whole ERAT for
them, section 7.1). The message model issues a walk in one step
and has a one-entry refill queue; it proves liveness only in the run without
partition writes, because the full space does not finish in five minutes.
The pipeline model has one partition and one operation of a reduced set per
run. Its configuration write is an event at one ``clk`` edge. The AXI
handshake is left out, and the write may fall on any ``clk`` edge, whereas
in the design it falls only on the ``clk`` edges that coincide with
``aclk`` edges. The values of LPID and ENABLE are not modelled, so the
model does not check which partition an answer or an array hit belongs to,
real mode or the parity enable. It takes no write at the edge that first
samples ``rst_n`` low or at the two edges after it, and leaves out the
start of an ``aclk`` reset, which the design treats as a write. The bound of the Capuchin-MMU
interface, section 7.2, after which lookup responses reflect the new values
is not checked, nor are ERAT hits on entries that the flush removes at
w+2. The space with two lookups on port 0, one operation and one write
(1,059,931 states) ran once outside ``make model`` in 506 s with no error,
and is not part of it because it runs past five minutes.
