# laypnr wrapper of the hand-off views stage. laypnr's timer, by default,
# times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1), which moves such arcs by up to 11 ps at SS. The
# sign-off timer, and the model check's timing of the block, take the
# Liberty tables one input at a time, so the views are written that way too
# (runs/model_check_trace.rst).
set_joint_inputs 0
source [file join [file dirname [info script]] pnr_stage.tcl]
