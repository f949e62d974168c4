# ============================================================================
# floorplan.tcl
# Macro placement, keep-outs and pins of ersu_rx
# ============================================================================
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Down to a grid of the given step from an origin
proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# One macro instance by master and name pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ============================================================================
# Core geometry
# ============================================================================
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]

# Macro pins sit on M4 tracks when a macro's y is a multiple of the M4 pitch
set site_width 0.054
set m4_pitch   0.048
set halo       2.0

# ============================================================================
# Macros
# ============================================================================
set chan_ram    [find_macro fakeram_256x128 chan_ram*]
set dcm_ram     [find_macro fakeram7_128x64 dcm_ram*]
set tb_rams     [lmap name {tb_ram0* tb_ram1* tb_ram2*} { find_macro fakeram7_128x64 $name }]
set soft_e0     [find_macro fakeram7_64x28 soft_ram_e0*]
set soft_o0     [find_macro fakeram7_64x28 soft_ram_o0*]
set soft_e1     [find_macro fakeram7_64x28 soft_ram_e1*]
set soft_o1     [find_macro fakeram7_64x28 soft_ram_o1*]

set large_height 84.000
set dcm_width    16.720
set dcm_height   21.600
set soft_width   14.630
set soft_height  6.000

# Channel memory, west edge, centred, mirrored so that its pins face east
set chan_y [snap_down [expr {$core_middle - $large_height / 2.0}] $m4_pitch 0]
place $chan_ram $core_x0 $chan_y MY

# Traceback stack, east edge, pins west. The channels between the banks lie
# inside the halos and carry only routing.
set tb_pitch [expr {ceil(($dcm_height + 2 * $halo) / $m4_pitch) * $m4_pitch}]
set tb_x     [snap_down [expr {$core_x1 - $dcm_width}] 0.001 0]
set tb_y     [snap_down [expr {$core_middle - $tb_pitch - $dcm_height / 2.0}] $m4_pitch 0]
foreach tb_ram $tb_rams {
  place $tb_ram $tb_x $tb_y R0
  set tb_y [expr {$tb_y + $tb_pitch}]
}

# Soft-bit banks, north edge, a 2 x 2 group at 60% of the width. The even
# banks are mirrored so that all pins face the channel between the columns,
# which opens south towards the deinterleaver. The channel leaves about
# 13 um of rows between the halos.
set soft_channel 18.0
set soft_middle  [expr {$core_x0 + 0.60 * $core_width}]
set soft_left    [expr {$soft_middle - $soft_channel / 2.0 - $soft_width}]
set soft_right   [expr {$soft_middle + $soft_channel / 2.0}]

# A bank draws its current at the middle of each M4 supply stripe, and a
# single via cut on V5 limits every strap stack. Each column is therefore
# centred on a VDD strap, which puts a VSS strap 4 um to either side of the
# middle (power grid).
set strap_pitch  $::env(ERSU_STRAP_PITCH)
set strap_offset $::env(ERSU_STRAP_OFFSET)
set vdd_origin   [expr {$core_x0 + $strap_offset + $strap_pitch / 2.0}]

proc on_vdd_strap {left width origin pitch site origin_x} {
  set middle [expr {$left + $width / 2.0}]
  set middle [expr {$origin + round(($middle - $origin) / $pitch) * $pitch}]
  return [snap_down [expr {$middle - $width / 2.0 + $site / 2.0}] $site $origin_x]
}
set soft_left  [on_vdd_strap $soft_left  $soft_width $vdd_origin $strap_pitch $site_width $core_x0]
set soft_right [on_vdd_strap $soft_right $soft_width $vdd_origin $strap_pitch $site_width $core_x0]
set soft_top     [snap_down [expr {$core_y1 - $soft_height}] $m4_pitch 0]

# The lowest pin of an upper bank lies 0.048 um above its edge. With the banks
# abutted, its wire broke the M4 spacing to the lower bank's blockage in r06,
# so six M4 tracks are left between them.
set soft_gap     0.288
set soft_bottom  [expr {$soft_top - $soft_height - $soft_gap}]
place $soft_e0 $soft_left  $soft_top    MY
place $soft_o0 $soft_right $soft_top    R0
place $soft_e1 $soft_left  $soft_bottom MY
place $soft_o1 $soft_right $soft_bottom R0

# DCM memory, north edge, pins west, immediately west of the soft-bit group
# with the two halos touching, so that no short rows remain between them
set dcm_x [snap_down [expr {$soft_left - 2 * $halo - $dcm_width}] $site_width $core_x0]
set dcm_y [snap_down [expr {$core_y1 - $dcm_height}] $m4_pitch 0]
place $dcm_ram $dcm_x $dcm_y R0

# Every macro must lie inside the core
foreach inst [concat $chan_ram $dcm_ram $tb_rams $soft_e0 $soft_o0 $soft_e1 $soft_o1] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    error "floorplan: [$inst getName] at ($x0 $y0) ($x1 $y1) leaves the core"
  }
}

# ============================================================================
# Keep-outs
# ============================================================================
# Every macro keeps a 2 um halo free of cells, which the tapcell step makes
# by cutting the rows there (MACRO_ROWS_HALO_X and _Y). A placement blockage
# over the halo would overlap the end caps at the cut rows by part of a site.

# Beyond the halo, a strip in front of each pin edge is kept free of logic by
# a soft blockage, which global placement obeys and timing repair does not.
# The hold buffers of the SRAM inputs then find room next to the pins. A
# blockage at 50% density does the same, but the detailed placement check
# then counts the end caps and taps inside it as off their rows (DPL-0004).
set strip_depth $::env(ERSU_PIN_STRIP)

proc pin_strip {inst side halo depth} {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$side eq "east"} {
    set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1]
  } else {
    set region [list [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1]
  }
  create_blockage -region $region -soft
}

pin_strip $chan_ram east $halo $strip_depth
pin_strip $dcm_ram  west $halo $strip_depth
foreach tb_ram $tb_rams {
  pin_strip $tb_ram west $halo $strip_depth
}

# The rows between the soft-bit columns are kept for buffers in the same way
lassign [box_of $soft_e1] - soft_y0 soft_channel_x0 -
lassign [box_of $soft_o0] soft_channel_x1 - - soft_y1
create_blockage -region [list $soft_channel_x0 $soft_y0 $soft_channel_x1 $soft_y1] -soft

# ============================================================================
# Pins
# ============================================================================
# West and east pins sit on M6 in front of chan_ram and the traceback stack,
# where the macros obstruct M1 to M4. The ring, test control and the clk_ring
# chain use M5 on the south edge, the clk_core chains M7.
set die [$block getDieArea]
set ::die_x1 [um [$die xMax]]
set ::pin_length 0.2

# Nearest routing track of a layer to a coordinate
proc nearest_track {layer_name coordinate} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [um $best]
}

# Pins spread evenly over a span of one edge, in the order given
proc spread_pins {names edge layer from to} {
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set index 0
  foreach name $names {
    set along [nearest_track $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      west  { set location [list 0 $along];           set size [list $::pin_length $width] }
      east  { set location [list $::die_x1 $along];   set size [list $::pin_length $width] }
      south { set location [list $along 0];           set size [list $width $::pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# West: FFT stream with the core clock and reset in the middle of the bus
lassign [box_of $chan_ram] - chan_y0 - chan_y1
set fft_pins [concat [port_names fft_data*] [port_names fft_index*] \
  [port_names {fft_valid fft_first fft_last fft_ready}] [port_names fft_fmt_*]]
set middle [expr {[llength $fft_pins] / 2}]
set west_pins [concat [lrange $fft_pins 0 [expr {$middle - 1}]] clk_core rst_core_n [lrange $fft_pins $middle end]]
spread_pins $west_pins west M6 [expr {$chan_y0 + 1.0}] [expr {$chan_y1 - 1.0}]

# East: MAC stream in front of the middle traceback bank
lassign [box_of [lindex $tb_rams 1]] - mac_y0 - mac_y1
set mac_pins [concat [port_names mac_tdata*] [port_names {mac_tvalid mac_tlast mac_tready}]]
spread_pins $mac_pins east M6 [expr {$mac_y0 + 2.0}] [expr {$mac_y1 - 2.0}]

# South: ring and test control in the middle of the edge. The ring pins and
# the scan pins interleave there, so their spans shrink with the core width
# of a smaller level (ERSU_SOUTH_PIN_SCALE), which keeps the pin order.
set south_scale $::env(ERSU_SOUTH_PIN_SCALE)
set ring_half [expr {12.0 * $south_scale}]
set ring_pins [concat clk_ring rst_ring_n [port_names ring_in*] [port_names ring_out*] scan_en test_mode]
set ring_middle [expr {$core_x0 + 0.5 * $core_width}]
spread_pins $ring_pins south M5 [expr {$ring_middle - $ring_half}] [expr {$ring_middle + $ring_half}]

# South: each scan chain's ends at the foot of its own strip of the core.
# Chain 0, the clk_ring chain, ends beside the ring pins.
set chains $::env(ERSU_SCAN_CHAINS)
set strip [expr {$core_width / ($chains - 1)}]
spread_pins {scan_in[0] scan_out[0]} south M5 [expr {$ring_middle + $ring_half}] \
  [expr {$ring_middle + $ring_half + 2.0 * $south_scale}]
for {set chain 1} {$chain < $chains} {incr chain} {
  set strip_x0 [expr {$core_x0 + ($chain - 1) * $strip}]
  set strip_x1 [expr {$strip_x0 + $strip}]
  set strip_middle [expr {($strip_x0 + $strip_x1) / 2.0}]
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M7 \
    [expr {$strip_middle - $south_scale}] [expr {$strip_middle + $south_scale}]
}
