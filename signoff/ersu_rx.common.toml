# ============================================================================
# ersu_rx.common.toml
# Sign-off settings shared by every level
# ============================================================================

# ============================================================================
# Ports
# ============================================================================
# Drivers and loads of every port, the stream budgets in shift mode, and the
# scan ports, whose budgets follow the clock of their chain
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "fft_*"
modes     = ["shift"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name      = "mac_*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_*[0]"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/model/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/model/fakeram7_64x28.sv"]

# ============================================================================
# Power
# ============================================================================
[power]
workload = "$power_workload"
mode     = "func"

# Release 1.2: 5 mW below release 1.1's 67.54 mW on the workload
[[goal]]
figure = "power_mw"
max    = 62.5

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched at placement; scan_en, also the clock gates' test enable, is low in functional operation"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through a plain two-stage synchronizer of its own domain"

[[crossing]]
scheme = "static"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cfg_request", "u_ring_node.cfg_acknowledge",
          "u_ring_node.status_request", "u_ring_node.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cfg_snapshot", "u_ring_node.status_snapshot"]
reason = "snapshots held stable from request to acknowledge, copied after the synchronized request"
