# ============================================================================
# ersu_rx_func.sdc
# Functional mode constraints
# ============================================================================
set ::ersu_mode func
source [file join [file dirname [info script]] ersu_rx.sdc]
