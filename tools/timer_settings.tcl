# The router's timer takes the inputs of a gate that carry one signal as switching together, which
# sign-off's timer does not. On the top's reset bypass into apb_pready that made the rise 7 to 10 ps
# later, so sessions that are compared with sign-off time the inputs one by one.
set_joint_inputs 0
