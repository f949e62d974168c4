# ============================================================================
# unit_paths.tcl
# Worst setup and hold paths by unit
# ============================================================================
# Run through the flow's make with RUN_SCRIPT, ERSU_PATHS_ODB (a placed,
# clock-tree or global-route database) and ERSU_PATHS_OUT (the report).
# Wires are those of the stage: the global route's where the database holds
# its guides, and placement estimates before, with the clock's resistance
# set as in the tree stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ERSU_PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
set tree_built 0
foreach iterm [$clock_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
set ::clock_tree_built $tree_built
source $::env(ERSU_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set routed [expr {[llength [$clock_net getGuides]] > 0}]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ============================================================================
# Units
# ============================================================================
proc unit_of {pin_name} {
  if {[regexp {^(u_[a-z_]+)[./]} $pin_name -> unit]} {
    return $unit
  }
  if {[regexp {^([a-z_]+_ram[a-z0-9_]*)[./]} $pin_name -> memory]} {
    return "memory $memory"
  }
  if {[string first / $pin_name] < 0} {
    return "output port"
  }
  return "ersu_rx top level"
}

proc worst_by_unit {kind corner slack_max} {
  set slack_max_ui [expr {$slack_max / [sta::time_ui_sta 1.0]}]
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max_ui -sort_by_slack]
  set rows [dict create]
  foreach path $paths {
    set end   [get_full_name [$path pin]]
    set unit  [unit_of $end]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $rows $unit]} {
      set start [get_full_name [get_property $path startpoint]]
      dict set rows $unit [list $slack 0 0 $start $end]
    }
    lassign [dict get $rows $unit] worst count negative start_name end_name
    incr count
    if {$slack < 0} {
      incr negative
    }
    dict set rows $unit [list $worst $count $negative $start_name $end_name]
  }
  return $rows
}

# ============================================================================
# Report
# ============================================================================
set out [open $::env(ERSU_PATHS_OUT) w]
puts $out "unit_paths: [file tail $::env(ERSU_PATHS_ODB)],\
  [expr {$routed ? {global-route} : {placement}}] wire estimates,\
  clock [expr {$tree_built ? {propagated} : {ideal}}]"
foreach {kind corner limit title} {max slow 50e-12 "Setup at SS, endpoints within 50 ps"
                                   min fast 20e-12 "Hold at FF, endpoints within 20 ps"} {
  puts $out ""
  puts $out $title
  puts $out [format "%-26s %9s %9s %9s  %s" unit "worst ps" endpoints negative "worst path"]
  set rows [worst_by_unit $kind $corner $limit]
  foreach unit [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::rows_sorting $a] 0] < [lindex [dict get $::rows_sorting $b] 0] ? -1 : 1}
    }}} [dict keys [set ::rows_sorting $rows]]] {
    lassign [dict get $rows $unit] worst count negative start end
    puts $out [format "%-26s %9.1f %9d %9d  %s -> %s" $unit $worst $count $negative $start $end]
  }
}
close $out
puts "unit_paths: report written to $::env(ERSU_PATHS_OUT)"
