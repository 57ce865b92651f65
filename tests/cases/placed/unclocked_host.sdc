# The flow constraints with host_clk taken away, which leaves the host registers unclocked
source [file join [file dirname [info script]] .. .. .. constraints flow.sdc]
delete_clock [get_clocks host_clk]
