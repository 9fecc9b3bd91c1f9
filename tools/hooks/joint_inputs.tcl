# laypnr's timer draws gate inputs that switch together; ::joint_inputs 0 times them one by one
set_joint_inputs $::joint_inputs
