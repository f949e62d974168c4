# ============================================================================
# ersu_rx_compact.toml
# Sign-off configuration of the compact derivative
# ============================================================================
include = ["signoff/ersu_rx_compact.limits.toml", "signoff/ersu_rx.common.toml"]
design  = "design.json"

# Workload of the power run. -D power_workload=test=stalls,seed=1 measures
# the same database on the stall run
[vars]
power_workload = "test=workload"

[files]
synth = "build/ersu_rx_compact/results/1_2_yosys.v"
odb   = "build/ersu_rx_compact/results/6_final.odb"
gds   = "build/ersu_rx_compact/results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
# The derivative runs at the clock of ersu_rx under its constraints
[[mode]]
name = "func"
sdc  = ["constraints/ersu_rx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ersu_rx_shift.sdc"]
