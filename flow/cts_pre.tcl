# ============================================================================
# cts_pre.tcl
# Clock wire model and SRAM clock pins before the tree
# ============================================================================

# ============================================================================
# Clock wires
# ============================================================================
# The tree is routed on M4 and above. The platform's default estimate for
# clock wires is 51 ohm/um, which sizes the tree for far more delay than the
# M5 wires it gets.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder gives macros a tree of their own and balances it against
# the registers coarsely. The SRAM clock pins are taken off the clock net here
# and joined to the register tree's leaves after the tree is built, so that
# each SRAM is clocked with the registers around it.
set ::ersu_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::ersu_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::ersu_sram_clocks] SRAM clock pins taken off the clock net"
