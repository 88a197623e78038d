include = ["signoff/lemongrass_ddp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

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
