# ------------------------------------------------------------------
# d3_fix.txt  Gates of review finding D3's metal-only fix
# ------------------------------------------------------------------

# The refill request is held while an operation is pending, a
# configuration flush is set or a configuration write has landed and
# is not yet flushed. Pin C of u_walker._3539_ moves from mnt_busy
# (net5044) to the NAND's output. Each gate stands where its logic is
# on release 1.1's placement (um).
#
# name            cell                   x_um     y_um
d3_busy_invert    INVx1_ASAP7_75t_L      185.6    99.6
d3_write_settled  XOR2x1_ASAP7_75t_L     178.8    80.7
d3_refill_hold    NAND3x1_ASAP7_75t_L    182.2    92.2
