# Top port budgets, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# compressed input stream
set_input_delay {*}$outside -max $in_budget [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $in_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# tile status
set_input_delay {*}$outside -max $status_budget [get_ports st_ready]
set_input_delay {*}$outside -min 0 [get_ports st_ready]
set_output_delay {*}$outside -max $status_budget [get_ports {st_valid st_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_data[*]}]

# L2 write stream
set_input_delay {*}$outside -max $l2_budget [get_ports l2_ready]
set_input_delay {*}$outside -min 0 [get_ports l2_ready]
set_output_delay {*}$outside -max $l2_budget [get_ports {l2_valid l2_addr[*] l2_strb[*] l2_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {l2_valid l2_addr[*] l2_strb[*] l2_data[*]}]

# reset and scan enable
set_input_delay {*}$outside -max $test_budget [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]

# scan chains
set_input_delay {*}$outside -max $chain_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $chain_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
