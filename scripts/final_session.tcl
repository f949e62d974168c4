# ============================================================================
# final_session.tcl
# One-corner functional timing of the final database
# ============================================================================
# Sourced by the final-database checks. Only one corner is loaded in a
# session, because with several the fast corner inherits slow latencies.
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

foreach name {ERSU_ODB ERSU_CORNER ERSU_LIBS ERSU_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "final_session: $name is not set"
  }
}
set corner $::env(ERSU_CORNER)
set spef   $::env(ERSU_SPEF)

# ============================================================================
# Libraries and database
# ============================================================================
foreach file [list $::env(ERSU_ODB) {*}$::env(ERSU_LIBS)] {
  if {![file exists $file]} {
    error "final_session: $file does not exist"
  }
}
foreach lib $::env(ERSU_LIBS) {
  read_liberty $lib
}
read_db $::env(ERSU_ODB)

# ============================================================================
# Parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef

# ============================================================================
# Functional constraints
# ============================================================================
set ::clock_tree_built 1
source constraints/ersu_rx_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which a later load does not reach. The parasitics are read again.
read_spef $spef

# Every driven net must carry extracted parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found 0 unannotated} $annotation] || ![regexp {Found 0 partially} $annotation]} {
  error "final_session: nets without parasitics: [string trim $annotation]"
}
if {[llength [all_clocks]] == 0} {
  error "final_session: the functional SDC created no clock"
}
puts "final_session: [file tail $::env(ERSU_ODB)] at the $corner corner, [llength $::env(ERSU_LIBS)] libraries"
