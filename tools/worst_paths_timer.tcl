# The sign-off's timer takes the inputs of a gate one at a time, also where two of them carry one
# signal. laypnr times such inputs as switching together unless told otherwise, which read the AHB
# port's setup at SS 5.8 ps (frozen level) and 9.5 ps (grade) below the sign-off.
set_joint_inputs 0
