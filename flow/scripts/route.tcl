source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 4_cts.odb

set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
# The stock 25% reserve left 698 overflows in the regressor bank after three rounds, at 32% usage overall, and took 17
# rounds to clear.
set_global_routing_layer_adjustment M2-M7 0.15
unset_case_analysis [get_ports scan_en]

# GLOBAL ROUTE
# Detailed routing computes pin access itself; run here as well, it took 20 minutes.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# ELECTRICAL REPAIR
# Global routes read one slew miss (-59 ps) in the regressor bank after repair, where the extracted wires of the
# detailed route read 2,701 at SS and 25 capacitance misses (signoff-1): the bank's detours are longer than its global
# routes. Repair keeps 20% of each limit in hand.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt

# TIMING REPAIR
# Setup repair takes every violating endpoint, not only the worst: on the worst alone it stopped at -27.1 ps in the
# basis, filter and residual multipliers (route-10), and on all 28 it reached -4.7 ps in 8 minutes.
# Hold is repaired over SS and FF together, with 10 ps kept for the step from global route to extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 200
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
puts "hold buffers added at global route: [expr {[llength [$block getInsts]] - $before_hold}]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
utl::teeFileBegin $build_dir/5_1_grt.rpt
report_design_area
puts "\ncheck   corner  WNS (ps)  TNS (ps)"
foreach corner {slow fast} {
  foreach check {max min} {
    puts [format "%-7s %-7s %8.1f  %8.1f" [dict get {max setup min hold} $check] $corner \
      [sta::worst_slack -$check -corner $corner] [sta::total_negative_slack -$check -corner $corner]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
utl::teeFileEnd

write_stage 5_1_grt.odb
