source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_2_route.odb

# TIMING ECO ON THE ROUTED DATABASE
# Setup and hold are repaired against the extracted wires, the changed cells are legalized with every other cell held
# in place, only the nets whose pins changed lose their wires, and the router reroutes them. With nothing to repair
# the database passes through unchanged.
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_global_routing_layer_adjustment M2-M7 0.15

proc report_slack {title} {
  puts "\n$title\ncheck   corner  WNS (ps)  TNS (ps)"
  foreach corner {slow fast} {
    foreach check {max min} {
      puts [format "%-7s %-7s %8.1f  %8.1f" [dict get {max setup min hold} $check] $corner \
        [sta::worst_slack -$check -corner $corner] [sta::total_negative_slack -$check -corner $corner]]
    }
  }
}

# Each net's pins, with their cells' masters, places and orientations.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]\
        [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so the wires are extracted by a session of their own
# (extract.tcl) and read here. The platform's extraction rules hold one process corner, so one SPEF serves the slow
# and the fast corner.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_input.spef
}
report_slack "before the ECO, extracted, functional mode"
# Shift paths are repaired too, as at global route.
unset_case_analysis [get_ports scan_en]

set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Fillers leave so that new and resized cells find room. Hold keeps 5 ps for the step from these wires to signoff's.
# Rebuffering and cloning are left out, and each repair is bounded at 200 iterations: on the routed database the
# repair builds trees from the router's updated guides, which for some nets do not reach every pin, and it stopped on
# them (RSZ-0074 on u_bl_filter/_00498_ with rebuffering or cloning left in, and on u_bl_filter/_05022_ after more
# iterations with both left out; run eco-1). Sizing, Vt swaps and pin swaps remain.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffering -skip_gate_cloning -max_iterations 200
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_iterations 200
puts "eco: hold buffers added: [expr {[llength [$block getInsts]] - $before_hold}]"

# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# A net whose pins, cells or places changed loses its wires; the router leaves every other net as it is.
set after [net_pins $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
# The nets that the detailed route stage left in violation lose their wires too, so the router routes them afresh.
set drc_report $build_dir/5_2_route_drc.rpt
if {![file exists $drc_report]} {
  error "eco: the detailed route stage's violation report $drc_report is missing"
}
set drc_nets {}
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the violation report names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $name in $drc_nets} continue
    lappend drc_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
close $stream
puts "eco: nets in the detailed route's violations: [llength $drc_nets] ([join $drc_nets {, }])"
puts "eco: nets to reroute: $changed"
global_route -end_incremental -congestion_report_file $build_dir/5_3_congestion.rpt

set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The rerouting is bounded as the detailed route stage is, since a single violation can hold the router's last
# iterations for half an hour each.
if {$changed} {
  detailed_route -droute_end_iter 20 -or_seed 1 -verbose 1 -output_drc $build_dir/5_3_eco_drc.rpt
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $build_dir/5_3_antennas.rpt

write_stage 5_3_eco.odb

# REPORT
# The database is written first, since extraction drops the router's patches.
set_case_analysis 0 [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
utl::teeFileBegin $build_dir/5_3_eco.rpt
report_slack "after the ECO, extracted, functional mode"
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
utl::teeFileEnd
