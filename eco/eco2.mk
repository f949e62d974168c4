# ============================================================================
# eco2.mk
# Settings of ECO 2, the counter saturation flag
# ============================================================================

# ============================================================================
# Sources
# ============================================================================
# Patches applied in this order to the copy of the sources
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_bench.patch

# The functional path synthesizes the patched RTL, which is the sign-off's
# netlist for the equivalence check (make functional-eco-synth ECO_NAME=eco2)
ifeq ($(ECO_NAME),eco2)
ECO_PATCHES := $(ECO2_PATCHES)
endif

# The functional path of the same change (physical design, section 9.12)
# takes the fan-in cones of the read value's bits 0, 1 (the ID) and 15 (the
# flag). It is run with ECO_BUILD=build/ersu_rx_eco2f, so that it never writes
# the metal-only ECO's folder, which make eco2 owns.
ifeq ($(ECO_NAME),eco2)
ECO_REGISTERS := 'u_ring_node\.u_ring_frame\.read_value\[(0|1|15)\]\$$_SDFF_PP0_'
ECO_REASON    := 'gate of the read value cones of bits 0, 1 and 15, which the new cones replace'
endif
