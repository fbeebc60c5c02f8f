# ------------------------------------------------------------------
# grade_1ghz.tcl  Settings of the 1.0 GHz grade that differ from the
# block's, each with its reason (specification, 1.0 GHz grade plan)
# ------------------------------------------------------------------

set grade_name          1ghz
set clock_period_ps     1000

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# At 1,000 ps the tree builder spends skew on data paths unless it is
# bounded: unbounded, it spread the arrivals over 150 ps at 345 ps
# insertion (run 30), over the tree budget of the grade's plan and far
# over the 50 ps that sign-off allows between port registers
set tree_options        {-apply_ndr half -max_skew 40}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# The spare flip-flops keep release 1.2's tied clocks. Put on the clock
# net of their cluster's nearest ungated register instead ("leaf"), so
# that every cluster has an ungated clk leaf (review finding E1), the 136
# far-flung sinks raised the tree's insertion from 289.2 to 327.7 ps, over
# its 320 ps budget, and the clock tree stage stopped (run 35).
set spare_flop_clock    tie
