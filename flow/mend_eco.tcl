# ------------------------------------------------------------------
# mend_eco.tcl  Released database written again, without a change
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The change holds no gate, so the routed database is read and written
# as it is, and make compares the DEF with the released one
read_db $::env(CHECKPOINT)

set final $::env(STAGE_DIR)/$design_top
write_db      $final.odb
write_def     $final.def
write_verilog $final.v
