set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set step $::env(ECO_STEP)
set mode [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne "" ? $::env(ECO_MODE) : "func"}]
set corners {slow typical fast}
set corner_names {slow SS typical TT fast FF}

# FOOTPRINTS
# The kit's low, regular and super-low threshold flavors of a cell have the same size, pins and routing obstructions;
# their LEF macros differ only in the threshold implant layers. A threshold swap therefore keeps every wire of the cell's
# nets valid. A cell's footprint is its master's name without the flavor, where the flavor's size, pin shapes and
# obstructions on routing and cut layers equal the regular flavor's, and its master's name otherwise.
set footprints [dict create]
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
proc footprint {master} {
  set name [$master getName]
  if {[dict exists $::footprints $name]} {
    return [dict get $::footprints $name]
  }
  set key $name
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base]} {
    set regular [[ord::get_db] findMaster ${base}R]
    if {$regular ne "NULL" && [master_shapes $regular] eq [master_shapes $master]} {
      set key ${base}*
    }
  }
  dict set ::footprints $name $key
  return $key
}

# NET SIGNATURES
# A net's signature lists its pins with their cells' footprints, places and orientations. The functional repair writes
# the routed database's signatures, and later steps compare against them to find the nets that the ECO changed.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation]\
        [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc read_signatures {} {
  set stream [open $::build_dir/5_4_eco_signatures.tcl]
  set signatures [read $stream]
  close $stream
  return $signatures
}

proc changed_nets {block before} {
  set changed {}
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# WIRES OF CHANGED NETS
# A net whose pins, cells or places changed in any session of the stage loses its wires. Its new guides come from a
# global route of the whole block without wires (the guides step), because an incremental global route on the routed
# database counts every kept wire as a blockage. In eco-6 that left half the resources, 4,982 overflows in the
# regressor bank and guides of 400 to 1,000 um for nets that had been routed in 150 um, and the routed block lost
# 570 ps of setup and gained 370 slew misses.
proc drop_wires {block nets} {
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# LEGALIZATION
# Every cell that the session neither added nor resized is held while the new and resized cells are legalized, so that
# no routed cell moves. A cell whose threshold flavor alone changed keeps its footprint and is held too. A cell that legalization moved had pins that the router could not reach (DRT-1231, eco-4).
proc legalize_changed {block masters} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco: cells held [llength $held], new or resized cells moved by legalization $moved"
}

proc inst_footprints {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [footprint [$inst getMaster]]
  }
  return $masters
}

# TABLE
if {$step eq "table"} {
  set rows {}
  foreach when {before after} {
    foreach run_mode {func shift} {
      set stream [open $build_dir/5_4_eco_${when}_$run_mode.tsv]
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign [split $line "\t"] figure value
        dict set rows "$run_mode $figure" $when $value
      }
      close $stream
    }
  }
  set report [open $build_dir/5_4_eco.rpt w]
  foreach stream [list stdout $report] {
    puts $stream [format "%-6s %-34s %12s %12s" mode figure before after]
    dict for {key values} $rows {
      lassign $key run_mode
      set figure [lrange $key 1 end]
      set before [expr {[dict exists $values before] ? [dict get $values before] : "-"}]
      set after [expr {[dict exists $values after] ? [dict get $values after] : "-"}]
      puts $stream [format "%-6s %-34s %12s %12s" $run_mode $figure $before $after]
    }
  }
  close $report
  exit
}

# ROUTING
# Cells around the input's violations are spread, every changed net loses its wires and the fillers go back. The guides
# of the changed nets and the detailed route follow in sessions of their own.
if {$step eq "route"} {
  read_db $build_dir/5_4_eco_repair.odb
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7

  # INPUT VIOLATIONS
  # The reroute stage left two shorts between pins in a patch of crowded entry clock gates, where routing their nets
  # again did not clear them (reroute-1). Each cell within 0.5 um of a violation gets two sites of padding on each side
  # and is legalized with every other cell held, so that the patch spreads.
  set drc_report $build_dir/5_3_reroute_drc.rpt
  if {![file exists $drc_report]} {
    error "eco: the reroute stage's violation report $drc_report is missing"
  }
  set units [$block getDbUnitsPerMicron]
  set crowded {}
  set violation_nets {}
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: the violation report names net $name, which the database does not hold"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {$name ni $violation_nets} {
          lappend violation_nets $name
        }
      }
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    set window [lmap value [list [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]] {
      expr {round($value * $units)}
    }]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE" || $inst in $crowded} continue
      set box [$inst getBBox]
      if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2] ||
          [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} continue
      lappend crowded $inst
    }
  }
  close $stream
  puts "eco: nets in the input's violations: [join $violation_nets {, }]"
  puts "eco: cells moved out of them: [join [lmap inst $crowded {$inst getName}] {, }]"
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $crowded} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $crowded {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  foreach inst $crowded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  # The nets of the input's violations are routed again with the changed ones.
  set nets [changed_nets $block [read_signatures]]
  foreach name $violation_nets {
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  drop_wires $block $nets
  set stream [open $build_dir/5_4_eco_changed.txt w]
  puts $stream [join $nets "\n"]
  close $stream
  puts "eco: changed nets that lost their wires: [llength $nets]"

  # FILL
  set fillers {}
  foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  write_db $build_dir/5_4_eco_placed.odb
  exit
}

proc read_changed {block} {
  set stream [open $::build_dir/5_4_eco_changed.txt]
  set names [string trim [read $stream]]
  close $stream
  if {![llength $names]} {
    error "eco: no changed net is listed"
  }
  set nets {}
  foreach name [split $names "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: changed net $name is not in the database"
    }
    lappend nets $net
  }
  return $nets
}

# GUIDES
# The whole block is routed globally with no wires, with the settings of the global route stage, so that the changed
# nets share the tracks with every other net as they did there. Only the changed nets' guides are kept.
if {$step eq "guides"} {
  read_db $build_dir/5_4_eco_placed.odb
  set block [ord::get_db_block]
  set changed [read_changed $block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.15
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_4_eco_congestion.rpt -allow_congestion \
    -verbose

  set stream [open $build_dir/5_4_eco_guides.txt w]
  set span 0
  foreach net $changed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      puts $stream [list [$net getName] [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] \
        [$guide isJumper]]
      incr span [expr {[$box dx] + [$box dy]}]
    }
  }
  close $stream
  puts "eco: guides of [llength $changed] changed nets, [format %.0f [expr {$span / 1000.0}]] um of guide span"
  exit
}

# The changed nets take the new guides in place of their old ones, and every other net keeps its wires and guides.
if {$step eq "attach"} {
  read_db $build_dir/5_4_eco_placed.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach net [read_changed $block] {
    $net clearGuides
  }
  set stream [open $build_dir/5_4_eco_guides.txt]
  while {[gets $stream line] >= 0} {
    lassign $line name layer via x0 y0 x1 y1 congested terminal jumper
    set net [$block findNet $name]
    set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $terminal
    $guide setIsJumper $jumper
  }
  close $stream

  set unrouted 0
  set unguided {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
      }
    }
  }
  if {[llength $unguided]} {
    error "eco: nets without wires or guides: [join [lrange $unguided 0 9] {, }]"
  }
  puts "eco: nets without wires for the detailed route: $unrouted"
  write_db $build_dir/5_4_eco_guided.odb
  exit
}

# PIN ACCESS
# The detailed route can stop with DRT-1231 on a pin of a net that kept its wires. The nets of every pin of that pin's
# cell lose their wires and keep their stored guides, and the route runs again.
if {$step eq "access"} {
  read_db $build_dir/5_4_eco_guided.odb
  set block [ord::get_db_block]
  set stream [open $build_dir/5_4_eco_access.txt]
  set pins [string trim [read $stream]]
  close $stream
  if {![llength $pins]} {
    error "eco: no pin without access point is listed"
  }
  set nets {}
  foreach pin $pins {
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: the router names $pin, whose cell the database does not hold"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
      if {![llength [$net getGuides]]} {
        error "eco: net [$net getName] at $pin has no guides"
      }
    }
  }
  puts "eco: nets that lose their wires for pin access: [join [lsort -unique $nets] {, }]"
  write_db $build_dir/5_4_eco_guided.odb
  exit
}

# DETAILED ROUTE
# The router keeps the wires that it finds and routes the nets without wires in their guides, but its first passes
# still check the whole block. It has the detailed route stage's bound of 40 iterations, because eco-5 was still at 82
# violations after 10 of 20 and the stage's last violations took past the 30th iteration in signoff-5.
if {$step eq "detail"} {
  read_db $build_dir/5_4_eco_guided.odb
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -droute_end_iter 40 -or_seed 1 -verbose 1 -output_drc $build_dir/5_4_eco_drc.rpt
  set violations [drt::detailed_route_num_drvs]
  puts "eco: router violations after the bound: $violations"
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  check_antennas -report_file $build_dir/5_4_antennas.rpt

  # The database is written ahead of extraction, which drops the router's patches. With violations left it is kept
  # under another name for diagnosis, and the stage fails.
  if {$violations} {
    write_db $build_dir/5_4_eco_failed.odb
    error "eco: $violations router violations are left (5_4_eco_drc.rpt)"
  }
  write_db $build_dir/5_4_eco_routed.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_4_eco.spef
  exit
}

# LIBRARIES
# The typical corner reads the slow libraries' TT views. The SRAM models have a single view, which every corner reads.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
source $build_dir/libraries.tcl
set typical_libraries [lmap library $slow_libraries { string map {_SS_ _TT_} $library }]
define_corners {*}$corners
foreach corner $corners {
  foreach library [set ${corner}_libraries] {
    read_liberty -corner $corner $library
  }
}

# DATABASE AND CONSTRAINTS
set database [dict get {report,before 5_3_reroute.odb report,after 5_4_eco_routed.odb repair,func 5_3_reroute.odb
  repair,shift 5_4_eco_func.odb} $step,[expr {$step eq "report" ? $::env(ECO_WHEN) : $mode}]]
read_db $build_dir/$database
set block [ord::get_db_block]
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $project_root/constraints/lomond_dpdo.$mode.sdc
if {[regexp -nocase {warning|error} [utl::teeStringEnd]]} {
  error "eco: the $mode constraints do not read cleanly"
}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# PARASITICS
# Every net that the ECO has not changed reads the extraction. Changed and new nets are estimated from placement, and
# so are the nets that the repair changes. Estimating the whole block first and reading the SPEF over it stops the
# repair (EST-0104, inconsistent parasitics state), so the estimator is only told its source. Through global routes
# instead, the repair stops on nets whose stored guides miss a pin (RSZ-0074, as in eco-1).
set spef [expr {$database eq "5_4_eco_routed.odb" ? "5_4_eco.spef" : "5_4_eco_input.spef"}]
foreach corner $corners {
  read_spef -corner $corner $build_dir/$spef
}
if {$step eq "repair"} {
  est::set_parasitics_src placement
}
# The shift session cannot estimate the nets that the functional repair changed: est::estimate_parasitic_net crashes
# in computeAverageCutResistance without a whole-block estimate, and that estimate stops the repair (EST-0104). Those
# nets keep their old extraction, or none where they are new, until the routing step extracts them.
if {$database eq "5_4_eco_func.odb"} {
  puts "eco: [llength [changed_nets $block [read_signatures]]] nets changed by the functional repair keep their old\
    parasitics"
}

# FIGURES
# Setup is read at SS, hold at every corner. Electrical misses are counted as pins, as signoff counts them.
proc figures {label file} {
  set values {}
  foreach corner $::corners {
    set name [dict get $::corner_names $corner]
    if {$corner eq "slow"} {
      dict set values "setup $name WNS (ps)" [format %.1f [sta::worst_slack -max -corner $corner]]
      dict set values "setup $name TNS (ps)" [format %.1f [sta::total_negative_slack -max -corner $corner]]
    }
    dict set values "hold $name WNS (ps)" [format %.1f [sta::worst_slack -min -corner $corner]]
    dict set values "hold $name TNS (ps)" [format %.1f [sta::total_negative_slack -min -corner $corner]]
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1] {
      if {[$end slack] < 0} {
        incr count
      }
    }
    dict set values "hold $name endpoints" $count
    foreach kind {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$kind -violators -scenes $corner -max_count 1000000 -no_line_splits
      set text [sta::redirect_string_end]
      dict set values "[dict get {max_slew slew max_capacitance capacitance max_fanout fanout} $kind] $name pins" \
        [regexp -all {VIOLATED} $text]
    }
  }
  puts "\n$label"
  set stream [open $file w]
  dict for {figure value} $values {
    puts [format "  %-32s %10s" $figure $value]
    puts $stream "$figure\t$value"
  }
  close $stream
}

if {$step eq "report"} {
  figures "eco: $::env(ECO_WHEN) the ECO, $mode mode, extracted" $build_dir/5_4_eco_$::env(ECO_WHEN)_$mode.tsv
  exit
}

# REPAIR
# The fillers leave so that new and resized cells find room, and the routing step puts them back. Shift paths are
# repaired in the functional mode too, as at global route.
if {$mode eq "func"} {
  figures "eco: before the ECO, func mode, extracted" $build_dir/5_4_eco_before_func.tsv
  set session_start [net_signatures $block]
  set stream [open $build_dir/5_4_eco_signatures.tcl w]
  puts $stream $session_start
  close $stream
  set masters [inst_footprints $block]
  remove_fillers
  unset_case_analysis [get_ports scan_en]

  # SRAM CLOCK OFFSETS
  # A listed pin that the routed tree put outside its tolerance gets its last buffer resized, or a delay buffer added
  # or removed ahead of it (signoff-4: the phase 1 feedback read clock at +95.2 ps for +75 +- 15).
  source $project_root/flow/scripts/offset_trim.tcl
  offset_trim $block $project_root/constraints/lomond_dpdo.offsets.csv

  # Slew, capacitance and setup are not repaired with buffers or larger cells here. Their misses lie in the regressor
  # bank, where the ECO's buffers could only be routed along detours: in eco-6 the repair's +10.0 ps estimate became
  # -690.1 ps and 976 slew pins once routed, with incremental guides, and guides from a global route without wires left
  # the detailed route at 7,082 violations after six iterations. They have to be met before the detailed route.
  # SETUP
  # Setup paths are mended with threshold swaps alone, which change no wire (flow/scripts/setup_swap.tcl). The target
  # keeps 8 ps, as the hold repair does, for the step that the hold buffers' new wires bring.
  source $project_root/flow/scripts/setup_swap.tcl
  setup_swap $block 8.0
} else {
  set session_start [net_signatures $block]
  set masters [inst_footprints $block]
}

# HOLD REPAIR
# Hold is repaired over SS, TT and FF together, with 8 ps kept for the new nets' step from placement estimates to
# extracted wires: with 4 ps (eco-7) the repair's own +4.3 ps in the shift mode at SS became -1.6 ps on one endpoint
# once the buffers were legalized, routed and extracted, a step of 5.9 ps.
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 8
puts "eco: hold buffers added in the $mode mode: [expr {[llength [$block getInsts]] - $before_hold}]"

legalize_changed $block $masters

write_db $build_dir/[dict get {func 5_4_eco_func.odb shift 5_4_eco_repair.odb} $mode]
