# ------------------------------------------------------------------
# views.tcl  laypnr settings for writing the hand-off views
# ------------------------------------------------------------------

# The sign-off timer takes the inputs of a gate that carry one signal
# one by one. laypnr times them as switching together by default, which
# made an OA332x1 on the wk_rsp_id[1] path about 7 ps slower in the
# timing models than in the block's own timing at SS.
set_joint_inputs 0
