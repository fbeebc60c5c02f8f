.. ------------------------------------------------------------------
.. interface.rst  Ports, registers and their behaviour
.. ------------------------------------------------------------------

======================
Capuchin-MMU interface
======================

1 Ports
=======

Capuchin-MMU has two lookup ports from the load-store unit, a maintenance
port, a port to the table walker and an AXI4-Lite slave. All ports are
sampled and driven at the rising edge of ``clk``, except the AXI4-Lite port
and ``aresetn``, which belong to ``aclk``. Addresses, entries, page sizes,
privileges and fault codes have the formats of the Capuchin-MMU
specification, section 4, and the reset edges k, m, j and n are those of its
section 2.2. A payload output is defined only while its valid is high.

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan pins are on the south edge.

======================  =====  ====  ======  ============================================================
Name                    Width  Dir   Clock   Meaning
======================  =====  ====  ======  ============================================================
``clk``                 1      in            core clock, 900 MHz
``rst_n``               1      in    clk     reset of the ``clk`` domain, active low, synchronous
``aclk``                1      in            AXI clock, ``clk`` divided by 2 with rising edges aligned
``aresetn``             1      in    aclk    reset of the ``aclk`` domain, active low, synchronous
``scan_en``             1      in            1 in the ``shift`` mode, 0 in the ``func`` mode
``scan_in``             16     in    both    scan chain inputs, chains 0 to 14 on ``clk`` and chain 15 on
                                             ``aclk``
``scan_out``            16     out   both    scan chain outputs, tied low in the RTL until the chains are
                                             stitched
======================  =====  ====  ======  ============================================================

1.2 Lookup ports
----------------

The two lookup ports, ``ls0_`` and ``ls1_``, are identical and are on the
west edge. Their signals are listed below with the prefix ``lsP_``.

======================  =====  ====  ======  ====================================================
Name                    Width  Dir   Clock   Meaning
======================  =====  ====  ======  ====================================================
``lsP_req_valid``       1      in    clk     a request is presented
``lsP_req_ready``       1      out   clk     the port accepts a request at this edge
``lsP_req_ea``          64     in    clk     effective address
``lsP_req_priv``        2      in    clk     privilege of the access
``lsP_req_store``       1      in    clk     1 for a store, 0 for a load
``lsP_rsp_valid``       1      out   clk     a response is presented, for one cycle
``lsP_rsp_ra``          56     out   clk     real address, 0 on a fault
``lsP_rsp_attr``        6      out   clk     {``psize``, ``wimg``}, 0 on a fault and in real mode
``lsP_rsp_fault``       1      out   clk     the lookup faulted
``lsP_rsp_fault_code``  3      out   clk     fault code, 0 without a fault
======================  =====  ====  ======  ====================================================

1.3 Maintenance port
--------------------

The maintenance port is on the west edge.

======================  =====  ====  ======  =============================================
Name                    Width  Dir   Clock   Meaning
======================  =====  ====  ======  =============================================
``mnt_req_valid``       1      in    clk     an operation is presented
``mnt_req_ready``       1      out   clk     the port accepts an operation at this edge
``mnt_req_op``          3      in    clk     operation code (specification, section 7.1)
``mnt_req_src``         1      in    clk     tag returned with the acknowledge
``mnt_req_data``        128    in    clk     operation data (specification, section 7.1)
``mnt_ack_valid``       1      out   clk     an operation is acknowledged, for one cycle
``mnt_ack_src``         1      out   clk     ``mnt_req_src`` of the acknowledged operation
======================  =====  ====  ======  =============================================

1.4 Walker port
---------------

The walker port is on the east edge.

======================  =====  ====  ======  ==============================================================
Name                    Width  Dir   Clock   Meaning
======================  =====  ====  ======  ==============================================================
``wk_req_valid``        1      out   clk     a walk request is presented
``wk_req_ready``        1      in    clk     the walker accepts the request at this edge
``wk_req_data``         78     out   clk     walk request (specification, section 4.7)
``wk_rsp_valid``        1      in    clk     a walk response is presented
``wk_rsp_ready``        1      out   clk     the block accepts the response at this edge
``wk_rsp_id``           2      in    clk     id of the walk answered
``wk_rsp_fault``        1      in    clk     the walk found no valid translation
``wk_rsp_entry``        128    in    clk     array entry (specification, section 4.6), ignored with a fault
======================  =====  ====  ======  ==============================================================

1.5 AXI4-Lite port
------------------

The AXI4-Lite slave is on the south edge. It has a 12-bit byte address and
32-bit data, and no ``AWPROT`` or ``ARPROT``.

======================  =====  ====  ======  ================================
Name                    Width  Dir   Clock   Meaning
======================  =====  ====  ======  ================================
``axi_awvalid``         1      in    aclk    write address valid
``axi_awready``         1      out   aclk    write address ready
``axi_awaddr``          12     in    aclk    write byte address
``axi_wvalid``          1      in    aclk    write data valid
``axi_wready``          1      out   aclk    write data ready
``axi_wdata``           32     in    aclk    write data
``axi_wstrb``           4      in    aclk    byte strobes of the write data
``axi_bvalid``          1      out   aclk    write response valid
``axi_bready``          1      in    aclk    write response ready
``axi_bresp``           2      out   aclk    write response, always 00 (OKAY)
``axi_arvalid``         1      in    aclk    read address valid
``axi_arready``         1      out   aclk    read address ready
``axi_araddr``          12     in    aclk    read byte address
``axi_rvalid``          1      out   aclk    read data valid
``axi_rready``          1      in    aclk    read data ready
``axi_rdata``           32     out   aclk    read data
``axi_rresp``           2      out   aclk    read response, always 00 (OKAY)
======================  =====  ====  ======  ================================

2 Lookup ports
==============

2.1 Handshake and order
-----------------------

A request is accepted at a ``clk`` edge at which ``lsP_req_valid`` and
``lsP_req_ready`` are both high. ``lsP_req_ready`` does not depend on
``lsP_req_valid`` in the same cycle, and a request that has not been
accepted may be changed or withdrawn. Each accepted request gets exactly one
response, a one-cycle pulse of ``lsP_rsp_valid``, except across a reset
(section 6). The response has no ready, and the load-store unit must take
each response.

Responses on one port come in the order their requests were accepted. The
two ports are independent, and the order of responses between them is free.
A port accepts one request per cycle while its requests hit the ERAT, so the
two ports together take at least 1,990 lookups in 1,000 cycles of such
traffic. After an ERAT miss the port accepts one more request and then holds
``lsP_req_ready`` low up to and including the edge that registers the answer
to the miss (E6 for an array hit, R+2 for a walk).

2.2 Latency
-----------

Latency is counted from the accepting edge to the edge at which the response
is sampled. The uncontended latencies are listed below.

======================================================================  ====================================
Case                                                                    Latency
======================================================================  ====================================
reserved privilege, real mode, ERAT hit, or ERAT miss with SLB miss     3
ERAT miss, SLB hit, array hit (any bank)                                7
ERAT miss, SLB hit, array miss                                          ``wk_req_valid`` rises at E7, so the
                                                                        walker can accept the walk at E8
                                                                        (section 4).
======================================================================  ====================================

The bounds are 3 for an ERAT hit and 9 for an array hit. A request takes
longer while it waits behind a miss on its port, while a maintenance
operation is in progress and it misses the ERAT, while its bank is granted
to a request of higher priority (specification, section 3.3), and while the
walker port is not ready.

2.3 Response
------------

The response is a translation, a real-mode address or a fault, decided in
the order given in the specification, section 3.1. A fault response has
``lsP_rsp_ra`` = 0 and ``lsP_rsp_attr`` = 0. A lookup with a reserved
privilege (``lsP_req_priv`` = 11) is answered with fault 4, in real mode as
well, and uses no other resource.

3 Maintenance port
==================

An operation is accepted at a ``clk`` edge at which ``mnt_req_valid`` and
``mnt_req_ready`` are both high, and ``mnt_req_ready`` does not depend on
``mnt_req_valid``. The port takes one operation at a time. ``mnt_req_ready``
is low from the accepting edge until the acknowledge, and stays low until
edge x+3 after the acknowledge edge x, so the next operation can be accepted
at edge x+4 at the earliest.

Each accepted operation is acknowledged exactly once, by a one-cycle pulse
of ``mnt_ack_valid`` with ``mnt_ack_src`` equal to the operation's
``mnt_req_src``, except after a power-on reset (section 6). The acknowledge
edge is the edge at which ``mnt_ack_valid`` is sampled high. It comes within
16 cycles of the accepting edge for all operations except tlbie_lpid, which
is acknowledged within 600 cycles (about 262 without other traffic).
Reserved operations (6 and 7) are acknowledged like the others and have no
other effect. What a lookup sees around an operation is given in section 7.

4 Walker port
=============

4.1 Requests
------------

``wk_req_valid`` rises with a walk request and stays high, with
``wk_req_data`` unchanged, until ``wk_req_ready`` is sampled high. It falls
without a handshake only when ``rst_n`` is asserted (section 6). Each lookup
port uses the ids {0, P} and {1, P}, so at most four walks are outstanding.
An id is busy from its request handshake to its response handshake, and no
walk is issued on a busy id.

4.2 Responses
-------------

The walker answers each accepted walk once, in any order and after any
delay, and holds ``wk_rsp_valid`` and the response fields until
``wk_rsp_ready`` is sampled high. ``wk_rsp_ready`` does not depend on
``wk_rsp_valid``. It is low in reset and while the refill queue has fewer
than two of its four entries free. A response accepted at edge R is handled
as listed below, where a miss waits for the id when its lookup port's miss
controller waits for that id and its request is not stale.

==============================================  ====================================================
Condition                                       Outcome
==============================================  ====================================================
a miss waits, ``wk_rsp_fault`` = 1              The lookup is answered with fault 2. Nothing is
                                                installed.
a miss waits, ENABLE.PARITY = 1, bad parity     The lookup is answered with fault 5, and the error
                                                is logged with SOURCE = 0. Nothing is installed.
a miss waits, good entry                        The lookup is answered from the entry (or with fault
                                                3), the refill is queued at R+1 and the ERAT is
                                                filled at R+2.
no miss waits for the id                        The response is dropped. With ENABLE.PARITY = 1 and
                                                bad parity, the error is still logged with SOURCE =
                                                0.
==============================================  ====================================================

The id's busy bit clears at R in all cases. A dropped response has no effect
on any lookup, the ERAT or the array. The response of a taken walk is
sampled by the load-store unit at R+3.

5 Registers
===========

5.1 Register map
----------------

The registers are in the ``aclk`` domain at word-aligned byte offsets. Bits
1 to 0 of the address are ignored. Unmapped offsets read 0 and ignore
writes, and unlisted bits of a register read 0 and ignore writes. The
registers are listed below.

+--------+----------+------+--------+-------+----------------------------------------------------+
| Offset | Name     | Bits | Access | Reset | Meaning                                            |
+========+==========+======+========+=======+====================================================+
| 0x000  | LPID     | 7:0  | RW     | 0x00  | partition ID of probes and walks                   |
+--------+----------+------+--------+-------+----------------------------------------------------+
| 0x004  | ENABLE   | 0    | RW     | 1     | XLATE, translation enable. With 0, lookups are     |
|        |          |      |        |       | answered in real mode.                             |
+--------+----------+------+--------+-------+----------------------------------------------------+
|        |          | 1    | RW     | 1     | PARITY, parity checks of walker entries and array  |
|        |          |      |        |       | reads                                              |
+--------+----------+------+--------+-------+----------------------------------------------------+
| 0x008  | PERR_LOG | 0    | R, W1C | 0     | VALID, an error is logged. Writing 1 clears VALID, |
|        |          |      |        |       | OVERFLOW and the fields.                           |
+--------+----------+------+--------+-------+----------------------------------------------------+
|        |          | 1    | R      | 0     | OVERFLOW, a further error was detected after the   |
|        |          |      |        |       | logged one                                         |
+--------+----------+------+--------+-------+----------------------------------------------------+
|        |          | 2    | R      | 0     | SOURCE, 0 walker response, 1 array probe           |
+--------+----------+------+--------+-------+----------------------------------------------------+
|        |          | 4:3  | R      | 0     | BANK of the probe, 0 for a walker response         |
+--------+----------+------+--------+-------+----------------------------------------------------+
|        |          | 6:5  | R      | 0     | WAY, the lowest way with bad parity, 0 for a       |
|        |          |      |        |       | walker response                                    |
+--------+----------+------+--------+-------+----------------------------------------------------+
|        |          | 14:7 | R      | 0     | SET of the probe, 0 for a walker response          |
+--------+----------+------+--------+-------+----------------------------------------------------+
| 0x00C  | INJECT   | 0    | RW     | 0     | ARM, corrupt the next refill. Clears itself once   |
|        |          |      |        |       | the corrupted entry is written (section 5.4).      |
+--------+----------+------+--------+-------+----------------------------------------------------+
|        |          | 3:1  | RW     | 0     | GROUP, the parity bit to invert                    |
+--------+----------+------+--------+-------+----------------------------------------------------+

A write of LPID or ENABLE is a configuration write (specification, section
7.4) whenever ``axi_wstrb[0]`` is 1, even when the value does not change.
Writes to PERR_LOG and INJECT are not configuration writes.

5.2 AXI transfers
-----------------

The slave handles one write and one read at a time, and the two are
independent. A write is in progress from its first AW or W handshake to its
B handshake. ``axi_awready`` is high while no write is in progress or while
the current write's AW has not yet been taken, and ``axi_wready`` likewise
for W, so AW and W may come in either order or together. At the ``aclk``
edge after the later of the two handshakes the register is written and
``axi_bvalid`` rises, so the B handshake completes two edges after that
handshake at the earliest. ``axi_wstrb`` is honoured for each byte.

``axi_arready`` is high while no read is in progress. At the ``aclk`` edge
after the AR handshake, ``axi_rvalid`` rises with the register contents as
they stood after the handshake edge. A read therefore returns the value of a
write whose ``axi_bvalid`` rose at or before the read's AR handshake edge,
and the old value otherwise. All responses are OKAY, and all accesses are
allowed.

5.3 Parity-error log
--------------------

An error is detected two edges after the bank grants an array probe (E5 for
a lookup) and one edge after its acceptance for a walker response, whether
the response is taken or dropped. The first error detected while VALID is 0
is logged, and any error detected after it sets OVERFLOW until the next
clear. Of errors detected at one edge, the walker's is logged, else the
lowest bank's, and OVERFLOW is set. This holds also when a later error
reaches the ``aclk`` domain before the first has been logged. A read whose
AR handshake is 8 or more ``clk`` cycles after the detection shows the
error. An error that reaches the log in the ``aclk`` cycle of a clear is
logged after the clear. An error detected less than 8 ``clk`` cycles before
a clear may be logged and cleared, or logged after the clear. Errors
detected while the ``aclk`` domain is in reset are lost.

5.4 Error injection
-------------------

INJECT writes one array entry with a wrong parity bit, so that software can
exercise the parity check of array probes. GROUP selects the parity bit to
invert, which is entry bit 2 + GROUP. This section describes release 1.1.
Edge G is the ``clk`` edge at which a bank grants a refill. The bank compares
the refill with its set at edge G+1 and writes the entry into the way macro
at edge G+2, or drops it at that edge because the set already holds the
entry. The refill of a walk response accepted at edge R is granted at edge
R+2 at the earliest (specification, section 3.4).

With ARM = 1, the first refill granted while no injection is in flight, and
while the completion of an earlier injection is not still on its way to the
``aclk`` domain, takes the injection. It is granted with parity bit GROUP
inverted, with GROUP as it stood before edge G. The injection is then in
flight from edge G to edge G+2. Every other refill granted in that time, in
any bank, is written with correct parity. When the injected refill is
written at edge G+2, the array holds one entry with bad parity bit GROUP,
and ARM clears at the first ``aclk`` edge after edge G+2. A read of INJECT
whose AR handshake is at or after that ``aclk`` edge returns ARM = 0, and
GROUP keeps its value. A write of INJECT, which is a write to its address
with ``axi_wstrb[0]`` = 1, always takes effect at the edge at which the
register is written (section 5.2), also at the edge at which ARM would
clear. A write with ``axi_wstrb[0]`` = 0 changes nothing.

The lookup that caused the refill and its ERAT entry are not affected,
because the ERAT is filled from the checked walker entry. To reach the array
check, the ERAT entry must be removed without touching the array (for
example by a write of LPID with its current value). The next probe of the
entry's set then finds the way with bad parity, logs it with SOURCE = 1 and
clears the way, and a lookup of the page walks again. That probe is the
next lookup of the page unless another probe of the set comes first: a
lookup miss of another page in the set, a refill into the set, an
invalidation that probes the set, or a partition sweep. For example, when
both ports miss on one page, the second refill of the page probes the set
after the injected first one is written, logs the error and installs a
good entry. With ENABLE.PARITY = 0 no probe logs the error. The entry has
bad parity bit GROUP only if the walker's entry had good parity, since an
entry that already had that bit wrong, which is installed unchecked with
ENABLE.PARITY = 0, has it corrected by the injection.

The outcome of the special cases is listed below. Edges k and j are those of
section 6.

+------------------------------------------+--------------------------------------------------------------+
| Case                                     | Outcome                                                      |
+==========================================+==============================================================+
| The injected refill is dropped because   | Nothing is written and ARM stays 1. The next refill granted  |
| its set already holds the entry.         | after edge G+2 takes the injection.                          |
+------------------------------------------+--------------------------------------------------------------+
| INJECT is written while an injection is  | The write starts a new arming and takes effect at once, with |
| in flight.                               | ARM and GROUP as written. The injection in flight is written |
|                                          | or dropped with its own GROUP, and its outcome neither       |
|                                          | clears the new ARM nor keeps it set. A new ARM = 1 is taken  |
|                                          | by a later refill, with the new GROUP. A write of ARM = 0    |
|                                          | cancels further injection, but the refill in flight is still |
|                                          | written with bad parity. A write that takes effect at edge G |
|                                          | counts as a write after the grant.                           |
+------------------------------------------+--------------------------------------------------------------+
| ``rst_n`` is sampled low at edge k while | An injected refill written at or before edge k+1 clears ARM  |
| an injection is in flight.               | as above, and the reset removes that entry with all others   |
|                                          | at edge k+2. A refill whose write would fall at edge k+2 or  |
|                                          | later is not kept, and ARM stays 1 because the ``aclk``      |
|                                          | domain is not reset. The first refill granted after the      |
|                                          | reset takes the injection.                                   |
+------------------------------------------+--------------------------------------------------------------+
| ``aresetn`` is sampled low at edge j     | The injection in flight is written or dropped as usual, and  |
| while an injection is in flight.         | a written entry has bad parity. ARM and GROUP are 0 from     |
|                                          | edge j+2, so no refill granted after that edge takes an      |
|                                          | injection until INJECT is written again. The outcome of the  |
|                                          | old injection does not clear an arming written after the     |
|                                          | reset.                                                       |
+------------------------------------------+--------------------------------------------------------------+
| Power-on reset.                          | No injection is in flight, and ARM is 0.                     |
+------------------------------------------+--------------------------------------------------------------+

Release 1.0 behaved differently in these cases. The first refill granted
after the ``clk`` domain saw ARM = 1 carried the injection, and ARM cleared
at that grant whether the refill was written or dropped. A dropped refill
therefore lost the injection. For example, two misses to one page refill the
array, the first refill is written with correct parity and ARM is then set.
The second refill for the page is dropped, ARM clears and no corrupt entry
is ever written. In release 1.1 ARM stays set in that case, and the next
written refill, for another page, carries the bad parity. A write of INJECT
while ARM was 1 could change the pending injection or not.

6 Reset
=======

A reset of one domain alone has the effects below at the ports. Edges k and
m are the ``clk`` edges at which ``rst_n`` is first sampled low and high
again, and j and n the ``aclk`` edges for ``aresetn``.

+-------------+------------------------------------------------+----------------------------------+
| Port        | ``rst_n`` alone                                | ``aresetn`` alone                |
+=============+================================================+==================================+
| lookup      | ``lsP_req_ready`` is low at edges k+1 to m+1.  | No request is lost. Lookups see  |
|             | Responses registered before the reset took     | LPID = 0 and ENABLE = 0x3 like   |
|             | effect can still be sampled at edges k+1 and   | after a configuration write, and |
|             | k+2, and they are correct. ``lsP_rsp_valid``   | responses sampled 12 or more     |
|             | is low at edges k+3 to m+1. A request accepted | ``clk`` cycles after edge j      |
|             | at edge k, or one whose response would come    | reflect them.                    |
|             | after edge k+2, gets no response. The first    |                                  |
|             | request can be accepted at edge m+2. The ERAT  |                                  |
|             | and the SLB are empty after the reset, so      |                                  |
|             | lookups give fault 1 until slbmte writes a     |                                  |
|             | segment.                                       |                                  |
+-------------+------------------------------------------------+----------------------------------+
| maintenance | ``mnt_req_ready`` is low at edges k+1 to m+1.  | Not affected.                    |
|             | An acknowledge can still be sampled at edge    |                                  |
|             | k+1, and ``mnt_ack_valid`` is low at edges k+2 |                                  |
|             | to m+1. An operation accepted at or before     |                                  |
|             | edge k and not acknowledged by edge k+1 is     |                                  |
|             | acknowledged at edge m+2, once, and an slbmte  |                                  |
|             | among them leaves the SLB empty. The next      |                                  |
|             | operation is then accepted at edge m+6 at the  |                                  |
|             | earliest. Without such an operation, the first |                                  |
|             | is accepted at edge m+2, since the reset also  |                                  |
|             | ends the gap of section 3.                     |                                  |
+-------------+------------------------------------------------+----------------------------------+
| walker      | ``wk_req_valid`` and ``wk_rsp_ready`` are low  | Not affected.                    |
|             | at edges k+1 to m+1, and a request not         |                                  |
|             | accepted by edge k is withdrawn. The ids of    |                                  |
|             | walks accepted before the reset stay busy, and |                                  |
|             | their responses are accepted after the reset   |                                  |
|             | and dropped.                                   |                                  |
+-------------+------------------------------------------------+----------------------------------+
| AXI         | Not affected. Transfers continue.              | The ready outputs are low at     |
|             |                                                | edges j+1 to n+1, and            |
|             |                                                | ``axi_bvalid`` and               |
|             |                                                | ``axi_rvalid`` are low at edges  |
|             |                                                | j+3 to n+1. The first transfer   |
|             |                                                | can be accepted at edge n+2. A   |
|             |                                                | transfer without its response by |
|             |                                                | edge j may be lost. The          |
|             |                                                | registers hold their reset       |
|             |                                                | values from edge j+2, and        |
|             |                                                | PERR_LOG and INJECT read 0.      |
+-------------+------------------------------------------------+----------------------------------+

After a power-on reset, in which ``rst_n`` and ``aresetn`` are low together
for at least 8 ``clk`` cycles, no walk is outstanding and no operation is
pending. The walker must not answer a walk issued before the power-on reset,
and a response that still arrives is dropped because its id is not busy. An
operation accepted before the power-on reset is not acknowledged.

Outside a power-on reset, ``rst_n`` and ``aresetn`` are never low together,
and ``rst_n`` alone is first sampled low no earlier than ``aclk`` edge n+1
of an ``aresetn`` alone.

7 Requests that meet
====================

7.1 Maintenance and lookups
---------------------------

For any maintenance operation and any lookup on either port, a lookup
response sampled at or after the operation's acknowledge edge reflects the
operation. A response sampled before it may reflect the state before or
after the operation. No lookup is dropped, and a lookup that the operation
restarts is answered later in its order. The table below gives what
reflecting the operation means.

============  ======================================================================
Operation     A response sampled at or after the acknowledge edge
============  ======================================================================
slbmte        uses the SLB as written, with the lowest valid slot that holds the
              segment, and no translation made through the old contents
slbie         has fault 1 for an EA in a removed segment, unless another valid slot
              holds the segment
slbia         has fault 1 for all translated lookups until slbmte writes a segment
tlbie_va      comes from a new walk for the page, with the walker's entry at that
              time
tlbie_lpid    comes from a new walk for each page of the partition
tlbia         has fault 1 until slbmte writes a segment, and then comes from a new
              walk
reserved      is not affected
============  ======================================================================

7.2 Other cases
---------------

The outcome of the other requests that can meet on one address or resource
is listed below.

+------------------------------------------+--------------------------------------------------------------+
| Case                                     | Outcome                                                      |
+==========================================+==============================================================+
| Both ports look up one page that is in   | Both are answered with the same translation. Each port may   |
| neither the ERAT nor the array, in one   | walk separately. The ERAT ends with one entry for the key,   |
| cycle or close together.                 | because a fill that matches a valid entry is dropped, and so |
|                                          | is port 1's fill when port 0 fills an equal key in the same  |
|                                          | cycle. The array ends with one valid way for the page,       |
|                                          | because a refill that finds the page in its set is dropped.  |
+------------------------------------------+--------------------------------------------------------------+
| A request is accepted behind a miss to   | It waits in the port and is looked up after the miss is      |
| the same page on one port.               | answered, so it hits the ERAT entry that the miss filled, if |
|                                          | any, and is answered second.                                 |
+------------------------------------------+--------------------------------------------------------------+
| Two misses ask for one bank in one       | The miss ports are granted in round robin per bank, in which |
| cycle.                                   | the port granted last in that bank, alone or not, has the    |
|                                          | lower priority. The other one is granted in a later cycle,   |
|                                          | which adds one cycle for each lost grant.                    |
+------------------------------------------+--------------------------------------------------------------+
| A refill and a lookup probe meet on one  | A probe granted before the refill reads the set without the  |
| set.                                     | new entry, misses and walks, and its refill is dropped       |
|                                          | later. The bank grants nothing in the two cycles after a     |
|                                          | refill grant, and a probe granted after them finds the       |
|                                          | entry.                                                       |
+------------------------------------------+--------------------------------------------------------------+
| A refill and a maintenance operation     | Refills wait while the operation runs, and a queued refill   |
| meet.                                    | that the operation restarts is dropped. The probe, sweep or  |
|                                          | clear of the operation waits until the installs in flight    |
|                                          | are written, so it removes them.                             |
+------------------------------------------+--------------------------------------------------------------+
| A refill reads an LRU row that recent    | The victim reflects all touches in the bank before the       |
| hits or installs write.                  | refill, which are the hits of lookups granted earlier and    |
|                                          | the installs of earlier refills. The way is the lowest       |
|                                          | invalid one, else the pseudo-LRU choice (specification,      |
|                                          | section 6.2).                                                |
+------------------------------------------+--------------------------------------------------------------+
| A partition sweep runs under lookup      | The sweep takes all four banks for 256 cycles. The ERAT is   |
| traffic.                                 | flushed, and lookups that miss it wait until the             |
|                                          | acknowledge.                                                 |
+------------------------------------------+--------------------------------------------------------------+
| A configuration write meets lookup       | The ERAT is flushed and requests in flight restart. Lookup   |
| traffic.                                 | responses sampled 8 or more ``clk`` cycles after the B       |
|                                          | handshake reflect the new LPID and ENABLE. Earlier responses |
|                                          | may reflect either value.                                    |
+------------------------------------------+--------------------------------------------------------------+
| A configuration write meets a queued     | The refill waits from the edge at which the register is      |
| refill.                                  | written until the flush two ``clk`` edges later, and a       |
|                                          | refill still queued then is dropped, so no translation       |
|                                          | walked with the old LPID or ENABLE is installed after the    |
|                                          | write. A later lookup of the page walks again.               |
+------------------------------------------+--------------------------------------------------------------+
| A read and a write of one register       | The read returns the new value when its AR handshake is at   |
| overlap.                                 | or after the edge at which ``axi_bvalid`` rises for the      |
|                                          | write, and the old value otherwise.                          |
+------------------------------------------+--------------------------------------------------------------+
| A walk response arrives on an id that is | It is accepted while ``wk_rsp_ready`` is high, and dropped.  |
| not busy, or that no miss waits for.     |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| A walker entry has bad parity.           | With ENABLE.PARITY = 1 the lookup has fault 5, the error is  |
|                                          | logged and nothing is installed. With 0 the entry is used as |
|                                          | it is.                                                       |
+------------------------------------------+--------------------------------------------------------------+
| An array probe reads a valid way with    | With ENABLE.PARITY = 1 the way counts as invalid for that    |
| bad parity.                              | probe and its valid bit is cleared. A lookup is answered     |
|                                          | from another way that hits, or walks. One error per probe is |
|                                          | logged, with the lowest such way. A refill counts the        |
|                                          | cleared way as invalid when it chooses its victim.           |
+------------------------------------------+--------------------------------------------------------------+
| Two parity errors occur close together.  | The first is logged and the second sets OVERFLOW (section    |
|                                          | 5.3).                                                        |
+------------------------------------------+--------------------------------------------------------------+
| INJECT is armed while refills are        | The first refill granted while no injection is in flight,    |
| granted.                                 | and while the completion of an earlier one is not still on   |
|                                          | its way to the ``aclk`` domain, carries the error. The       |
|                                          | refills granted while it is in flight are written with       |
|                                          | correct parity. ARM clears once that entry is written        |
|                                          | (section 5.4).                                               |
+------------------------------------------+--------------------------------------------------------------+
| An armed refill is dropped because its   | Nothing is written and ARM stays 1. The next refill granted  |
| set already holds the entry.             | after the drop carries the error (section 5.4).              |
+------------------------------------------+--------------------------------------------------------------+
| A reserved maintenance operation (6 or   | No lookup is restarted or changed.                           |
| 7) meets lookups.                        |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| A lookup with ``lsP_req_priv`` = 11      | It is answered with fault 4 at latency 3 unless it waits     |
| meets any other request.                 | behind a miss on its port, and touches no ERAT, SLB, array   |
|                                          | or walker resource.                                          |
+------------------------------------------+--------------------------------------------------------------+
| A request arrives in the first cycle     | It is accepted at edge m+2 (``clk``) or n+2 (``aclk``) and   |
| after a reset ends.                      | answered normally.                                           |
+------------------------------------------+--------------------------------------------------------------+
