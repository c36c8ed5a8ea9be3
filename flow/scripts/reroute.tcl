source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_2_route.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

# NETS IN VIOLATION
set drc_report $build_dir/5_2_route_drc.rpt
if {![file exists $drc_report]} {
  error "reroute: the detailed route's violation report $drc_report is missing"
}
set nets {}
set violations 0
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^violation type:} $line]} {
    incr violations
  }
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: the violation report names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
    lappend nets $net
  }
}
close $stream
puts "reroute: $violations violations in the detailed route, [llength $nets] signal nets in them"
if {$violations && ![llength $nets]} {
  error "reroute: the violations name no signal net to reroute"
}

# REROUTE
# The nets lose their wires and get new guides, and the router routes them again beside the others. The router still
# runs its first pass over the whole block (about 20 minutes on 12 threads) and is bounded as the detailed route is.
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    puts "reroute: [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -or_seed 1 -verbose 1 -output_drc $build_dir/5_3_reroute_drc.rpt
} else {
  file copy -force $drc_report $build_dir/5_3_reroute_drc.rpt
}

if {![design_is_routed]} {
  error "reroute: the design has unrouted nets"
}
check_antennas -report_file $build_dir/5_3_antennas.rpt

write_stage 5_3_reroute.odb
