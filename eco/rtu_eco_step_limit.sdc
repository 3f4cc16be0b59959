# Patch logic of the step-limit ECO, in ps
# The limit's path crosses the block from the intake to the lanes, so the patch itself is held to a
# third of the cycle.
create_clock -name patch -period 300
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
