# Kluang-XCE sign-off settings that the start layout and the ECO layout share

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAM, by the kit's views and the project's model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow; with scan_mode and scan_en at 0 every scan flop takes its D input and every clock controller passes its functional clock"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# structure
[[allow]]
what = "unread_input"
names = ["host_wdata[24]", "host_wdata[25]", "host_wdata[26]", "host_wdata[27]", "host_wdata[28]", "host_wdata[29]", "host_wdata[30]", "host_wdata[31]"]
reason = "no register has a writable field above bit 23 (PRBS is the widest), so the top byte of the write data is ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, added by the scan stitch where a chain passes from one clock tree to the next; each is open while its clock is low, so the next tree's first flop takes the bit half a scan_clk period later"

# crossings: synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_edge_fifo.*"]
to = ["u_edge_fifo.u_write_sync.stage1", "u_edge_fifo.u_read_sync.stage1"]
reason = "Gray write and read pointers of the edge FIFO with the Gray-ordered flush states, each into the other side; synthesis names some pointer bits after the synchronizer input, so the entry goes by its first stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_edge_fifo.drop_count", "u_fe_reset_pipeline.*"]
to = ["u_edge_fifo.u_status_sync.stage1"]
reason = "Gray count of dropped victim edges and the fe reset level, into proc; synthesis names the reset level after one of the reset pipeline's register copies"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_load.request", "u_fe_load.answer", "u_proc_load.request", "u_proc_load.answer", "u_fe_status.request", "u_fe_status.answer", "u_proc_request.request", "u_proc_request.answer", "u_fe_core.loaded", "u_host.fe_holds_config"]
reason = "request and answer levels of the configuration load, status snapshot and register request handshakes, the fe configuration-loaded level, and the host's level that fe holds its configuration, which gates arms in proc"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_reset_pipeline.*", "u_proc_reset_pipeline.*", "u_host_reset_pipeline.*"]
to = ["u_fe_reset_notice.stage1", "u_proc_reset_notice.stage1", "u_host_reset_notice.stage1"]
reason = "reset notices: each domain's synchronized reset level into the host domain (FE_RESET_SEEN, PROC_RESET_SEEN) or into proc (host reset); synthesis names the level after one of the reset pipeline's register copies"

[[crossing]]
scheme = "synchroniser"
from = ["scan_capture_fe", "scan_capture_proc"]
reason = "capture triggers from the test controller, asynchronous to the functional clocks"

# crossings: data held by a handshake
[[crossing]]
scheme = "qualified"
from = ["u_host.cfg_victim", "u_host.cfg_slot_lane", "u_host.cfg_slot_skew", "u_host.cfg_prbs", "u_host.cfg_edge_limit"]
reason = "configuration held static by the host while the destination copies it on the load pulse of its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.request_address", "u_host.request_wdata", "u_host.request_write"]
reason = "register request held by the host until the answer; proc and the fe status snapshot take it only after their request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fe_status.status_data", "u_proc_request.response_data"]
to = ["u_host.host_rdata"]
reason = "status snapshot and register response held by fe and proc until the host has seen the answer synchronizer; the host's read data register takes them (a scan chain that ends on one of them reaches scan_out as the entry for scan outputs says)"

[[crossing]]
scheme = "qualified"
from = ["u_edge_fifo.memory"]
to = ["u_edge_fifo.rd_data"]
reason = "FIFO entries, read only after the synchronized write pointer shows them written"

# crossings: resets
[[crossing]]
scheme = "reset"
from = ["fe_rst_n", "proc_rst_n", "host_rst_n"]
modes = ["func"]
reason = "domain resets, asserted asynchronously and released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["fe_rst_n", "proc_rst_n", "host_rst_n"]
modes = ["shift", "capture"]
reason = "in scan_mode the reset ports drive their domains directly through the synchronizers' bypass, and the test controller changes them only while the clocks are stopped"

# crossings: scan outputs
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "each scan_out is the last flop of a chain, clocked by its functional tree in func and capture, and read by the tester only in shift, when scan_clk clocks that flop"

# crossings: clock switches
[[crossing]]
scheme = "other"
from = ["u_fe_clock.func_closed", "u_proc_clock.func_closed", "u_host_clock.func_closed"]
to = ["u_fe_clock.u_scan_gate.u_icg", "u_proc_clock.u_scan_gate.u_icg", "u_host_clock.u_scan_gate.u_icg"]
modes = ["shift", "capture"]
reason = "the status of a closed functional gate enables the scan gate's latch, and the test protocol holds scan_clk low for 60 ns around every change of scan_mode and scan_en, so the latch never sees it move"
