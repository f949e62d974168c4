# ============================================================================
# eco_patch.tcl
# Functional ECO on the released routed database
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]

proc new_net {id} {
  set net [$::block findNet $id]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $id]
  }
  return $net
}

proc cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Start
# ============================================================================
remove_fillers
set cells_start [cell_count]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: $cells_start cells at the start"

# Routing changes are tracked from here on
global_route -start_incremental

# ============================================================================
# Leaves
# ============================================================================
# A port's cone input joins the net after the port's input buffer, as every
# other load of the port does
set leaf_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf id kind where pin
  if {$kind eq "pin"} {
    set inst [$block findInst $where]
    if {$inst eq "NULL"} {
      error "eco: leaf instance $where is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $where]
    if {$bterm eq "NULL"} {
      error "eco: leaf port $where is not in the database"
    }
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: leaf $kind $where $pin has no net"
  }
  dict set leaf_nets $id $net
}

# ============================================================================
# Cone cells
# ============================================================================
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $block $master $name
}
foreach connection $eco_pins {
  lassign $connection name pin id
  if {$id eq ""} {
    continue
  }
  set net [expr {[dict exists $leaf_nets $id] ? [dict get $leaf_nets $id] : [new_net $id]}]
  [[$block findInst $name] findITerm $pin] connect $net
}
global_connect

# ============================================================================
# Register inputs
# ============================================================================
set old_nets {}
foreach end $eco_ends {
  lassign $end register pin id
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: register $register is not in the database"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_net $id]
}
puts "eco: [llength $eco_cells] cells added, [llength $eco_ends] register inputs moved to them"

# ============================================================================
# Dead logic
# ============================================================================
# Gates of the old cones that now drive nothing are removed, back to the
# first gate that still has a load. Registers, macros, clock cells and
# ports are never removed.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isSpecial] || [has_load $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    continue
  }
  set inst   [lindex $drivers 0]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]
      || [$net getSigType] eq "CLOCK" || ![dict exists $places [$inst getName]]} {
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      incr outputs
    }
  }
  if {$outputs > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      lappend pending $input
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed as dead logic"
foreach cell $removed {
  puts "eco: removed [lindex $cell 0] [lindex $cell 1]"
}

# ============================================================================
# Placement
# ============================================================================
# Each new cell starts at the mean place of the placed cells that share a net
# with it, and the placer then legalizes the new cells alone
set unplaced [lmap cell $eco_cells {$block findInst [lindex $cell 0]}]
for {set round 0} {[llength $unplaced] > 0 && $round < 50} {incr round} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# ============================================================================
# Hold before routing
# ============================================================================
# The old cones can hold hold buffers of the released flow, which the patch
# removes with them, and the new cones have none: on the 1.3 base the ring's
# hold uncertainty left the read value 158 to 254 ps short (run r24). The
# hold buffers are therefore inserted here, legalized with the cones and
# routed in the one detailed route below, from the global routes. The ECO
# stage's own repair routes with the other wires in place, which stopped on
# DRT-1231 at an untouched pin in r24 as in r11e.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set cells_before_hold [cell_count]
repair_timing_helper -hold
puts "eco: [expr {[cell_count] - $cells_before_hold}] hold buffers inserted before routing"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]
      && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco: unchanged cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved unchanged cells moved in legalization"
}

# ============================================================================
# Timing before routing
# ============================================================================
proc worst_slack {corner side} {
  set slacks [lmap end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    $end slack
  }]
  return [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "eco: placement estimate %s setup %.2f ps, hold %.2f ps" $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}

# ============================================================================
# Global route
# ============================================================================
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ============================================================================
# Detailed route
# ============================================================================
# The detailed router rips up every net in its first three passes whatever
# wires the database holds, and on a database with wires it lost the pin
# access of untouched scan inputs (DRT-1231). Every signal wire is therefore
# removed and the router starts from the global routes, which are those of
# the released database for every net that the patch does not touch.
set cut 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cut
  }
}
puts "eco: $cut signal wires removed, [llength [$block getNets]] nets"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
log_cmd detailed_route {*}$route_args

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_passes 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $antenna_passes < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_passes
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# ============================================================================
# Fill and database
# ============================================================================
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
puts "eco: [cell_count] cells at the end, $cells_start at the start"
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
