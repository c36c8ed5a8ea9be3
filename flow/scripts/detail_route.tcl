source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_1_grt.odb

if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}

# FILL
# Fill and decap cells go in ahead of detailed routing, so the router sees their rails. Each threshold voltage's rows
# need fillers of their own implant.
set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# The stage ends after 40 iterations. On route-5 (run droute-4) one violation was left from iteration 32, at 2 h 54 min
# on 12 threads; the router's later iterations kept it, one of them for 24 minutes, and the run was stopped in the 53rd.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 40 -or_seed 1 -verbose 1 \
  -output_drc $build_dir/5_2_route_drc.rpt -drc_report_iter_step 5 -save_guide_updates

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing and no diode exists to add.
check_antennas -report_file $build_dir/5_2_antennas.rpt

if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

write_stage 5_2_route.odb
