# ============================================================================
# eco.tcl
# Timing repair and incremental route of the routed database
# ============================================================================
# ECO_STEP selects one OpenROAD session: timing, repair or report. The steps
# must run in separate sessions because extract_parasitics rewrites the
# wires of every net and drops the router's patches, so the session that
# routes and writes the database never extracts.
# The timing session mends what it can by swapping cells to another
# threshold voltage of the same footprint: drivers of slow nets to a faster
# one, cells on a failing hold path to a slower one. Those swaps need no
# routing. Only misses that remain go to the repair with new cells and the
# incremental route.
source $::env(SCRIPTS_DIR)/load.tcl

set step        $::env(ECO_STEP)
set spef        $::env(OBJECTS_DIR)/5_4_eco.spef
set before_file $::env(OBJECTS_DIR)/5_4_eco_before.tcl
set drc_report  $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set sides       {setup max hold min}
set max_ends    1000000

# ============================================================================
# Timing procedures
# ============================================================================
# Endpoint slacks below a limit, keyed by endpoint, corner and check, in ps
proc endpoint_slacks {limit} {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    foreach {check side} $::sides {
      set ends [find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
        -group_path_count $::max_ends -endpoint_path_count 1]
      foreach end $ends {
        dict set found [list [get_full_name [$end pin]] $corner $check] [sta::time_sta_ui [$end slack]]
      }
    }
  }
  return $found
}

proc endpoint_slack {endpoint corner check} {
  set target [get_ports -quiet $endpoint]
  if {$target eq ""} {
    set target [get_pins $endpoint]
  }
  set side [dict get $::sides $check]
  set end  [lindex [find_timing_paths -path_delay $side -corner $corner -to $target] 0]
  return [sta::time_sta_ui [$end slack]]
}

# find_timing_paths returns one path per path group, so the minimum is taken
proc worst_slacks {} {
  set worst [dict create]
  foreach corner $::env(CORNERS) {
    foreach {check side} $::sides {
      set slacks [lmap end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        $end slack
      }]
      dict set worst "$corner $check" [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
    }
  }
  return $worst
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

# The kit's extraction rules hold a single process corner, so one SPEF is
# read into both timing corners. The via resistance comes from setRC.tcl,
# which load_design has already applied to the cut layers.
proc extract_and_read {} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}

proc print_worst {worst_start {worst_end {}}} {
  puts [format "eco: %-12s %12s %12s" "corner check" "worst before" "worst after"]
  dict for {key slack} $worst_start {
    set after [expr {[dict exists $worst_end $key] ? [format %.2f [dict get $worst_end $key]] : "-"}]
    puts [format "eco: %-12s %12.2f %12s" $key $slack $after]
  }
}

# ============================================================================
# Routing procedures
# ============================================================================
# Connections of every net and the place of every instance, compared before
# and after the repair to find the nets whose wires no longer fit
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc touched_nets {connections places} {
  set block   [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $connections $name]} {
      dict set touched $name new
    }
  }
  dict for {name pins} [net_connections] {
    if {![dict exists $touched $name] && [dict get $connections $name] ne $pins} {
      dict set touched $name split
    }
  }
  dict for {name place} [instance_places] {
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] moved
      }
    }
  }
  return $touched
}

# Pins over their slew limit at any corner
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The driver of each slow net moves to the next faster threshold voltage.
# The kit's flavours of a cell share its footprint and pins, so the routed
# wires stay as they are and no net needs routing again.
proc vt_swaps {pins} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set swaps [dict create]
  foreach pin $pins {
    # The database escapes the brackets of a name, so the pin is looked up
    # through the timer and not by its printed name
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell   [$driver getInst]
      set master [[$cell getMaster] getName]
      set swap   ""
      dict for {from to} $faster {
        if {[string match *$from $master]} {
          set swap [$db findMaster [string range $master 0 end-[string length $from]]$to]
          break
        }
      }
      if {$swap eq "" || $swap eq "NULL"
          || [$swap getWidth] != [[$cell getMaster] getWidth]
          || [$swap getHeight] != [[$cell getMaster] getHeight]} {
        error "eco: no faster cell of the same footprint for [$cell getName] ($master)"
      }
      dict set swaps [$cell getName] [$swap getName]
    }
  }
  return $swaps
}

# Placed cells whose place, orientation and master are those recorded
# before the repair are locked; the list is returned so that they can be
# released after legalization
proc lock_unchanged {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    set now  [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# The detailed router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the repair did not touch. The net's wire is then
# removed and the route run again, at most three times; any other error, or
# the same pin twice, stops the stage.
proc route_with_retries {route_args} {
  set block [ord::get_db_block]
  set seen  {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231} $message]} {
      error "eco: detailed_route failed: $message"
    }
    # The router prints the database's names, brackets escaped
    set pins [lmap {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set pin
    }]
    set pins [lsort -unique $pins]
    if {$pins eq "" || $attempt > 3} {
      error "eco: detailed_route stopped with DRT-1231 after $attempt attempts ($pins)"
    }
    foreach pin $pins {
      if {$pin in $seen} {
        error "eco: pin $pin has no access point after its net was routed again"
      }
      lappend seen $pin
      set split [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names an unknown instance in $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set net   [$iterm getNet]
      set wire  [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: attempt $attempt stopped on $pin; wire of [$net getName] removed"
    }
  }
}

# A hold miss is first mended by moving cells of its failing path to a
# slower threshold voltage of the same footprint. The routed wires stay as
# they are, so no net is routed again. Candidates are the path's drivers from
# the endpoint back to the launching register, clock cells excluded. A swap
# is kept only if it raises the endpoint's slack, keeps every setup check and
# every other hold check at least where it was or at 0 ps, and puts no pin
# over its slew limit; otherwise it is undone.
proc slower_master {master} {
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  dict for {from to} $slower {
    if {[string match *$from $master]} {
      set swap [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      set old  [[ord::get_db] findMaster $master]
      if {$swap ne "NULL" && [$swap getWidth] == [$old getWidth] && [$swap getHeight] == [$old getHeight]} {
        return $swap
      }
      return ""
    }
  }
  return ""
}

proc hold_path_cells {endpoint corner} {
  set target [get_ports -quiet $endpoint]
  if {$target eq ""} {
    set target [get_pins $endpoint]
  }
  set end   [lindex [find_timing_paths -path_delay min -corner $corner -to $target] 0]
  set cells {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    if {![$pin is_driver]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      break
    }
  }
  return $cells
}

# Worst slack of each corner and check, and the hold checks under 0 ps
proc timing_state {} {
  set hold_misses [dict create]
  dict for {key slack} [endpoint_slacks 0] {
    if {[lindex $key 2] eq "hold"} {
      dict set hold_misses $key $slack
    }
  }
  return [list [worst_slacks] $hold_misses [llength [slew_violators]]]
}

proc swap_is_better {endpoint corner before_slack before after} {
  lassign $before worst_before misses_before slews_before
  lassign $after  worst_after  misses_after  slews_after
  if {[endpoint_slack $endpoint $corner hold] <= $before_slack || $slews_after > $slews_before} {
    return 0
  }
  dict for {key slack} $worst_after {
    if {[lindex $key 1] eq "setup" && $slack < min(0.0, [dict get $worst_before $key])} {
      return 0
    }
  }
  dict for {key slack} $misses_after {
    if {[lindex $key 0] ne $endpoint
        && (![dict exists $misses_before $key] || $slack < [dict get $misses_before $key])} {
      return 0
    }
  }
  return 1
}

proc hold_swaps {misses} {
  set swaps [dict create]
  dict for {key slack} $misses {
    lassign $key endpoint corner check
    if {$check ne "hold"} {
      continue
    }
    foreach inst [hold_path_cells $endpoint $corner] {
      set before_slack [endpoint_slack $endpoint $corner hold]
      if {$before_slack >= 0} {
        break
      }
      set old [[$inst getMaster] getName]
      set new [slower_master $old]
      if {$new eq ""} {
        continue
      }
      set before [timing_state]
      replace_cell [get_cells [$inst getName]] [$new getName]
      if {[swap_is_better $endpoint $corner $before_slack $before [timing_state]]} {
        dict set swaps [$inst getName] [$new getName]
        puts [format "eco: hold swap %s %s to %s, %s %s %.2f to %.2f" [$inst getName] $old [$new getName] \
          $endpoint $corner $before_slack [endpoint_slack $endpoint $corner hold]]
      } else {
        replace_cell [get_cells [$inst getName]] $old
        puts "eco: hold swap [$inst getName] to [$new getName] undone"
      }
    }
  }
  return $swaps
}

proc violation_count {report} {
  if {![file exists $report]} {
    error "eco: routing report $report is missing"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# ============================================================================
# Timing session
# ============================================================================
if {$step eq "timing"} {
  file delete -force $::env(RESULTS_DIR)/5_route.odb $before_file
  load_design 5_3_fillcell.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  extract_and_read

  set misses [endpoint_slacks 0]
  set worst  [worst_slacks]
  set cells  [cell_count]
  puts "eco: [dict size $misses] endpoint checks miss on extracted parasitics"

  # Every endpoint under the flow's margins is listed, not only those that
  # miss, because repair works on all of them
  set margins [dict create setup $::env(SETUP_SLACK_MARGIN) hold $::env(HOLD_SLACK_MARGIN)]
  set under_margin [dict create]
  dict for {check margin} $margins {
    dict for {key slack} [endpoint_slacks $margin] {
      if {[lindex $key 2] eq $check} {
        dict set under_margin $key $slack
      }
    }
  }

  set slow_pins [slew_violators]
  set swaps     [vt_swaps $slow_pins]
  puts "eco: [llength $slow_pins] pins over their slew limit, [dict size $swaps] drivers to swap"
  dict for {name master} $swaps {
    puts "eco: swap $name to $master"
    replace_cell [get_cells $name] $master
  }

  # Hold misses left after the slew swaps are mended by slower cells where
  # that suffices; what is still missing goes to the repair and the route
  set hold_swapped [hold_swaps [endpoint_slacks 0]]
  set swaps  [dict merge $swaps $hold_swapped]
  set misses [endpoint_slacks 0]
  puts "eco: [dict size $hold_swapped] cells swapped to a slower threshold voltage for hold,\
    [dict size $misses] endpoint checks still miss"

  set channel [open $before_file w]
  puts $channel [list set slow_pins $slow_pins]
  puts $channel [list set swaps $swaps]
  puts $channel [list set misses $misses]
  puts $channel [list set under_margin $under_margin]
  puts $channel [list set worst_start $worst]
  puts $channel [list set cells_start $cells]
  close $channel

  if {[dict size $misses] == 0 && [dict size $swaps] == 0} {
    print_worst $worst
    puts "eco: $cells cells, database copied unchanged"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb

    # The copy keeps the source's date, which would leave make redoing
    # this stage on every run
    file mtime $::env(RESULTS_DIR)/5_route.odb [clock seconds]
  }
  exit
}

# The later sessions have nothing to do when the database was copied
source $before_file
if {[dict size $misses] == 0 && [dict size $swaps] == 0} {
  puts "eco: no miss, nothing to $step"
  exit
}

# ============================================================================
# Repair session
# ============================================================================
if {$step eq "repair"} {
  load_design 5_3_fillcell.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }

  dict for {name master} $swaps {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  set still_slow [slew_violators]
  if {[dict size $misses] == 0 && [llength $still_slow] == 0} {
    puts "eco: [dict size $swaps] drivers swapped, no net routed again"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
  }

  # Fillers leave no room for the new buffers, so they are removed here and
  # placed again after routing
  remove_fillers
  set connections [net_connections]
  set places      [instance_places]

  # Repair and legalization
  # A net whose driver is already the fastest of its footprint and still
  # too slow is buffered by repair_design (run r32: 46 loads over 27 um)
  set checks [lsort -unique [lmap key [dict keys $misses] {lindex $key 2}]]
  global_route -start_incremental
  if {[llength $still_slow] > 0} {
    puts "eco: [llength $still_slow] pins over their slew limit after the swaps"
    repair_design_helper
  }
  foreach check $checks {
    repair_timing_helper -$check
  }

  # Only new and resized cells may move: every other placed cell is locked
  # while the placer legalizes, so that no untouched net loses its pin
  # access and the router meets no moved neighbour
  set locked [lock_unchanged $places]
  puts "eco: [llength $locked] unchanged cells locked for legalization"
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement -incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # Signal wires
  # The detailed router rips up every net in its first passes whatever
  # wires the database holds, and with the wires of untouched nets kept it
  # lost the pin access of untouched flops (DRT-1231, runs r11e and r32).
  # Every signal wire is therefore removed, and the router starts from the
  # global routes, which are the route stage's for every untouched net.
  set touched [touched_nets $connections $places]
  set kinds   [dict create new 0 split 0 moved 0]
  dict for {name kind} $touched {
    dict incr kinds $kind
  }
  set cut 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cut
    }
  }
  puts "eco: [dict size $touched] nets touched ($kinds), $cut signal wires removed"

  # Incremental detailed route
  # The arguments are those of the flow's detail_route.tcl
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc $drc_report -verbose 1
  route_with_retries $route_args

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

  # The route stage's own report is the reference
  set drc_route [violation_count $::env(REPORTS_DIR)/5_route_drc.rpt]
  set drc_eco   [violation_count $drc_report]
  puts "eco: $drc_eco routing violations after the incremental route, $drc_route after the route stage"
  if {$drc_eco > $drc_route} {
    error "eco: the incremental route left [expr {$drc_eco - $drc_route}] more routing violations"
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ============================================================================
# Report session
# ============================================================================
if {$step eq "report"} {
  load_design 5_route.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  extract_and_read

  puts [format "eco: %-72s %-5s %-5s %10s %10s" endpoint corner check "before" "after"]
  foreach key [lsort -index 0 [dict keys $under_margin]] {
    lassign $key endpoint corner check
    puts [format "eco: %-72s %-5s %-5s %10.2f %10.2f" $endpoint $corner $check \
      [dict get $under_margin $key] [endpoint_slack $endpoint $corner $check]]
  }

  print_worst $worst_start [worst_slacks]
  puts [format "eco: %-12s %12d %12d" cells $cells_start [cell_count]]

  set remaining [endpoint_slacks 0]
  dict for {key slack} $remaining {
    puts [format "eco: still missing %s %.2f" $key $slack]
  }
  set still_slow [slew_violators]
  puts "eco: [dict size $remaining] endpoint checks miss and [llength $still_slow] pins are over their slew limit after the ECO, [llength $slow_pins] before"
  if {[dict size $remaining] > 0 || [llength $still_slow] > 0} {
    error "eco: the repaired database still misses"
  }
  exit
}

error "eco: unknown ECO_STEP $step"
