# Kluang-XCE constraints for the layout flow: every mode at once, test controls left free
source [file join [file dirname [info script]] common.sdc]

# test controls
# scan_mode and scan_en are static in every mode and scan_in matters only while scan_clk
# shifts, so their paths into registers on a functional clock are left untimed here. Their
# paths on scan_clk keep setup and hold, which gives the chains their hold repair.
set_false_path -from [get_ports {scan_in[*] scan_mode scan_en}] -to [get_clocks {fe_clk proc_clk host_clk}]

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

# scan_clk: functional ports in shift and capture
# The test modes time the lane, acquisition and host ports against scan_clk, whose tree
# reaches the port registers through the controllers. The flow carries those budgets as
# well, so that hold repair sees them (run r05: six lane port registers missed shift-mode
# hold by up to 7.5 ps with only the functional budgets here).
set functional_inputs [concat $lane_inputs $acquisition_inputs $host_inputs]
set functional_outputs [concat $lane_outputs $acquisition_outputs $host_outputs]
set_input_delay {*}$outside -max 4000 -add_delay $functional_inputs
set_input_delay {*}$outside -min 0 -add_delay $functional_inputs
set_output_delay {*}$outside -max 4000 -add_delay $functional_outputs
set_output_delay {*}$outside -min 0 -add_delay $functional_outputs
# These budgets hold only while scan_clk clocks the registers. Against the functional
# clocks the ports keep their own budgets above, and a scan_clk launch into fe or proc
# would meet the 941 ps crossing bound with a 4 ns input delay.
set_false_path -from [get_clocks scan_clk] -through $functional_inputs -to [get_clocks {fe_clk proc_clk host_clk}]
set_false_path -from [get_clocks {fe_clk proc_clk host_clk}] -through $functional_outputs -to [get_clocks scan_clk]

# scan_clk: register port in capture
# In capture scan_en is 0, so scan_clk reaches only the host registers, and the capture
# budgets of the register and scan ports count from the mean over those alone. That mean
# lies earlier than the one over every domain above, and in run r08 host_addr[3] missed
# capture-mode hold at FF by 0.98 ps at sign-off, where the flow saw it met. The capture
# reference is found here under capture's case analysis, and the ports get its budgets too.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set capture_outside [at_mean_arrival scan_clk]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$capture_outside -min 0 -add_delay $host_inputs
set_output_delay {*}$capture_outside -min 0 -add_delay [concat $host_outputs $scan_outputs]
