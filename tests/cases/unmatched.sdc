# Constraints that name a port the block does not have and leave the rest unconstrained
create_clock -name core_clk -period 943 [get_ports clk]
set_input_delay -clock core_clk -max 424 [get_ports desc2_valid]
