# Layout settings of the scan exit change

# The control clock has two spare flops, one in each group of the control
# port, about 100 um apart, and the change needs both. A register on the
# 10 ns control clock can take a flop that far from its logic.
ECO_REACH_UM = 120

# The bench run that lowers test_mode together with both resets, and the
# error that the frozen model gives there
ECO_MODEL_RUN = test_mode/11
ECO_MODEL_ERROR = test_mode changes while

