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

# ------------------------------------------------------------------
# Setup margin
# ------------------------------------------------------------------

# The spare reach of specification 8.12.1 rests on the block's setup
# margin: a spare 33.5 um away costs 108.6 ps at SS with the derate and
# the detours. At release 1.0's repair target of 0 ps the grade signed
# off at +68.1 ps (run 34), a reach of about 17 um, with 140 endpoints
# under 110 ps. The repair after the tree and on global routes therefore
# aims at 120 ps, and the repair on the routed block at 110 ps; the flow's
# timer read 11 to 14 ps less than sign-off's in runs 34 and 37. The
# placement keeps a target of 0 ps: aimed at 120 ps before the tree, its
# estimate found 2,827 endpoints short and swapped 17,959 cells to SLVT
# (run 37, 29.3% of the cells against 24.1% with the target after the
# tree alone), for 4.8 ps more in the flow's timer on the routed block.
set place_setup_margin  0
set setup_margin        120
set route_setup_margin  120
set eco_setup_margin    110
