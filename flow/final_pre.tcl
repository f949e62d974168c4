# ============================================================================
# final_pre.tcl
# Supply layer resistance for the final report
# ============================================================================
# The platform gives the M8 and M9 straps no resistance, which stops the
# power grid analysis. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
