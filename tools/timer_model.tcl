# ------------------------------------------------------------------------------
# timer_model.tcl : the layout tool's timer set to sign-off's delay model
# ------------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, and sign-off's timer times them one by one. On the same parasitics
# that put hold endpoints up to 7.5 ps apart at FF; one by one, those under
# 20 ps agree within 0.13 ps. The hand-off views, the flow's repairs and the
# project's timer figures are timed so.
set_joint_inputs 0
