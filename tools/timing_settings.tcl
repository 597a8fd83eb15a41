# Router timing settings

# Time the inputs of a gate that carry one signal one by one
# The router takes them as switching together by default, which widened single arcs by up to 8 ps against the
# sign-off timer and read the base's setup 4.4 ps low.
set_joint_inputs 0
