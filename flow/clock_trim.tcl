# ============================================================================
# clock_trim.tcl
# Removal of surplus delay buffers from the clock tree
# ============================================================================
# The tree builder balances the clock gates' subtrees against each other with
# chains of delay buffers, and overshoots: branches behind small clock gates
# came out up to 90 ps later than the registers behind the hold gate, which
# carry most of the block. Each chain is shortened by as many buffers as the
# earliest register below it can lose without arriving before the body of the
# tree. Chains are trimmed from the root outwards, one level a round, with
# the latencies measured again between rounds.

# Slow-corner latency of every register clock pin, in ps, by instance name
proc register_latencies {clock} {
  set found {}
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} {
    error "clock_trim: no register latency for $clock"
  }
  dict for {pin corners} [dict get $all $clock] {
    set latest 0.0
    dict for {corner time} $corners {
      set latest [expr {max($latest, $time)}]
    }
    dict set found [sta::get_full_name [$pin instance]] [expr {$latest * 1e12}]
  }
  return $found
}

# Registers and delay buffers below a net, through buffers and clock gates
proc clock_fanout {net} {
  set registers {}
  set buffers   {}
  set queue     [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output "NULL"
      if {[string match "BUF*" $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "NULL"} {
        lappend registers [string map {\\ {}} [$inst getName]]
        continue
      }
      if {[string match "delaybuf*" [$inst getName]]} {
        lappend buffers [$inst getName]
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return [list $registers $buffers]
}

proc delay_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match "delaybuf*" [$inst getName]]}]
}

# Delay buffer chains, ordered from the root outwards. A chain runs on while
# a buffer drives the next one alone. A buffer that also drives a branch of
# the tree ends its chain, and the buffers after it form chains of their own.
proc delay_chains {} {
  set block  [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![delay_buffer $inst]} {
      continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [delay_buffer [$driver getInst]] && [single_load [$driver getInst]] ne "NULL"} {
      continue
    }
    set chain [list $inst]
    while {[set next [single_load [lindex $chain end]]] ne "NULL"} {
      lappend chain $next
    }
    set depth [llength [clock_ancestors [[$inst findITerm A] getNet]]]
    lappend chains [list $depth $chain]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $chains] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# The delay buffer that a delay buffer drives alone, or NULL
proc single_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [delay_buffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return "NULL"
}

proc remove_clock_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc trim_clock_delays {clock} {
  # Delay of one delay buffer at the slow corner, rounded down
  set step 16.0
  set removed 0
  for {set round 1} {$round <= 16} {incr round} {
    set latency [register_latencies $clock]
    set values  [lsort -real [dict values $latency]]
    set floor   [lindex $values [expr {[llength $values] / 20}]]
    puts [format "clock_trim: round %d, %d registers, %.1f to %.1f ps, floor %.1f ps" \
      $round [llength $values] [lindex $values 0] [lindex $values end] $floor]

    set skip {}
    set trimmed 0
    foreach chain [delay_chains] {
      if {[[lindex $chain 0] getName] in $skip} {
        continue
      }
      lassign [clock_fanout [[[lindex $chain end] findITerm Y] getNet]] registers buffers
      set earliest ""
      foreach name $registers {
        if {[dict exists $latency $name]} {
          set time [dict get $latency $name]
          if {$earliest eq "" || $time < $earliest} {
            set earliest $time
          }
        }
      }
      if {$earliest eq ""} {
        continue
      }
      set count [expr {min([llength $chain], int(($earliest - $floor) / $step))}]
      if {$count <= 0} {
        continue
      }
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        remove_clock_buffer $inst
      }
      lappend skip {*}$buffers
      incr trimmed $count
    }
    if {$trimmed == 0} {
      break
    }
    incr removed $trimmed
    estimate_parasitics -placement
  }
  puts "clock_trim: $removed delay buffers removed"
}
