# The flow constraints with one input delay on a port that the design lacks
source [file join [file dirname [info script]] .. .. .. constraints flow.sdc]
set_input_delay 100 -clock fe_clk [get_ports lane_spare]
