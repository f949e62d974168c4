# ============================================================================
# metal_eco_route.tcl
# Route of the changed nets with every other wire held
# ============================================================================
# METAL_ECO_STEP selects the session: route, in a scratch database, or
# database, which reads the spliced DEF back as the ECO's routed database.
# The route session starts from the edited DEF. From the .odb the router
# stops on the held nets' stored guides (DRT-0155), and with those cleared
# it crashes while writing its pin access back (dbITerm::setAccessPoint).
set step    $::env(METAL_ECO_STEP)
set results $::env(METAL_ECO_RESULTS)
set reports $::env(METAL_ECO_REPORTS)
set bottom  $::env(METAL_ECO_BOTTOM_LAYER)
set top     $::env(METAL_ECO_TOP_LAYER)

foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
set tech [[ord::get_db] getTech]

set list    [open $results/eco_nets.txt]
set changed [split [string trim [read $list]] "\n"]
close $list
set is_changed [dict create]
foreach name $changed {
  dict set is_changed $name 1
}

source [file join [file dirname [info script]] metal_eco_nets.tcl]

proc port_box {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$step eq "route"} {
  read_def $results/5_0_eco_edit.def
  set block [ord::get_db_block]

  # ==========================================================================
  # Held nets
  # ==========================================================================
  # Every other net becomes special, with each shape of its wire as a special
  # box, so that both routers see it as a fixed obstacle of its own net. Wire
  # type FIXED and dont_touch do not keep the detailed router off a net.
  # The boxes take the shape type STRIPE: the detailed router extends a
  # special box of type NONE by half its width at both ends, so with NONE it
  # saw every held line end 9 nm longer than drawn, took corners less than
  # 20 nm apart for parallel runs, and left 41 corner-spacing violations on
  # M2 and M3 that sign-off found (run r23). With any other type it reads the
  # box as drawn.
  set start_time [clock seconds]
  set held   0
  set shapes 0
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $is_changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set paths   [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set point [odb::dbWirePathShape_point_get $shape]
          set via   [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }

  # The path iterator leaves out the patches (DEF RECT), so they come from
  # the DEF
  set patches [open $results/5_1_eco_patches.txt]
  while {[gets $patches line] >= 0} {
    if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x1 y1 x2 y2]} {
      error "metal_eco: unreadable patch: $line"
    }
    set special [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    incr shapes
  }
  close $patches
  puts "metal_eco: $held nets held as special, $shapes shapes, [expr {[clock seconds] - $start_time}] s"

  # ==========================================================================
  # Global route
  # ==========================================================================
  set routed 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [net_pins $net]] > 1} {
      incr routed
    }
  }
  puts "metal_eco: [llength $changed] nets changed, $routed to route on $bottom to $top"

  set_routing_layers -signal $bottom-$top
  global_route -congestion_report_file $reports/5_1_eco_congestion.rpt -verbose

  # ==========================================================================
  # Detailed route
  # ==========================================================================
  # The router's passes settled within six on the trial r21; a route that
  # has not converged by the sixteenth stops here, with its violations
  # written pass by pass.
  set start_time [clock seconds]
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 16 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "metal_eco: detailed route $violations violations, [expr {[clock seconds] - $start_time}] s"
  if {$violations > 0} {
    error "metal_eco: $violations routing violations remain"
  }

  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
      error "metal_eco: $name has no wire after the route"
    }
  }

  # A metal-only ECO cannot add a diode, so an antenna violation stops it.
  # Only the changed nets are regular here, so only they are checked.
  set antennas [check_antennas -report_file $reports/5_2_eco_antennas.log]
  puts "metal_eco: $antennas nets with antenna violations"
  if {$antennas > 0} {
    error "metal_eco: $antennas changed nets break the antenna rules"
  }
  write_def $results/5_2_eco_scratch.def
  puts "metal_eco: $routed nets routed again"
}

if {$step eq "database"} {
  read_def $results/5_3_eco_routed.def
  set block [ord::get_db_block]

  # ==========================================================================
  # Comparison with the edited database
  # ==========================================================================
  # The DEF holds neither dont_touch, nor LOCKED (it reads back as FIRM),
  # nor the supply connection rules, so these are taken over from the
  # edited database, which is compared object by object on the way
  set edited [odb::dbDatabase_create]
  odb::read_db $edited $results/5_0_eco_edit.odb
  set edited_block [[$edited getChip] getBlock]

  set faults {}
  if {[llength [$block getInsts]] != [llength [$edited_block getInsts]]} {
    lappend faults "instance count [llength [$block getInsts]] against [llength [$edited_block getInsts]]"
  }
  foreach inst [$edited_block getInsts] {
    set copy [$block findInst [$inst getName]]
    if {$copy eq "NULL"} {
      lappend faults "instance [$inst getName] missing"
      continue
    }
    foreach query {getLocation getOrient} {
      if {[$copy $query] ne [$inst $query]} {
        lappend faults "instance [$inst getName] $query [$copy $query] against [$inst $query]"
      }
    }
    if {[[$copy getMaster] getName] ne [[$inst getMaster] getName]} {
      lappend faults "instance [$inst getName] master"
    }
    $copy setDoNotTouch [$inst isDoNotTouch]
    $copy setPlacementStatus [$inst getPlacementStatus]
  }

  if {[llength [$block getNets]] != [llength [$edited_block getNets]]} {
    lappend faults "net count [llength [$block getNets]] against [llength [$edited_block getNets]]"
  }
  set wires 0
  foreach net [$edited_block getNets] {
    set copy [$block findNet [$net getName]]
    if {$copy eq "NULL"} {
      lappend faults "net [$net getName] missing"
      continue
    }
    if {[net_pins $copy] ne [net_pins $net]} {
      lappend faults "net [$net getName] connections"
    }
    foreach query {getSigType isSpecial getNonDefaultRule} {
      set value [$copy $query]
      set other [$net $query]
      if {$query eq "getNonDefaultRule"} {
        set value [expr {$value eq "NULL" ? "" : [$value getName]}]
        set other [expr {$other eq "NULL" ? "" : [$other getName]}]
      }
      if {$value ne $other} {
        lappend faults "net [$net getName] $query $value against $other"
      }
    }
    set has_wire [expr {[$copy getWire] ne "NULL"}]
    if {!$has_wire && [$net getWire] ne "NULL"} {
      lappend faults "net [$net getName] lost its wire"
    }
    if {$has_wire && [$net getWire] eq "NULL" && ![dict exists $is_changed [$net getName]]} {
      lappend faults "net [$net getName] gained a wire"
    }
    incr wires $has_wire
    $copy setDoNotTouch [$net isDoNotTouch]
  }

  foreach bterm [$edited_block getBTerms] {
    set copy [$block findBTerm [$bterm getName]]
    if {$copy eq "NULL" || [port_box $copy] ne [port_box $bterm]} {
      lappend faults "port [$bterm getName]"
    }
  }

  foreach rule [$edited_block getGlobalConnects] {
    set region [$rule getRegion]
    if {$region ne "NULL"} {
      set region [$block findRegion [$region getName]]
    }
    odb::dbGlobalConnect_create [$block findNet [[$rule getNet] getName]] $region \
      [$rule getInstPattern] [$rule getPinPattern]
  }

  foreach fault $faults {
    puts "metal_eco: $fault"
  }
  if {[llength $faults] > 0} {
    error "metal_eco: the routed DEF differs from the edited database in [llength $faults] places"
  }
  puts "metal_eco: [llength [$block getInsts]] instances and [llength [$block getNets]] nets as edited, $wires wires"

  write_db $results/5_route.odb
  write_def $results/5_route.def
  puts "metal_eco: routed database written to $results/5_route.odb"
}
