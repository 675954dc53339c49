# Timer settings for the timing models and their check

# Time the inputs of a gate one by one
# laypnr's timer takes inputs on one net as switching together, and its model writer also takes
# two inputs that one signal reaches by different ways, such as the two legs of the test-mode
# reset mux in shift. The sign-off's timer switches one input at a time, so the models and the
# check that holds them to the timer must do the same.
set_joint_inputs 0
