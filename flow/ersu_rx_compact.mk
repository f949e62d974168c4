# ============================================================================
# ersu_rx_compact.mk
# Settings of the compact derivative
# ============================================================================
# Read at the end of flow/config.mk for ERSU_LEVEL = ersu_rx_compact. The
# derivative is ersu_rx in a die of 90% of the area, so it keeps the RTL,
# clock period, constraints, pins, macros and layers, and only the settings
# that follow the smaller core stand here (physical design, compact
# derivative).

# ============================================================================
# Constraints
# ============================================================================
# The derivative runs at the clock of ersu_rx and reads its constraints
export ERSU_CONSTRAINTS = ersu_rx

# ============================================================================
# Floorplan
# ============================================================================
# 410 rows of die, 1.6:1, 19,607 um2. The core keeps the inset of seven rows
# on every side, 3,210 sites by 396 rows. The die is fixed, so the
# utilization target is what the synthesized cells and macros take of it.
export DIE_AREA          = 0 0 177.120 110.700
export CORE_AREA         = 1.890 1.890 175.230 108.810
export ERSU_UTILIZATION  = 60.9

# The strips in front of the macro pins are 2 um deep, not 5. In ersu_rx
# (r31) they ended holding 2% to 8% of their area in cells, 101 hold buffers
# among them, so 3 um of each strip returns 511 um2 to the placer.
export ERSU_PIN_STRIP    = 2.0

# The ring pins and the scan chains' pins interleave on the south edge.
# With the spans of ersu_rx, two chains' pairs changed places with ring pins
# in the smaller core (r32), so the spans shrink with the core width,
# 173.340 um against 183.276 um, and every pin keeps its order.
export ERSU_SOUTH_PIN_SCALE = 0.94579

# ============================================================================
# Placement
# ============================================================================
# The movable cells take about 66% of the rows left to global placement,
# against about 59% in ersu_rx, and the target stays about three points
# above that, as ersu_rx's 0.62 does
export PLACE_DENSITY = 0.69
