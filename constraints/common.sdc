# Clocks, port environment and crossings shared by the sign-off modes and the flow

# clocks
create_clock -name fe_clk -period 941 [get_ports fe_clk]
create_clock -name proc_clk -period 941 [get_ports proc_clk]
create_clock -name host_clk -period 8000 [get_ports host_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 28.23 [get_clocks {fe_clk proc_clk}]
set_clock_uncertainty -setup 240 [get_clocks host_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAM has only a typical view, so its delays and its setup and hold
# checks are derated by 10% at every corner.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram
set_timing_derate -cell_check -early 1.10 $sram
set_timing_derate -cell_check -late 1.10 $sram

# port environment, in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set lane_inputs [get_ports {lane_data[*] lane_edge[*] lane_tie[*] lane_amp[*] lane_phase[*] lane_valid[*]}]
set lane_outputs [get_ports {lane_lock[*]}]
set acquisition_inputs [get_ports {acq_arm acq_stop}]
set acquisition_outputs [get_ports acq_done]
set host_inputs [get_ports {host_addr[*] host_wdata[*] host_write host_req}]
set host_outputs [get_ports {host_rdata[*] host_ack}]
set scan_inputs [get_ports {scan_in[*] scan_mode scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

# crossings into fe_clk
# Crossings into fe are synchronizers or words held by a handshake, bounded by one fe period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks {proc_clk host_clk scan_clk}] -to [get_clocks fe_clk]
# A synchronizer or held word has no hold requirement across the crossing.
set_false_path -hold -from [get_clocks {proc_clk host_clk scan_clk}] -to [get_clocks fe_clk]

# crossings into proc_clk
# Crossings into proc are synchronizers or words held by a handshake, bounded by one proc period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks {fe_clk host_clk scan_clk}] -to [get_clocks proc_clk]
# A synchronizer or held word has no hold requirement across the crossing.
set_false_path -hold -from [get_clocks {fe_clk host_clk scan_clk}] -to [get_clocks proc_clk]

# crossings into host_clk
# Crossings into the host domain are synchronizers or held words, bounded by one host period.
set_max_delay 8000 -ignore_clock_latency -from [get_clocks {fe_clk proc_clk scan_clk}] -to [get_clocks host_clk]
# A synchronizer or held word has no hold requirement across the crossing.
set_false_path -hold -from [get_clocks {fe_clk proc_clk scan_clk}] -to [get_clocks host_clk]

# crossings into scan_clk
# Crossings into scan_clk (the host domain in capture, the scan gates' status in the test
# modes, every register in the flow) are synchronizers, held words or gate enables, bounded
# by one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {fe_clk proc_clk host_clk}] -to [get_clocks scan_clk]
# A synchronizer, held word or gate enable has no hold requirement across the crossing.
set_false_path -hold -from [get_clocks {fe_clk proc_clk host_clk}] -to [get_clocks scan_clk]

# asynchronous inputs
# The fe and proc resets are asserted asynchronously and released through their domain's
# synchronizer, so they are bounded by one period of that domain.
set_max_delay 941 -ignore_clock_latency -from [get_ports {fe_rst_n proc_rst_n}]
# An asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports {fe_rst_n proc_rst_n}]
# The host reset is asserted asynchronously and released through the host domain's
# synchronizer, so it is bounded by one host period.
set_max_delay 8000 -ignore_clock_latency -from [get_ports host_rst_n]
# An asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports host_rst_n]
# The capture triggers enter their clock controller through a two-stage synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_capture_fe scan_capture_proc}]
# A synchronizer input has no hold requirement.
set_false_path -hold -from [get_ports {scan_capture_fe scan_capture_proc}]
