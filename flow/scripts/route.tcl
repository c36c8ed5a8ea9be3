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

# WIRE CAPACITANCE OF THE REPAIRS
# On signoff-5's route the regressor bank's nets of more than 10 fF at global route (2,721 nets) read a median 1.35
# times their estimated capacitance once extracted (1.20 to 1.44 from the tenth to the ninetieth percentile) and 1.07
# times their resistance; such nets elsewhere read 0.97 to 1.01 times their capacitance (rc-1). The bank's wires lie
# at its pin density and are little longer than their global routes, so the excess is coupling. The electrical and
# setup repairs run with each routing layer's capacitance at 1.35 times the kit's figure; hold repair and the reports
# use the kit's figures.
proc set_layer_caps {factor} {
  set stream [open $::platform_dir/setRC.tcl]
  set layers 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
      incr layers
    }
  }
  close $stream
  if {$layers != 6} {
    error "route: setRC.tcl gives $layers of the six routing layers M2 to M7"
  }
}
set repair_cap_factor 1.35

# ELECTRICAL REPAIR
# Global routes read one slew miss (-59 ps) in the regressor bank after repair, where the extracted wires of the
# detailed route read 2,701 at SS and 25 capacitance misses (signoff-1). With the bank's capacitance scaled, repair
# keeps 15% of each limit for the spread of that ratio above its median (1.44 against 1.35) and the bank's 7% of
# extra resistance.
# The scan enable tree's leaf nets carry up to 100 loads. One of 42 loads over 30 by 40 um in the bank read 254 ps at
# global route with the scaled capacitance and 327 ps extracted (release-2), because its detours and vias add
# resistance that the estimate does not see, so repair splits every net of more than 32 loads. The limit is set for
# this stage only and is not part of the constraints.
set_max_fanout 32 [current_design]
set_layer_caps $repair_cap_factor
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt

# TIMING REPAIR
# Setup repair takes every violating endpoint, not only the worst: on the worst alone it stopped at -27.1 ps in the
# basis, filter and residual multipliers (route-10), and on all 28 it reached -4.7 ps in 8 minutes.
# Hold is repaired over SS and FF together, with 10 ps kept for the step from global route to extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 200

# SECOND ELECTRICAL AND SETUP REPAIR
# Setup repair resizes and buffers after the electrical repair: on route-14's database 71 pins read over the slew
# limit with the scaled capacitance (61 of them in the bank), where its electrical repair had found 611. A second
# electrical repair alone (route-15) took that to 32 pins but put BUFx2 and BUFx3 stages on the bank's select paths
# (-51.8 ps with the scaled capacitance, against -27.0 ps), so a second setup repair follows it.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -repair_tns 100 -max_passes 200

set_layer_caps 1.0
estimate_parasitics -global_routing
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
set_layer_caps $repair_cap_factor
estimate_parasitics -global_routing
set scaled_wns [format %.1f [sta::worst_slack -max -corner slow]]
set scaled_tns [format %.1f [sta::total_negative_slack -max -corner slow]]
puts "\nwith the repairs' capacitance (x$repair_cap_factor): setup SS WNS $scaled_wns ps, TNS $scaled_tns ps,\
  slew pins [sta::max_slew_violation_count], capacitance pins [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
set_layer_caps 1.0
estimate_parasitics -global_routing
utl::teeFileEnd

write_stage 5_1_grt.odb
