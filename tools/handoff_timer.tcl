# Router settings for the timing models

# Time the inputs of a gate one by one, as the sign-off timer does
set_joint_inputs 0
