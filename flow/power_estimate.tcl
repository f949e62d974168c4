# ============================================================================
# power_estimate.tcl
# Typical-corner power before routing, on workload activity
# ============================================================================
# Environment: ERSU_ODB (a placed or clock-tree database), ERSU_ACTIVITY
# (the activity file of a sign-off power run on that database's netlist),
# ERSU_OUT (folder for report.json, power/instances.tsv and design.def, the
# inputs of scripts/power_breakdown.py).
set out $::env(ERSU_OUT)
file mkdir [file join $out power]

# ============================================================================
# Libraries and database
# ============================================================================
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    lappend libraries {*}[glob [file join $lib_dir asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]]
  }
}
if {[llength $libraries] != 15} {
  error "power_estimate: [llength $libraries] typical cell libraries found, 15 expected"
}
foreach library $libraries {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
  read_liberty [file join $lib_dir $macro.lib]
}
read_db $::env(ERSU_ODB)
write_def [file join $out design.def]
read_sdc [file join $::env(ERSU_ROOT) constraints $::env(ERSU_CONSTRAINTS)_func.sdc]

# ============================================================================
# Parasitics and activity
# ============================================================================
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ERSU_ACTIVITY)

# ============================================================================
# Instance table
# ============================================================================
set table [open [file join $out power instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $values 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table

# The specification's SRAM power, added to each macro as in sign-off
set specified [dict create fakeram_256x128 4.0 fakeram7_128x64 2.0 fakeram7_64x28 1.0]
set sram_mw 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $specified $master]} {
    set sram_mw [expr {$sram_mw + [dict get $specified $master]}]
  }
}
set power_mw [expr {$total * 1e3 + $sram_mw}]
set report [open [file join $out report.json] w]
puts $report [format {{"figures": {"power_mw": %.4f, "workload_ns": 0.0, "estimate": 1}}} $power_mw]
close $report
puts [format "power_estimate: %.3f mW, of it %.1f mW specified SRAM power" $power_mw $sram_mw]
