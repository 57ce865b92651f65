# Bad source SDC: func.sdc without the written reason for holding scan_en at 0
source [file join [file dirname [info script]] .. .. .. constraints common.sdc]

# test controls
# In func scan_mode is 0, which closes every scan gate, so only the functional clocks reach the registers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 no scan flop selects SI, but OpenSTA keeps the SI checks, so we hold the chain inputs at 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

source /opt/signoff/sdc.tcl

# fe_clk: lane bus
set outside [at_mean_arrival fe_clk]
set_input_delay {*}$outside -max 612 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 612 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# proc_clk: acquisition pins
set outside [at_mean_arrival proc_clk]
set_input_delay {*}$outside -max 425 $acquisition_inputs
set_input_delay {*}$outside -min 0 $acquisition_inputs
set_output_delay {*}$outside -max 425 $acquisition_outputs
set_output_delay {*}$outside -min 0 $acquisition_outputs

# host_clk: register port
set outside [at_mean_arrival host_clk]
set_input_delay {*}$outside -max 3600 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 3600 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# scan_clk: scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
