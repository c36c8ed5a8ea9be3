# SHIFT-MODE HOLD REPAIR
# The clock tree stage repairs with the functional constraints only, where test_mode holds every clock mux on its
# functional clock and the scan ports are held by case analysis. In the shift mode scan_clk clocks every register, so
# the paths between the domains become paths of one clock, and the ports count from scan_clk's mean arrival with a
# minimum delay of 0 (the limits' shift budget). signoff-1 found their hold missed by up to 201 ps. This session loads
# the clock tree stage's database with the shift constraints alone and repairs hold there; the functional mode is
# read again by the routing stage, which repairs with it.

set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set shift_sdc $project_root/constraints/lomond_dpdo.shift.sdc

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
source $build_dir/libraries.tcl
define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}

read_db $build_dir/4_cts_func.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $shift_sdc
if {[regexp -nocase {warning|error} [utl::teeStringEnd]]} {
  error "shift_hold: the shift constraints do not read cleanly"
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
estimate_parasitics -placement

proc report_shift {label} {
  foreach corner {slow fast} {
    puts [format "shift_hold: %s, %s: setup %.1f ps, hold %.1f ps (TNS %.1f ps)" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
}

report_shift before
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The margin is the one of the functional repair, for the difference between placement estimates and extracted
# wires.
repair_timing -hold -hold_margin 10
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "shift_hold: $added hold buffers added"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_shift after

utl::teeFileBegin $build_dir/4_cts_shift.rpt
report_shift after
puts "hold buffers added in the shift mode: $added"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
utl::teeFileEnd

write_db $build_dir/4_cts.odb
