# A budget on a port that the block does not have
set_input_delay -clock clk -max 450 [get_ports sh_step_tag*]
