# ------------------------------------------------------------------
# gates.txt  Gates of the fix of review finding D3
# ------------------------------------------------------------------

# Every gate is a spare of cluster spare_c51. An input joins the net
# that a released pin is on in release 1.2, or another gate's output.
# "moves" takes a released input pin off its net onto the gate's output.
# The refill request's OR3 then sees mnt_busy, config_flush or a write
# whose flush has not yet come (cfg_write_toggle unlike cfg_seen).
#
# gate     kind    pin  connection  source
busy       inv     A    net         u_walker._3539_/C
settled    xor2    A    net         u_maint.cfg_seen$_DFF_P_/D
settled    xor2    B    net         u_maint.cfg_seen$_DFF_P_/QN
hold       nand3   A    gate        busy
hold       nand3   B    net         u_maint.config_flush$_SDFF_PP0_/QN
hold       nand3   C    gate        settled
hold       nand3   Y    moves       u_walker._3539_/C

# The spares that the stage must pick, as the plan names them
expect   busy       spare_c51_inv_1
expect   settled    spare_c51_xor2_0
expect   hold       spare_c51_nand3_0
