# ------------------------------------------------------------------
# grade_1ghz_lp.tcl  Settings of the grade's low-power revision
# ------------------------------------------------------------------

# The revision is the 1.0 GHz grade with the settings below changed,
# each with its reason (specification, low-power revision plan)
source [file join [file dirname [info script]] grade_1ghz.tcl]

set grade_name          1ghz_lp

# ------------------------------------------------------------------
# Threshold types
# ------------------------------------------------------------------

# RVT joins LVT and SLVT. Synthesis keeps the grade's two and the
# repairs may not use RVT, so the threshold recovery alone places RVT
# cells.
set threshold_types     {LVT SLVT RVT}
set synthesis_threshold_types {LVT SLVT}
set recovery_lefs       [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
lappend cell_lefs       {*}$recovery_lefs
lappend dont_use_cells  *_ASAP7_75t_R
set slvt_share_limit    0.10

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

# The grade's hold buffers are BUFx2 and BUFx4 (3,376 in run 38), which
# burn 0.39 mW at TT, 7% of its logic power. The delay cells give more
# delay for less internal power, so the hold repair alone may use them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------

# Each logic cell keeps the setup slack of a fix of two spares in series
# at its own distance from the spares, plus a guard for the swap's own
# check. The sweeps then hold every cell at its margin without the guard.
set recovery_spares      2
set recovery_guard       3
set recovery_hold_margin 5

# A cell this far above its margin is swapped without a check of its
# own, which takes most of the stage's time
set recovery_unchecked   250
set spare_prefix         spare_
