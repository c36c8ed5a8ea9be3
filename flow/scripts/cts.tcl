source [file join [file dirname [info script]] load.tcl]
load_stage 3_place.odb

set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
# The platform estimates clock wires at 51 ohm/um, although the tree is routed on M4 to M7. M5 is the layer it mostly
# takes, at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts every macro clock pin on one macro tree, which clocks the SRAMs well ahead of their registers
# and turns the difference into hold buffers at every macro input. The pins leave their nets for the build and join a
# leaf of their own clock's register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "SRAM clock pins held out of the tree: [expr {[llength $macro_clock_pins] / 2}]"

# CLOCK TREE
# The trees start below the test clock muxes, so scan_clk shares them in shift mode. Non-default rules are left off
# because repair_timing after the tree has stopped with ODB-0445 on nets that carry them.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_buffer BUFx8_ASAP7_75t_L -repair_clock_nets \
  -apply_ndr none

# SRAMS ONTO THE REGISTER TREE
# Each pin takes the ungated leaf net of its own clock whose driver is nearest. The leaves are found by walking the
# tree buffers down from the root net.
set leaves {}
foreach root [lsort -unique [dict values $macro_clock_pins]] {
  set nets [list [$block findNet $root]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set has_registers 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} continue
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$load getInst] getFirstOutput] getNet]
      } elseif {[string match SDF* [$master getName]]} {
        set has_registers 1
      }
    }
    if {$has_registers} {
      lassign [[$net getFirstOutput] getAvgXY] -> x y
      dict lappend leaves $root [list $net $x $y]
    }
  }
}
foreach {iterm root} $macro_clock_pins {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best_distance inf
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best_net getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# PROPAGATED CLOCKS
# The port delays count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $func_sdc
if {[regexp -nocase {warning|error} [utl::teeStringEnd]]} {
  error "cts: the constraints do not read cleanly after the tree"
}
estimate_parasitics -placement
report_clock_latency -digits 1

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# As in placement, scan_en stays free during repair so that its net and the shift paths are buffered and repaired.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 0

# HOLD REPAIR
# Both corners are loaded, so the hold check covers SS and FF together. The margin keeps 10 ps for the difference
# between placement estimates and extracted wires.
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 10
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::teeFileBegin $build_dir/4_cts.rpt
report_design_area
report_clock_latency -digits 1

# Insertion and skew are read at the register clock pins, midway between early and late arrival. Clock gates and
# SRAMs are not counted as sinks.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts "clock     corner  registers  insertion min  mean   max (ps)  skew (ps)"
foreach clock {core_clk fb_clk apb_clk} {
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e12}]
    }
  }
  foreach corner {slow fast} {
    set values [dict get $times $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-7s %9d  %13.1f  %5.1f  %5.1f      %9.1f" $clock $corner [llength $values] $low $mean $high \
      [expr {$high - $low}]]
  }
}

puts "\ncheck   corner  WNS (ps)  TNS (ps)"
foreach corner {slow fast} {
  foreach check {max min} {
    puts [format "%-7s %-7s %8.1f  %8.1f" [dict get {max setup min hold} $check] $corner \
      [sta::worst_slack -$check -corner $corner] [sta::total_negative_slack -$check -corner $corner]]
  }
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set hold_area 0
foreach inst $hold_buffers {
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight]}]
}
set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "\nhold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" [llength $hold_buffers] \
  [expr {$hold_area / $units}] [expr {$cell_area / $units}] [expr {100.0 * $hold_area / $cell_area}]]

report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
utl::teeFileEnd

write_stage 4_cts.odb
