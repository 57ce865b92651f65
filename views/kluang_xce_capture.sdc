# kluang_xce capture mode, written by scripts/handoff_sdc/write_views.py from constraints/capture.sdc
# on the layout whose netlist 6_final.v has sha256 a718a712df90970bbe23d103d1e7ff9e0a20b033b7c49bec109d2854cef43528
# Units: time in ps, capacitance in fF, as in the ASAP7 libraries.
# Sign-off also enables recovery, removal and clock-gating checks in the timer.

# Kluang-XCE capture mode: fe and proc pulse at speed, the host domain on scan_clk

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port environment, in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# crossing structures in capture, from the sign-off crossing list
# synchroniser from u_edge_fifo.* to u_edge_fifo.u_write_sync.stage1,
#   u_edge_fifo.u_read_sync.stage1: Gray write and read pointers of the edge FIFO with the
#   Gray-ordered flush states, each into the other side; synthesis names some pointer bits after the
#   synchronizer input, so the entry goes by its first stages
# synchroniser from u_edge_fifo.drop_count, u_fe_reset_pipeline.* to
#   u_edge_fifo.u_status_sync.stage1: Gray count of dropped victim edges and the fe reset level,
#   into proc; synthesis names the reset level after one of the reset pipeline's register copies
# synchroniser from u_fe_load.request, u_fe_load.answer, u_proc_load.request, u_proc_load.answer,
#   u_fe_status.request, u_fe_status.answer, u_proc_request.request, u_proc_request.answer,
#   u_fe_core.loaded, u_host.fe_holds_config: request and answer levels of the configuration load,
#   status snapshot and register request handshakes, the fe configuration-loaded level, and the
#   host's level that fe holds its configuration, which gates arms in proc
# synchroniser from u_fe_reset_pipeline.*, u_proc_reset_pipeline.*, u_host_reset_pipeline.* to
#   u_fe_reset_notice.stage1, u_proc_reset_notice.stage1, u_host_reset_notice.stage1: reset notices:
#   each domain's synchronized reset level into the host domain (FE_RESET_SEEN, PROC_RESET_SEEN) or
#   into proc (host reset); synthesis names the level after one of the reset pipeline's register
#   copies
# synchroniser from scan_capture_fe, scan_capture_proc: capture triggers from the test controller,
#   asynchronous to the functional clocks
# qualified from u_host.cfg_victim, u_host.cfg_slot_lane, u_host.cfg_slot_skew, u_host.cfg_prbs,
#   u_host.cfg_edge_limit: configuration held static by the host while the destination copies it on
#   the load pulse of its request synchronizer
# qualified from u_host.request_address, u_host.request_wdata, u_host.request_write: register
#   request held by the host until the answer; proc and the fe status snapshot take it only after
#   their request synchronizer
# qualified from u_fe_status.status_data, u_proc_request.response_data to u_host.host_rdata: status
#   snapshot and register response held by fe and proc until the host has seen the answer
#   synchronizer; the host's read data register takes them (a scan chain that ends on one of them
#   reaches scan_out as the entry for scan outputs says)
# qualified from u_edge_fifo.memory to u_edge_fifo.rd_data: FIFO entries, read only after the
#   synchronized write pointer shows them written
# other from fe_rst_n, proc_rst_n, host_rst_n: in scan_mode the reset ports drive their domains
#   directly through the synchronizers' bypass, and the test controller changes them only while the
#   clocks are stopped
# other from u_* to scan_out*: each scan_out is the last flop of a chain, clocked by its functional
#   tree in func and capture, and read by the tester only in shift, when scan_clk clocks that flop
# other from u_fe_clock.func_closed, u_proc_clock.func_closed, u_host_clock.func_closed to
#   u_fe_clock.u_scan_gate.u_icg, u_proc_clock.u_scan_gate.u_icg, u_host_clock.u_scan_gate.u_icg:
#   the status of a closed functional gate enables the scan gate's latch, and the test protocol
#   holds scan_clk low for 60 ns around every change of scan_mode and scan_en, so the latch never
#   sees it move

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
# The host functional gate is closed through the whole capture.
set_case_analysis 0 [get_pins {u_host_clock.u_func_gate.u_icg/ENA}]

# fe_clk: lane bus
# Budgets on fe_clk count from the register clock pin nearest the mean fe_clk arrival at every
# corner of this layout (227.8 ps at SS, 172.1 ps at TT and 140.8 ps at FF), within 0.27 ps.
set_input_delay -clock fe_clk -reference_pin [get_pins {u_fe_core.u_lane_port.port_data[39]$_DFF_P_/CLK}] -max 612 [get_ports {lane_data[*] lane_edge[*] lane_tie[*] lane_amp[*] lane_phase[*] lane_valid[*]}]
set_input_delay -clock fe_clk -reference_pin [get_pins {u_fe_core.u_lane_port.port_data[39]$_DFF_P_/CLK}] -min 0 [get_ports {lane_data[*] lane_edge[*] lane_tie[*] lane_amp[*] lane_phase[*] lane_valid[*]}]
set_output_delay -clock fe_clk -reference_pin [get_pins {u_fe_core.u_lane_port.port_data[39]$_DFF_P_/CLK}] -max 612 [get_ports {lane_lock[*]}]
set_output_delay -clock fe_clk -reference_pin [get_pins {u_fe_core.u_lane_port.port_data[39]$_DFF_P_/CLK}] -min 0 [get_ports {lane_lock[*]}]

# proc_clk: acquisition pins
# Budgets on proc_clk count from the register clock pin nearest the mean proc_clk arrival at every
# corner of this layout (244.3 ps at SS, 183.5 ps at TT and 149.7 ps at FF), within 0.10 ps.
set_input_delay -clock proc_clk -reference_pin [get_pins {u_proc_core.g_slot[5].u_bank_b.data_word[1]$_DFF_P_/CLK}] -max 425 [get_ports {acq_arm acq_stop}]
set_input_delay -clock proc_clk -reference_pin [get_pins {u_proc_core.g_slot[5].u_bank_b.data_word[1]$_DFF_P_/CLK}] -min 0 [get_ports {acq_arm acq_stop}]
set_output_delay -clock proc_clk -reference_pin [get_pins {u_proc_core.g_slot[5].u_bank_b.data_word[1]$_DFF_P_/CLK}] -max 425 [get_ports acq_done]
set_output_delay -clock proc_clk -reference_pin [get_pins {u_proc_core.g_slot[5].u_bank_b.data_word[1]$_DFF_P_/CLK}] -min 0 [get_ports acq_done]

# scan_clk: register port
# Budgets on scan_clk count from the register clock pin nearest the mean scan_clk arrival at every
# corner of this layout (303.8 ps at SS, 225.6 ps at TT and 181.3 ps at FF), within 0.09 ps.
set_input_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -max 4000 [get_ports {host_addr[*] host_wdata[*] host_write host_req}]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -min 0 [get_ports {host_addr[*] host_wdata[*] host_write host_req}]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -max 4000 [get_ports {host_rdata[*] host_ack}]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -min 0 [get_ports {host_rdata[*] host_ack}]

# scan_clk: scan ports
set_input_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -max 4000 [get_ports {scan_in[*] scan_mode scan_en}]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -min 0 [get_ports {scan_in[*] scan_mode scan_en}]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -max 4000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_host.host_rdata[28]$_SDFF_PN0_/CLK}] -min 0 [get_ports {scan_out[*]}]

# analysis
# Sign-off times the routed clock tree with on-chip variation, so every clock is propagated.
set_operating_conditions -analysis_type on_chip_variation
set_propagated_clock [all_clocks]
