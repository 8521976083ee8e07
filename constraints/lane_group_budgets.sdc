# Lane group port budgets, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
