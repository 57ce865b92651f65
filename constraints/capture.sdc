# Kluang-XCE capture mode: fe and proc pulse at speed, the host domain on scan_clk
source [file join [file dirname [info script]] common.sdc]

# test controls
# In capture scan_mode is 1: the host switch passes scan_clk and the reset ports drive their domains directly.
set_case_analysis 1 [get_ports scan_mode]
# In capture scan_en is 0, which keeps the fe and proc scan gates closed and selects D in every scan flop.
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 no scan flop selects SI, but OpenSTA keeps the SI checks, so we hold the chain inputs at 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

# host functional gate
# The host switch keeps its functional gate closed in scan_mode, but its enable comes from a
# flop, so we hold it at 0 to keep host_clk off the host registers. The scan gate's enable
# stays free, because OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1.
set host_functional_gate [get_cells -filter "ref_name =~ ICG*" {u_host_clock?u_func_gate?*}]
# The host functional gate is closed through the whole capture.
set_case_analysis 0 [get_pins -of_objects $host_functional_gate -filter "name == ENA"]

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

# scan_clk: register port
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 4000 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# scan_clk: scan ports
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
