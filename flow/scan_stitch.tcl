# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]

# Source clock port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a strip and down its east half
proc walk {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up   [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# ============================================================================
# Flops by clock
# ============================================================================
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set entry [list $inst {*}[centre $inst]]
  switch [clock_root [$inst findITerm CLK]] {
    clk_ring { lappend ring_flops $entry }
    clk_core { lappend core_flops $entry }
    default  { error "scan_stitch: [$inst getName] is clocked by neither clk_core nor clk_ring" }
  }
}

# ============================================================================
# Chains
# ============================================================================
# Chain 0 holds the clk_ring flops. The clk_core flops are split by x into
# balanced chains, one per strip of the core, and each strip is walked up its
# west half and down its east half, so that both chain ends lie near the
# chain's pins on the south edge.
set chain_count $::env(ERSU_SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]
set chains [list [walk $ring_flops]]

set by_x  [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [walk [lrange $by_x $first $last]]
}

# ============================================================================
# Stitching
# ============================================================================
# SDFH has only QN, so every stage of a chain inverts
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set unloaded {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lmap entry [lindex $chains $chain] { lindex $entry 0 }]

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # Chain output, through a buffer on a net of its own. The RTL's tie may
  # serve every scan output on one net, so the port leaves that net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$old_net getITerms] {
    lappend unloaded [[$iterm getInst] getName]
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain has [llength $flops] flops"
}

# Ties and port buffers that drove the scan outputs, once they drive nothing
while {[llength $unloaded]} {
  set inst [$block findInst [lindex $unloaded 0]]
  set unloaded [lrange $unloaded 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set loads 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    } else {
      lappend inputs $iterm
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm $inputs {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend unloaded [[$other getInst] getName]
      }
    }
  }
  odb::dbInst_destroy $inst
}
