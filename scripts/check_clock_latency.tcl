# ============================================================================
# check_clock_latency.tcl
# clk_core insertion delay and skew at the registers
# ============================================================================
# Run from openroad with ERSU_ODB, ERSU_CORNER=slow, ERSU_LIBS and ERSU_SPEF set
source [file join [file dirname [info script]] final_session.tcl]

set max_latency 350.0
set max_skew    80.0

# ============================================================================
# Sinks
# ============================================================================
# Flops and SRAM clock pins are the sinks. The clock pins of the clock gates
# are left out because a gate is a node inside the tree, and the flops
# behind it, which are counted, carry its delay.
set sinks [dict create]
set srams 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
    dict set sinks [get_full_name $pin] [list $pin sram]
    incr srams
  } elseif {[string match ICG* [$master getName]]} {
    incr gates
  }
}

# The timer lists the SRAM clock pins among the registers too
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} {
    dict set sinks [get_full_name $pin] [list $pin flop]
  }
}
set flops [expr {[dict size $sinks] - $srams}]
puts "check_clock_latency: $flops flop and $srams SRAM clock pins on clk_core are the sinks"
puts "check_clock_latency: $gates clock gates are left out as nodes of the tree, their flops are counted"
if {$flops == 0 || $srams == 0} {
  error "check_clock_latency: no flop or no SRAM clocked by clk_core"
}

# ============================================================================
# Arrivals
# ============================================================================
# Latency is the arrival of the rising edge counted from the clk_core port.
# It holds the delay of the port's driving cell from the SDC, as the block
# sees it at the top. Late arrivals (5% derate) are judged, early ones are
# printed beside them.
report_worst_slack -max

proc rise_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set origin [rise_arrival [sta::find_pin clk_core] max]
if {$origin eq ""} {
  error "check_clock_latency: the clk_core port has no arrival"
}

set late {}
set early {}
set missing {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  set max [rise_arrival $pin max]
  set min [rise_arrival $pin min]
  if {$max eq "" || $min eq ""} {
    lappend missing $name
    continue
  }
  lappend late  [list [expr {$max - $origin}] $name $kind]
  lappend early [list [expr {$min - $origin}] $name $kind]
}
if {[llength $missing]} {
  error "check_clock_latency: [llength $missing] sinks have no clock arrival, such as [lindex $missing 0]"
}

# ============================================================================
# Verdict
# ============================================================================
set late [lsort -real -index 0 $late]
lassign [lindex $late 0]   late_min late_first
lassign [lindex $late end] late_max late_last
set late_skew [expr {$late_max - $late_min}]

proc spread_row {label arrivals kind} {
  set times [lmap entry $arrivals {
    if {$kind ne "" && [lindex $entry 2] ne $kind} continue
    lindex $entry 0
  }]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f" $label [llength $times] $low $high [expr {$high - $low}]]
}

puts ""
puts [format "%-22s %6s %8s %8s %8s" "$corner corner, ps" sinks minimum maximum spread]
spread_row "late, all sinks" $late ""
spread_row "late, flops" $late flop
spread_row "late, SRAMs" $late sram
spread_row "early, all sinks" $early ""
puts "earliest sink: $late_first"
puts "latest sink:   $late_last"
puts ""

set failed 0
if {$late_max > $max_latency} {
  puts [format "check_clock_latency: FAIL insertion delay %.1f ps, the limit is %.0f ps" $late_max $max_latency]
  set failed 1
}
if {$late_skew > $max_skew} {
  puts [format "check_clock_latency: FAIL skew %.1f ps, the limit is %.0f ps" $late_skew $max_skew]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "check_clock_latency: PASS insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d sinks" \
  $late_max $max_latency $late_skew $max_skew [dict size $sinks]]
