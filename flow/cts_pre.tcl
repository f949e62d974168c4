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
# each SRAM is clocked with the registers around it. Each SRAM's clock gate
# is taken off in its place, with the macro still behind it.
set ::ersu_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin  [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
      set pin  [[$iterm getInst] findITerm CLK]
    }
  }
  lappend ::ersu_sram_clocks [list [$inst getName] $gate [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::ersu_sram_clocks] SRAM clock pins taken off the clock net"

# ============================================================================
# Clock gates
# ============================================================================
# Synthesis maps every gate to ICGx1_ASAP7_75t_R, and the dont-use list keeps
# the tools from resizing it. Each gate is swapped to the SLVT x4 cell before
# the tree, which takes about 15 ps off every gated branch.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts_pre: $swapped clock gates swapped to [$gate_master getName]"
