# ============================================================================
# scan_replace.tcl
# Swap of every functional flop for its scan flop
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no net scan_en"
}

# The reset synchronizers and the first stages of the bit synchronizers keep
# plain flops and stay out of the chains
set ::scan_keep_out {*reset_sync.* *_sync.first_stage*}

proc kept_out {name} {
  foreach pattern $::scan_keep_out {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name on the same nets
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[kept_out $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

puts "scan_replace: $swapped flops swapped for scan flops, $kept synchronizer flops kept"
if {$swapped == 0} {
  error "scan_replace: no flop was swapped"
}

# Every flop left must be a synchronizer flop or a scan flop
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![kept_out [$inst getName]]} {
    error "scan_replace: [$inst getName] ($master) has no scan flop"
  }
}
