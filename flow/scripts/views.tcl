set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]
set spef $views_dir/$design.spef

proc read_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  source $::build_dir/libraries.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [set ${corner}_libraries] {
      read_liberty -corner $corner $library
    }
  }
}

# Reads the extracted parasitics into every corner and then the constraints, as signoff does, so that the port delays
# refer to the mean arrival of the built trees. A constraint that reads with a warning stops the step.
proc read_timing {corners sdc} {
  if {![file exists $::spef]} {
    error "views: $::spef is missing, so the timing views have no parasitics"
  }
  foreach corner $corners {
    read_spef -corner $corner $::spef
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $sdc
  if {[regexp -nocase {warning|error} [utl::teeStringEnd]]} {
    error "views: $sdc does not read cleanly"
  }
}

switch $view {
  netlist {
    # NETLIST
    # The netlist for timing and simulation leaves out the cells that have no signal pin (taps, fillers, decaps). The
    # one with supply pins keeps every cell, for LVS.
    set physical_only {}
    foreach library [$db getLibs] {
      foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          set mterm
        }]
        if {![llength $signals]} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/$design.pg.v
  }

  def {
    # DEF
    write_def $views_dir/$design.def
  }

  spef {
    # PARASITICS
    # The platform's extraction rules hold one process corner, so one SPEF serves the slow and the fast corner.
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted} {
      error "views: $unrouted nets have no routing to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    file delete $design.totCap
  }

  sdc {
    # CONSTRAINTS
    # Each mode's constraints are written as the timer reads them on the final layout: the reference pins of the port
    # delays are resolved, and the file no longer sources signoff's sdc.tcl.
    set mode $::env(VIEW_MODE)
    read_libraries {slow fast}
    read_timing {slow fast} $project_root/constraints/$design.$mode.sdc
    set written $build_dir/views_sdc_$mode.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [read $file]
    close $file
    set file [open $views_dir/$design.$mode.sdc w]
    puts $file "# Written by flow/scripts/views.tcl from the final database and constraints/$design.$mode.sdc."
    puts -nonewline $file $text
    close $file
    file delete $written
  }

  liberty {
    # TIMING MODEL
    # One model for each corner and mode (lomond_dpdo_slow, lomond_dpdo_shift_fast), each with only its corner loaded,
    # because with both loaded the fast model took the slow clock-to-output delays. Each mode needs a model of its own,
    # because the model holds the arcs of one set of case settings only: in functional mode test_mode and scan_clk are
    # held at 0, in scan shift scan_clk clocks every register. The constraints are read without set_driving_cell,
    # because the model would count the driver into every arc.
    set model $::env(VIEW_MODEL)
    if {![regexp {^(?:(shift)_)?(slow|fast)$} $model -> mode corner]} {
      error "views: unknown timing model $model"
    }
    if {$mode eq ""} {
      set mode func
    }
    set source $project_root/constraints/$design.$mode.sdc
    set file [open $source]
    set lines [split [read $file] "\n"]
    close $file
    set kept [lmap line $lines {
      if {[regexp {^\s*set_driving_cell\s} $line]} continue
      set line
    }]
    if {[string match *set_driving_cell* [join $kept "\n"]]} {
      error "views: $source sets a driving cell in a form that cannot be left out"
    }
    set model_sdc $build_dir/views_liberty_$model.sdc
    set file [open $model_sdc w]
    puts -nonewline $file [join $kept "\n"]
    close $file

    read_libraries [list $corner]
    read_timing [list $corner] $model_sdc
    set raw $build_dir/views_liberty_$model.lib
    # The tool leaves out set_timing_derate, so every arc is nominal and carries neither the 5% OCV nor the SRAM derate.
    write_timing_model -library_name ${design}_$model -cell_name $design $raw

    # CLOCK INSERTION
    # The tool gives each clock pin the nominal arrival at its earliest and its latest sink, which on core_clk are SRAM
    # clock pins with scheduled offsets. A timer with ideal clocks takes the earliest off setup arcs and early output
    # arrivals and the latest off hold arcs and late output arrivals, so every port read better than the block in setup
    # and in hold. Both paths are set to the latency of the register that the port delays count from, midway between
    # early and late, as the arcs are nominal.
    set insertion {}
    foreach clock [all_clocks] {
      set reference [lindex [at_mean_arrival $clock] 3]
      if {$reference eq ""} {
        continue
      }
      set vertex [lindex [$reference vertices] 0]
      set latency {}
      foreach edge {rise fall} {
        set sides [lmap side {min max} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [$clock time $edge]]}
        }]
        lappend latency [format %.5f [expr {([lindex $sides 0] + [lindex $sides 1]) / 2}]]
      }
      foreach source [get_property $clock sources] {
        dict set insertion [get_full_name $source] $latency
      }
    }

    set file [open $raw]
    set text [read $file]
    close $file
    set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
    foreach {match name} [regexp -all -inline {pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;} $text] {
      set start [string first $match $text]
      set end [string first "\n    \}" $text $start]
      set body [string range $text $start $end]
      if {![string match *_clock_tree_path* $body]} {
        continue
      }
      if {![dict exists $insertion $name]} {
        error "views: $raw has a clock tree path on $name, which has no reference register"
      }
      lassign [dict get $insertion $name] rise fall
      if {[regsub -all $pattern $body "\\1$rise\\2$fall" body] != 2} {
        error "views: $raw has no min and max clock tree path on $name in the form expected"
      }
      set text [string replace $text $start $end $body]
      puts "views: clock tree path of $name set to $rise ps rise, $fall ps fall"
    }
    set file [open $raw w]
    puts -nonewline $file $text
    close $file

    # AREA AND LEAKAGE
    # The tool writes the standard-cell area without a closing semicolon and no leakage. The area is replaced by that
    # of the L outline, which is what the block takes at the top level. The leakage is the timer's at this corner with
    # the mode's case settings. The SRAM models carry no power, so it leaves the macros out.
    set polygon [[$block getDieAreaPolygon] getPoints]
    set points {}
    for {set i 0} {$i < [$polygon size]} {incr i} {
      lappend points [$polygon get $i]
    }
    set twice 0
    foreach point $points next [concat [lrange $points 1 end] [lindex $points 0]] {
      set twice [expr {$twice + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
    }
    set um [$block getDbUnitsPerMicron]
    set area [format %.3f [expr {abs($twice) / 2 / $um / $um}]]
    set power [sta::design_power [sta::cmd_scene]]
    set leakage [format %.1f [expr {[lindex $power 2] * 1e12}]]

    set file [open $raw]
    set text [read $file]
    close $file
    set cell_area "\n    area : $area;\n    cell_leakage_power : $leakage;\n"
    if {[regsub {\n    area : [0-9.]+ *;?\n} $text $cell_area text] != 1} {
      error "views: $raw has no area line in the form expected"
    }
    set file [open $views_dir/${design}_$model.lib w]
    puts -nonewline $file "/* Written by flow/scripts/views.tcl from the final database. Every arc through an SRAM macro\n"
    puts -nonewline $file "   rests on the typical-only fakeram models and is an estimate. The area is the L outline's, the\n"
    puts -nonewline $file "   leakage is the standard cells' at this corner and leaves out the SRAM macros. */\n"
    puts -nonewline $file $text
    close $file
    file delete $raw
  }

  lef {
    # ABSTRACT
    # The tool covers every occupied layer with the die's bounding box, which blocks the notch. Each obstruction is cut
    # back to the L, and the L itself is given as an OVERLAP polygon.
    set raw $build_dir/views_lef_bloated.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set um [$block getDbUnitsPerMicron]
    set die [$block getDieAreaPolygon]
    set origin_x [[$die getEnclosingRect] xMin]
    set origin_y [[$die getEnclosingRect] yMin]
    set corners {}
    set points [$die getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      set corner [list [expr {[$point getX] - $origin_x}] [expr {[$point getY] - $origin_y}]]
      if {$corner ne [lrange $corners end-1 end] && $corner ne [lrange $corners 0 1]} {
        lappend corners {*}$corner
      }
    }

    proc microns {value} {
      return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::um}]] ""]
    }

    # The L is cut into horizontal bands, each a rectangle between the vertical edges that span it.
    set count [expr {[llength $corners] / 2}]
    set levels [lsort -integer -unique [lmap {x y} $corners {set y}]]
    set bands {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
      set crossings {}
      for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
        lassign [lrange $corners [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
        if {$x0 == $x1 && min($y0, $y1) <= $low && max($y0, $y1) >= $high} {
          lappend crossings $x0
        }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend bands [list $left $low $right $high]
      }
    }

    # The polygon die comes with system obstructions in the notch on every layer up to Pad, so the tool takes M8, M9
    # and Pad as occupied too. Obstructions above the block's own top layer are dropped, which leaves M8 free for the
    # connection to the supply pins.
    set top_level [$block getMaxRoutingLayer]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    set tech [$db getTech]

    set file [open $raw]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set overlap "    LAYER OVERLAP ;\n     POLYGON [join [lmap value $corners {microns $value}]] ;"
    set output {}
    set in_obs 0
    set has_obs 0
    set keep 1
    foreach line $lines {
      set words [regexp -all -inline {[^\s;]+} $line]
      if {[lindex $words 0] eq "OBS"} {
        set in_obs 1
        set has_obs 1
      } elseif {$in_obs && [lindex $words 0] eq "END"} {
        # The OVERLAP polygon goes last, because the kit's technology LEF has no OVERLAP layer and OpenROAD drops the
        # rest of an OBS after a layer it does not know.
        lappend output $overlap
        set in_obs 0
      } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
        set layer [$tech findLayer [lindex $words 1]]
        set keep [expr {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level}]
        if {!$keep} continue
      } elseif {$in_obs && [lindex $words 0] eq "RECT"} {
        if {!$keep} continue
        lassign [lmap value [lrange $words 1 4] {expr {round($value * $um)}}] x0 y0 x1 y1
        foreach band $bands {
          lassign $band bx0 by0 bx1 by1
          set left [expr {max($x0, $bx0)}]
          set bottom [expr {max($y0, $by0)}]
          set right [expr {min($x1, $bx1)}]
          set top [expr {min($y1, $by1)}]
          if {$left < $right && $bottom < $top} {
            lappend output "     RECT  [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
          }
        }
        continue
      } elseif {$in_obs} {
        error "views: unexpected obstruction statement '$line' in $raw"
      } elseif {!$has_obs && $words eq [list END $design]} {
        lappend output "  OBS" $overlap "  END"
      }
      lappend output $line
    }
    set file [open $views_dir/$design.lef w]
    puts $file "# Written by flow/scripts/views.tcl from the final database."
    puts $file [join $output "\n"]
    close $file
    file delete $raw
  }

  default {
    error "views: unknown view $view"
  }
}
