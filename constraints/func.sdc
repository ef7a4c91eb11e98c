# Duffel-MLAG function mode
# Units are ps and fF, as in the ASAP7 Liberty.

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their delays take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan held off
# Hold scan_en at 0 because this mode times capture only. The shift mode leaves it free and times
# the enable tree to every SE pin and clock-gate test pin.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {dec0_* dec1_*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West edge: descriptors and slot request
set_input_delay {*}$outside -max 424 [get_ports {desc0_* desc1_*}]
set_input_delay {*}$outside -min 0 [get_ports {desc0_* desc1_*}]
set_output_delay {*}$outside -max 424 [get_ports desc_slot_req]
set_output_delay {*}$outside -min 0 [get_ports desc_slot_req]

# West edge: learn and link events
set_input_delay {*}$outside -max 377 [get_ports {learn_valid learn_event[*]}]
set_input_delay {*}$outside -min 0 [get_ports {learn_valid learn_event[*]}]
set_output_delay {*}$outside -max 377 [get_ports learn_ready]
set_output_delay {*}$outside -min 0 [get_ports learn_ready]
set_input_delay {*}$outside -max 377 [get_ports {link_valid link_event[*]}]
set_input_delay {*}$outside -min 0 [get_ports {link_valid link_event[*]}]
set_output_delay {*}$outside -max 377 [get_ports link_ready]
set_output_delay {*}$outside -min 0 [get_ports link_ready]

# East edge: decisions
set_output_delay {*}$outside -max 472 [get_ports {dec0_* dec1_*}]
set_output_delay {*}$outside -min 0 [get_ports {dec0_* dec1_*}]

# North edge: pass-through in, sync and response beats out
set_input_delay {*}$outside -max 519 [get_ports {pass_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$outside -max 424 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$outside -max 424 [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]

# South edge: pass-through out, sync and configuration beats in
set_output_delay {*}$outside -max 330 [get_ports {pass_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pass_out[*]}]
set_input_delay {*}$outside -max 424 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$outside -max 424 [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# South edge: reset and scan ports
set_input_delay {*}$outside -max 424 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 424 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
