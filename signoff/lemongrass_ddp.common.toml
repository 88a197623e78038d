# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Shift keeps the functional budgets, so every port stays timed while the tester shifts.
[[timing.port]]
name = ["rx_*", "ti_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["fwq_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_in", "ring_out", "ring_frame_in", "ring_frame_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan pins sit among the receive pins and take their budget in functional mode.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# THROUGHPUT OF SHORT DATA-OUTS
# The one-word-per-cycle target of the requirements also holds where placed Data-Outs of 4 to 16
# data bytes follow each other in segments of 64 bytes or more (bench run +test=short_dataouts).
[[goal]]
figure = "bench_short_dataout_stall_cycles"
max = 0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.request"]
reason = "levels of the four-phase ring handshake, each through a two-stage ddp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame"]
to = ["u_ring.command_address", "u_ring.command_data", "u_ring.mem_we"]
reason = "the frame is held while the request is high, and the core loads it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.result"]
to = ["u_ring.transmit"]
reason = "the result is held while the acknowledge is high, and the ring side loads it under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first", "u_ring_reset_sync.second"]
reason = "asserted asynchronously, released through the ring reset synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a burst has at most 16 beats, so the upper bits of the AXI4 length are 0"

[[allow]]
what = "constant_output"
names = ["cpl_data[9]", "cpl_data[10]", "cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]", "cpl_data[22]", "cpl_data[23]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "reserved fields of the completion record, and the upper bits of its two-value kind"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "SLVERR and DECERR both set bit 1, and OKAY and EXOKAY are both success"

[[allow]]
what = "unread_input"
names = ["rx_seq[22]", "rx_seq[23]", "rx_seq[24]", "rx_seq[25]", "rx_seq[26]", "rx_seq[27]", "rx_seq[28]", "rx_seq[29]", "rx_seq[30]", "rx_seq[31]"]
reason = "the stream context keeps and compares the low 22 bits of the sequence number"

[[allow]]
what = "unread_input"
names = ["ti_data[63]", "ti_data[105]", "ti_data[106]", "ti_data[107]", "ti_data[108]", "ti_data[109]", "ti_data[110]", "ti_data[111]", "ti_data[112]", "ti_data[113]", "ti_data[114]", "ti_data[115]", "ti_data[116]", "ti_data[117]", "ti_data[118]", "ti_data[119]", "ti_data[120]", "ti_data[121]", "ti_data[122]", "ti_data[123]", "ti_data[124]", "ti_data[125]", "ti_data[126]", "ti_data[127]"]
reason = "reserved bits of the task install entry"
