# ============================================================================
# ersu_rx_shift.sdc
# Scan shift mode constraints
# ============================================================================
set ::ersu_mode shift
source [file join [file dirname [info script]] ersu_rx.sdc]
