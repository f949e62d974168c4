# ============================================================================
# report_net_slack.tcl
# Worst slack on the hold and branch-metric nets
# ============================================================================
# Run from openroad with ERSU_ODB, ERSU_CORNER, ERSU_LIBS and ERSU_SPEF set
source [file join [file dirname [info script]] final_session.tcl]

# ============================================================================
# Registers by name
# ============================================================================
# Flat synthesis names a register after one of the wires it drives, with the
# brackets escaped and the cell kind appended ($_SDFF_PP0_ and the like)
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp $pattern $name]} {
      lappend found $cell
    }
  }
  return $found
}

proc output_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The registered pipeline hold (hold_q of hold_ctrl) takes the name of the
# hold wire that it drives, whichever unit's port that alias came from
set hold_cells [registers_named {(^|\.)hold(_q)?(\$|$)}]
if {[llength $hold_cells] == 0} {
  error "report_net_slack: no register is named after the hold wire"
}
if {[llength $hold_cells] > 1} {
  error "report_net_slack: several registers are named after the hold wire: [lmap cell $hold_cells {get_full_name $cell}]"
}

# The two branch groups hold every register of viterbi_branch, that is the
# metric copies and their deltas and force flags, each copy feeding the ACS
# units of its group
set groups [dict create \
  hold          $hold_cells \
  branch        [registers_named {^u_viterbi\.u_acs_array\.branch\[\d+\]}] \
  branch_delta  [registers_named {^u_viterbi\.u_acs_array\.(delta_sum|delta_difference)\[\d+\]|\.u_branch\.force_q}]]

# ============================================================================
# Worst paths through each group's outputs
# ============================================================================
proc worst_path {pins side} {
  set worst ""
  set worst_slack ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $end
      set worst_slack $slack
    }
  }
  if {$worst eq "" || ![string is double -strict $worst_slack]} {
    return ""
  }
  return [list $worst_slack [get_full_name [get_property $worst endpoint]]]
}

set rows {}
dict for {group cells} $groups {
  if {[llength $cells] == 0} {
    error "report_net_slack: no register of the $group group found"
  }
  set pins [output_pins $cells]
  if {[llength $pins] == 0} {
    error "report_net_slack: the $group registers have no output pin"
  }
  set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
  puts [format "report_net_slack: %-12s %4d registers, %4d nets, such as %s on %s" \
    $group [llength $cells] [llength $nets] [get_full_name [lindex $cells 0]] [lindex $nets 0]]

  set setup [worst_path $pins max]
  set hold  [worst_path $pins min]
  if {$setup eq "" || $hold eq ""} {
    error "report_net_slack: no timed path through the $group nets"
  }
  lappend rows [list $group {*}$setup {*}$hold]
}

# ============================================================================
# Table
# ============================================================================
puts ""
puts [format "%-12s %-6s %10s %10s  %s" group corner "setup ps" "hold ps" endpoint]
foreach row $rows {
  lassign $row group setup_slack setup_end hold_slack hold_end
  puts [format "%-12s %-6s %10.1f %10s  %s (setup)" $group $corner $setup_slack "" $setup_end]
  puts [format "%-12s %-6s %10s %10.1f  %s (hold)" $group $corner "" $hold_slack $hold_end]
}
puts ""

set violated [llength [lmap row $rows {
  if {[lindex $row 1] >= 0 && [lindex $row 3] >= 0} continue
  set row
}]]
puts "report_net_slack: $violated of [llength $rows] groups with negative slack at the $corner corner"
