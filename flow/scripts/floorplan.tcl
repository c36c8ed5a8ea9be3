source [file join [file dirname [info script]] load.tcl]
load_stage 1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDefUnits]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::um}]]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# AREA WITH SCAN
# Each DFFHQN is counted at the area of the SDFH that replaces it after the floorplan.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}

# OUTLINE
# The outline is the one that RTL freeze fixed (RTL commit cc774b5, synth-6): cells and macros filled 52% of the core L
# at a bounding box of 220.32 um with a notch of 88.56 x 99.36 um. Every edge lies on a 1.08 um grid, which is four rows
# and twenty sites, and the core is inset two grid steps. Later RTL keeps the outline, and its utilization is printed.
set grid [expr {round(1.08 * $um)}]
set margin [expr {2 * $grid}]
set side [expr {204 * $grid}]
set notch_width [expr {82 * $grid}]
set notch_height [expr {92 * $grid}]
set core_side [expr {$side - 2 * $margin}]
set core_area [expr {double($core_side) * $core_side - double($notch_width) * $notch_height}]
set inner_x [expr {$side - $notch_width}]
set inner_y [expr {$side - $notch_height}]

# Die and core corners, counter-clockwise from the origin.
set die_points [list 0 0 $side 0 $side $inner_y $inner_x $inner_y $inner_x $side 0 $side]
set core_low $margin
set core_high [expr {$side - $margin}]
set core_inner_x [expr {$inner_x - $margin}]
set core_inner_y [expr {$inner_y - $margin}]
set core_points [list $core_low $core_low $core_high $core_low $core_high $core_inner_y \
  $core_inner_x $core_inner_y $core_inner_x $core_high $core_low $core_high]

initialize_floorplan -site asap7sc7p5t \
  -die_area [lmap value $die_points {microns $value}] \
  -core_area [lmap value $core_points {microns $value}]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: box %s um, notch %s x %s um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [microns $side] [microns $notch_width] [microns $notch_height] [expr {$cell_area / $um / $um}] \
  [expr {$macro_area / $um / $um}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Macros are found by master and instance name; the index in a generate name orders them.
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
      unset -nocomplain index
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc expect_count {instances count what} {
  if {[llength $instances] != $count} {
    error "floorplan: found [llength $instances] $what, expected $count"
  }
}

# Only R0 and MY keep the M4 supply pins horizontal under the M5 straps. R0 faces the pins west, MY east. A y on the
# 2.16 um grid puts the macro on the row grid and its pins, 0.144 um apart, on M4 tracks, so y is rounded up to it.
set macro_grid [expr {2 * $grid}]
set site_width [expr {round(0.054 * $um)}]

proc place_macro_at {inst x y orient} {
  set x [expr {round(double($x) / $::site_width) * $::site_width}]
  set y [expr {int(ceil(double($y) / $::macro_grid)) * $::macro_grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set capture [find_macros fakeregfile_128x64 *u_obs_capture*gen_phase*u_macro]
set lanes [find_macros fakeregfile_128x64 *gen_lane*u_acc_ram*u_macro]
set history [find_macros fakeregfile_128x64 *u_bl_filter*u_history*u_macro]
set reference_low [find_macros fakeram_256x64 *u_ref_capture*u_ram_lo*u_macro]
set reference_high [find_macros fakeram_256x64 *u_ref_capture*u_ram_hi*u_macro]
set coefficients [find_macros fakeram7_64x28 *u_residual*u_coef_ram*u_macro]
expect_count $capture 4 "capture macros"
expect_count $history 1 "filter history macros"
expect_count $reference_low 1 "low reference macros"
expect_count $reference_high 1 "high reference macros"
expect_count $coefficients 1 "coefficient macros"
if {[llength $lanes] < 4 || [llength $lanes] > 6} {
  error "floorplan: found [llength $lanes] lane macros, expected 4 to 6"
}

set regfile [$db findMaster fakeregfile_128x64]
set regfile_width [$regfile getWidth]
set regfile_height [$regfile getHeight]
set ram [$db findMaster fakeram_256x64]
set ram_width [$ram getWidth]
set ram_height [$ram getHeight]
set coefficient_master [$db findMaster fakeram7_64x28]

# Capture column on the west edge, abutting, centred on the edge and facing the fb_clk writer.
set column_height [expr {4 * $regfile_height}]
set column_bottom [snap_down [expr {($side - $column_height) / 2}] $macro_grid]
set y $column_bottom
foreach inst $capture {
  place_macro_at $inst $core_low $y MY
  set y [[$inst getBBox] yMax]
}
set column_top $y

# Lanes: the first half along the north edge of the west arm facing east, the rest along the south edge of the south
# arm's east part facing west. Each lane's logic fills its slot in front of the pins.
set north_count [expr {([llength $lanes] + 1) / 2}]
set writer_width [expr {round(20.0 * $um)}]
set north_start [expr {$core_low + $regfile_width + $writer_width}]
set north_pitch [expr {($core_inner_x - $north_start) / $north_count}]
set north_y [snap_down [expr {$core_high - $regfile_height}] $macro_grid]
set south_start $core_inner_x
set south_pitch [expr {($core_high - $south_start) / ([llength $lanes] - $north_count)}]
set index 0
foreach inst $lanes {
  if {$index < $north_count} {
    place_macro_at $inst [expr {$north_start + $index * $north_pitch}] $north_y MY
  } else {
    set slot [expr {$index - $north_count + 1}]
    place_macro_at $inst [snap_down [expr {$south_start + $slot * $south_pitch - $regfile_width}] $site_width] \
      $macro_grid R0
  }
  incr index
}

# Reference macros under the notch, next to the inner corner and facing it.
set corner_channel [expr {round(10.8 * $um)}]
set reference_channel [expr {round(8.64 * $um)}]
set reference_y [snap_down [expr {$core_inner_y - $ram_height}] $macro_grid]
set reference_x [expr {$core_inner_x + $corner_channel}]
place_macro_at [lindex $reference_low 0] $reference_x $reference_y R0
place_macro_at [lindex $reference_high 0] [expr {$reference_x + $ram_width + $reference_channel}] $reference_y R0

# Filter history in the middle of the L, south-west of the inner corner, facing the basis and filter. The coefficients
# sit below it facing west, where the residual unit and the regressor bank are placed.
set middle_x [expr {$core_inner_x - round(36.0 * $um)}]
set middle_y [expr {$core_inner_y - $regfile_height - round(10.8 * $um)}]
place_macro_at [lindex $history 0] $middle_x $middle_y MY
place_macro_at [lindex $coefficients 0] [expr {$middle_x + $regfile_width - [$coefficient_master getWidth]}] \
  [expr {$middle_y - [$coefficient_master getHeight] - round(8.64 * $um)}] R0

# MACRO CHECKS
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] was not placed"
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < $core_low || $y0 < $core_low || $x1 > $core_high || $y1 > $core_high ||
      ($x1 > $core_inner_x && $y1 > $core_inner_y)} {
    error "floorplan: macro [$inst getName] leaves the core"
  }
  foreach other $placed {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      error "floorplan: macros [$inst getName] and $name overlap"
    }
  }
  lappend placed [list [$inst getName] $x0 $y0 $x1 $y1]

  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
    incr pins
  }
  set facing [expr {$pin_x / $pins < ($x0 + $x1) / 2 ? "west" : "east"}]
  puts [format "Macro %-45s %-20s %-3s at %9s %9s, pins facing %s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns $x0] [microns $y0] $facing]
}

# PINS
# Pins sit on the die edge on tracks: M6 on the west edge so that the feedback crosses the capture column, M4 on the
# notch's vertical edge, M5 on the horizontal edges. Each pin lies inside the L.
set pin_length [expr {round(0.096 * $um)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [$::block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -command {apply {{a b} {
      regexp {\[(\d+)\]} $a -> ia
      regexp {\[(\d+)\]} $b -> ib
      if {![info exists ia] || ![info exists ib]} { return [string compare $a $b] }
      return [expr {$ia - $ib}]
    }}} $matched]
  }
  return $names
}

# Spreads the ports evenly from 'from' to 'to' along one edge. A vertical edge at x takes a horizontal layer, and
# inward tells on which side of the edge the die lies.
proc place_edge_pins {names edge position from to layer_name inward} {
  set layer [$::db getTech]
  set layer [$layer findLayer $layer_name]
  set tracks [$::block findTrackGrid $layer]
  set width [$layer getWidth]
  set half [expr {$::pin_length / 2}]
  if {$edge eq "vertical"} {
    lassign [$tracks getGridPatternY 0] origin count step
  } else {
    lassign [$tracks getGridPatternX 0] origin count step
  }
  set count [llength $names]
  set pitch [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    set across [expr {$position + $inward * $half}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer_name -location [list [microns $across] [microns $along]] \
        -pin_size [list [microns $::pin_length] [microns $width]]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list [microns $along] [microns $across]] \
        -pin_size [list [microns $width] [microns $::pin_length]]
    }
    incr index
  }
}

# The grid's M6 straps repeat every 5.4 um from 0.513 um above the core edge and take 0.672 um. Three feedback pins a
# period, 1.8 um apart, sit in the free 4.7 um between them, so that each leaves along a clear track.
set feedback [port_names {{obs_data\[*\]}}]
set feedback [concat [lrange $feedback 0 27] [port_names {fb_clk fb_rst_n obs_valid}] [lrange $feedback 28 end]]
set strap_period [expr {round(5.4 * $um)}]
set strap_phase [expr {$core_low + round((0.513 + 0.672 + 0.564) * $um)}]
set feedback_pitch [expr {$strap_period / 3}]
set feedback_low [expr {($column_bottom + $column_top - [llength $feedback] * $feedback_pitch) / 2}]
set feedback_low [expr {$strap_phase + (($feedback_low - $strap_phase) / $strap_period) * $strap_period}]
place_edge_pins $feedback vertical 0 [expr {$feedback_low - $feedback_pitch / 2}] \
  [expr {$feedback_low + ([llength $feedback] - 0.5) * $feedback_pitch}] M6 1

set reference [port_names {ref_valid {ref_data\[*\]}}]
place_edge_pins $reference vertical $inner_x [expr {$inner_y + $grid}] [expr {$inner_y + round(30.0 * $um)}] M4 -1
set trigger [port_names {core_clk core_rst_n cap_trigger {cap_phase\[*\]}}]
place_edge_pins $trigger horizontal $inner_y [expr {$inner_x + $grid}] [expr {$inner_x + $corner_channel}] M5 -1

set scan [port_names {scan_clk test_mode scan_en {scan_in\[*\]} {scan_out\[*\]}}]
place_edge_pins $scan horizontal 0 [expr {round(0.10 * $side)}] [expr {round(0.25 * $side)}] M5 1
set apb [port_names {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite {apb_paddr\[*\]} {apb_pwdata\[*\]} {apb_pstrb\[*\]}
  {apb_pprot\[*\]} apb_pready {apb_prdata\[*\]} apb_pslverr irq}]
place_edge_pins $apb horizontal 0 [expr {round(0.25 * $side)}] [expr {round(0.60 * $side)}] M5 1

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no side"
  }
}

# TAPS
# Rows within 2.16 um of a macro are cut, which also removes the slivers between a macro and the core edge.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16

write_stage 2_floorplan.odb
