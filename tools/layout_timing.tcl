# Inputs of one gate that carry one signal switch one at a time, as in sign-off's timer
set_joint_inputs 0
