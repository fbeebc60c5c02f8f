--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -251,8 +251,9 @@
 
 A walk response accepted at edge R enters the refill queue of ``u_walker``
 at R+1. The head of the queue asks for its bank through the crossbar while
-no maintenance operation is in progress, so a refill is granted at edge R+2
-at the earliest. With G the edge at which the bank grants the refill, the
+no maintenance operation is in progress and no configuration write is
+taking effect (section 7.4), so a refill is granted at edge R+2 at the
+earliest. With G the edge at which the bank grants the refill, the
 refill passes the bank as listed below.
 
 ======  ====================================================================
@@ -656,7 +657,8 @@
    again in the ERAT and the SLB after the operation. ERAT hits continue.
 #. ERAT invalidations and SLB writes happen at edge a+1 or later. An ERAT
    fill at the edge of an ERAT invalidation is dropped. Refills are not
-   granted while ``mnt_busy`` is 1, and the probe, the sweep and the clear
+   granted while ``mnt_busy`` is 1, nor at the two edges of a
+   configuration write that section 7.4 gives, and the probe, the sweep and the clear
    of the array start only when no refill is in flight in any bank, so an
    install that finished before them is seen.
 #. ``mnt_ack_valid`` is set no earlier than two edges after the last ERAT
@@ -703,10 +705,22 @@
 rules 2 and 3 but without raising ``mnt_busy`` and without an acknowledge.
 The start of an ``aclk``-domain reset counts as a configuration write. For
 both, the stale marking and the ERAT invalidation must come at or after the
-edge at which LPID and ENABLE take their new values, so that no translation
-made with the old values is installed later. The bound from which lookups
+edge at which LPID and ENABLE take their new values, so that every
+translation made with the old values is either installed no later than the
+flush edge or dropped. The bound from which lookups
 see the new values is given in the Capuchin-MMU interface, sections 6 and
 7.2.
+
+A configuration write raises no ``mnt_busy``, so ``u_walker`` holds its
+refill request itself. With w the edge at which ``cfg_write_toggle`` flips,
+``config_pending`` (``cfg_write_toggle`` unlike ``cfg_seen``) is 1 in the
+cycle after w, ``config_flush`` is 1 in the cycle after w+1, and the refill
+queue marks its entries stale at edge w+2. The request is held while either
+is 1, so no refill is granted at edge w+1 or w+2. A refill that the flush
+marks stale is then popped without a grant, and no refill still queued when
+LPID and ENABLE took their new values is installed. Releases 1.0 to 1.2
+held neither cycle (Capuchin-MMU design review, finding D3), and release
+1.3 adds the hold in the metal and via layers (section 8.13).
 
 8 Floorplan and clocking
 ========================
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -540,6 +540,12 @@
 |                                          | handshake reflect the new LPID and ENABLE. Earlier responses |
 |                                          | may reflect either value.                                    |
 +------------------------------------------+--------------------------------------------------------------+
+| A configuration write meets a queued     | The refill waits from the edge at which the register is      |
+| refill.                                  | written until the flush two ``clk`` edges later, and a       |
+|                                          | refill still queued then is dropped, so no translation       |
+|                                          | walked with the old LPID or ENABLE is installed after the    |
+|                                          | write. A later lookup of the page walks again.               |
++------------------------------------------+--------------------------------------------------------------+
 | A read and a write of one register       | The read returns the new value when its AR handshake is at   |
 | overlap.                                 | or after the edge at which ``axi_bvalid`` rises for the      |
 |                                          | write, and the old value otherwise.                          |
