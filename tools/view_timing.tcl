# Router settings of the timing views

# Time the inputs of a gate that carry one signal one at a time, as the
# sign-off timer does. The router's default counts them as switching
# together, which put up to 10 ps on setup arcs that flat timing never shows.
set_joint_inputs 0
