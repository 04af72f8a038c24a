# ============================================================================
# views_timer.tcl -- timer setting of the timing model session
# ============================================================================
# Sourced by flow/views.tcl before the Liberty models are written. laypnr
# times the inputs of a gate that carry one signal as switching together by
# default, which gave one AO332x1 on the clean_tready path an early delay of
# 20 ps where the sign-off timer reads 37 ps, and made the model's clean_
# hold 11 ps worse than flat timing. Timed one by one, as sign-off does, the
# model agrees with flat timing within 4 ps.
set_joint_inputs 0
