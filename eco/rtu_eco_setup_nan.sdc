# Patch logic of the NaN ECO, in ps
# Setup's entry registers take their fields with over 470 ps to spare, so the patch gets 300.
create_clock -name patch -period 300
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
