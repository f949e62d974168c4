# ============================================================================
# cts_post.tcl
# Hold gate, clock port, SRAM clocks, delay trim and repair after the tree
# ============================================================================
set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Nets from a net up to the clock port, with the master that drives each step
proc clock_ancestors {net} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst  [$driver getInst]
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend chain [list [$net getName] [[$inst getMaster] getName]]
  }
  return $chain
}

source $::env(ERSU_FLOW)/clock_trim.tcl

# ============================================================================
# Hold gate
# ============================================================================
# The builder treats every clock gate as a sink of the root tree and puts two
# buffer levels above each. The gate with the most sinks, that of the pipeline
# hold, clocks about half the block through the deepest tree of its own, so it
# is moved onto the root buffer's net. Both sit near the middle of the block.
# The delay trim below then brings the other branches down to it.
set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lassign [clock_fanout [[$inst findITerm GCLK] getNet]] sinks
    lappend gates [list [llength $sinks] $inst]
  }
}
lassign [lindex [lsort -integer -decreasing -index 0 $gates] 0] count gate
set gate_clock [$gate findITerm CLK]
set gate_net   [$gate_clock getNet]
set root_net   [$block findNet [lindex [clock_ancestors $gate_net] end-1 0]]
$gate_clock disconnect
$gate_clock connect $root_net
puts "cts_post: [$gate getName] with $count clock sinks moved from [$gate_net getName] to [$root_net getName]"

# ============================================================================
# Clock port
# ============================================================================
# A buffer at the port drives the 90 um trunk to the root buffer, which the
# port's driving cell would otherwise carry
set port        [$block findBTerm clk_core]
set trunk       [$port getNet]
set trunk_loads [$trunk getITerms]
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clkbuf_port_clk_core]
set port_net    [odb::dbNet_create $block clknet_port_clk_core]
$port_net setSigType CLOCK
foreach iterm $trunk_loads {
  $iterm disconnect
  $iterm connect $port_net
}
[$port_buffer findITerm A] connect $trunk
[$port_buffer findITerm Y] connect $port_net
lassign [$port getFirstPinLocation] found port_x port_y
$port_buffer setLocation [[$block getCoreArea] xMin] $port_y
$port_buffer setPlacementStatus PLACED
puts "cts_post: [$port_buffer getName] drives [llength $trunk_loads] loads of the clk_core trunk"

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM's clock gate is placed beside its clock pin, where it takes the
# place of a leaf buffer, and an SRAM without a gate gets a buffer there. It
# is driven from the net above the nearest register leaf that hangs from the
# SRAM's own clock net with no clock gate in between.
# Hanging it on the leaf itself would clock the SRAM one stage after the
# registers.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set parent [[[$driver getInst] findITerm A] getNet]
    lappend leaves [list $net $parent [[$driver getInst] getLocation] [clock_ancestors $net]]
  }
}
puts "cts_post: [llength $leaves] register leaf nets"

set sram_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set halo [expr {round(3.0 * $micron)}]
foreach entry $::ersu_sram_clocks {
  lassign $entry inst_name gate_name net_name
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net parent location ancestors
    set reached [expr {[$net getName] eq $net_name}]
    set gated 0
    foreach step $ancestors {
      lassign $step ancestor master
      if {$ancestor eq $net_name} {
        set reached 1
        break
      }
      if {[string match "ICG*" $master]} {
        set gated 1
      }
    }
    if {!$reached || $gated} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no register leaf of $net_name for $inst_name"
  }

  if {$gate_name ne ""} {
    set buffer [$block findInst $gate_name]
    [$buffer findITerm CLK] connect $best
    [[$buffer findITerm GCLK] getNet] setSigType CLOCK
  } else {
    set name   "clkbuf_sram_[string map {. _} $inst_name]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set output [odb::dbNet_create $block "clknet_sram_[string map {. _} $inst_name]"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $pin connect $output
  }

  # Beside the pin, outside the macro's halo
  set box [$inst getBBox]
  if {$pin_x <= [$box xMin] + $micron} {
    set x [expr {$pin_x - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {$pin_x + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s clk by %s from %s, %.1f um away" $inst_name [$buffer getName] [$best getName] \
    [expr {$best_distance / double($micron)}]]
}
global_connect

# ============================================================================
# Constraints with the tree built
# ============================================================================
# The port budgets count from the registers' mean clock arrival, which needs
# the built tree
set ::clock_tree_built 1
source $::env(ERSU_SDC)
estimate_parasitics -placement

# ============================================================================
# Delay trim
# ============================================================================
trim_clock_delays clk_core

# ============================================================================
# Timing repair
# ============================================================================
# The kit's hold-delay cells are allowed here, so that the clk_ring paths,
# which carry 300 ps of hold uncertainty, take a few of them instead of
# chains of BUFx2. On r07's placement this cut the tree stage's hold buffers
# from 3,166 to 1,880. The flow's dont-use list returns at the next stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -min
