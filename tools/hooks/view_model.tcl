# The router takes inputs of one gate that share a net as switching together, and the sign-off's timer does not.
# Views written that way were up to 18 ps wider than flat timing, so they are written with the inputs one by one.
set_joint_inputs 0
