# Kluang-XCE shift mode: scan_clk shifts every register
source [file join [file dirname [info script]] common.sdc]

# test controls
# In shift scan_mode is 1: the scan gates open and the reset ports drive their domains directly.
set_case_analysis 1 [get_ports scan_mode]
# In shift scan_en is 1, which selects SI in every scan flop.
set_case_analysis 1 [get_ports scan_en]

# functional gates
# The controllers close their functional gates before the scan gates open, but the enables
# come from flops, so we hold them at 0 to keep fe_clk, proc_clk and host_clk off the
# registers. The scan gates' enables stay free, because OpenSTA passes no rising edge
# through an ICG whose ENA or SE is held at 1.
set functional_gates [get_cells -filter "ref_name =~ ICG*" {u_fe_clock?u_func_gate?* u_proc_clock?u_func_gate?* u_host_clock?u_func_gate?*}]
# Functional gates are closed through the whole shift.
set_case_analysis 0 [get_pins -of_objects $functional_gates -filter "name == ENA"]

source /opt/signoff/sdc.tcl

# scan_clk: lane bus
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 4000 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# scan_clk: acquisition pins
set_input_delay {*}$outside -max 4000 $acquisition_inputs
set_input_delay {*}$outside -min 0 $acquisition_inputs
set_output_delay {*}$outside -max 4000 $acquisition_outputs
set_output_delay {*}$outside -min 0 $acquisition_outputs

# scan_clk: register port
set_input_delay {*}$outside -max 4000 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 4000 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# scan_clk: scan ports
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
