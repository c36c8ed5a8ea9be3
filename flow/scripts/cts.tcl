source [file join [file dirname [info script]] load.tcl]
load_stage 3_place.odb

set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
# The platform estimates clock wires at 51 ohm/um, although the tree is routed on M4 to M7. M5 is the layer it mostly
# takes, at 19 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK GATE COPIES
# The copies share each gate's enable, whose net then spans the unit and breaks the slew limit until it is buffered.
source [file join [file dirname [info script]] clone_gates.tcl]
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM CLOCK PINS
# The tree builder puts every macro clock pin on one macro tree, which clocks the SRAMs well ahead of their registers
# and turns the difference into hold buffers at every macro input. The pins leave their nets for the build, and each
# remembers the clock gate of its own clock that lies nearest, whose free input is a branch of the register tree.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set best_distance inf
    foreach gate [dict get $gates [[$iterm getNet] getName]] {
      lassign [$gate getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_gate $gate
      }
    }
    lappend macro_clock_pins [list $iterm $best_gate]
    $iterm disconnect
  }
}
puts "SRAM clock pins held out of the tree: [llength $macro_clock_pins]"

# CLOCK TREE
# The trees start below the test clock muxes, so scan_clk shares them in shift mode. SLVT buffers keep the insertion
# of the deepest gated branches inside 350 ps at SS. Non-default rules are left off because repair_timing after the
# tree has stopped with ODB-0445 on nets that carry them.
set tree_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_buffer BUFx8_ASAP7_75t_SL -repair_clock_nets \
  -apply_ndr none

# BRANCH TRIM
# With five copies of the bank select, the builder's delay buffers put the bank's entry gates 70 ps after the mean and
# the skew at 107 ps (bank-2); moving late branches past them took it to 71 ps (cts-9).
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_trim.tcl]
trim_clock_tree $block core_clk 60 25e-12

# SRAMS ONTO THE REGISTER TREE
# Each SRAM clock pin gets a buffer beside its clock gate, driven from the gate's own clock net, and is built to the
# offset that the list gives it from its clock's mean register latency at SS, or to the mean when it is not listed.
source [file join [file dirname [info script]] offset_trim.tcl]
build_sram_clocks $block $macro_clock_pins $tree_buffer $project_root/constraints/lomond_dpdo.offsets.csv

# SCAN CLOCK
source [file join [file dirname [info script]] scan_balance.tcl]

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

write_stage 4_cts_func.odb
