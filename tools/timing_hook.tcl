# Sourced by the timing report and view scripts after the parasitics are read.
# The layout tool times the inputs of one gate that carry one signal as
# switching together, and the sign-off timer one at a time. Together, the APB
# read path in shift mode came out 15 ps slower than sign-off's.
set_joint_inputs 0
