source [file join [file dirname [info script]] load.tcl]
load_stage 2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of its threshold voltage, with the same name and nets. odb swaps masters only
# between equal pin lists, so the flop is rebuilt. SE joins scan_en, and SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced"
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "place: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
global_connect

# SUPPLY CHECK
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# CONSTRAINT CHECK
# An unconstrained endpoint or input stops the flow. The open SI pins of the unstitched chains are the only endpoints
# allowed without a constraint.
utl::redirectStringBegin
check_setup -verbose
set findings {}
foreach line [split [utl::redirectStringEnd] "\n"] {
  if {[regexp {^\s*$|^Warning: There are \d+ unconstrained endpoints\.$|/SI$} $line]} continue
  lappend findings $line
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "place: check_setup is not clean"
}

# SETTINGS
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# PORT BUFFERS
# buffer_ports leaves out the ports held by case analysis, so test_mode and scan_en get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input
}

# The flow leaves scan_en free until the reports, so that repair buffers the enable net, which functional mode holds
# at 0.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# Neither mode of the placer serves here. Routability mode reads the notch as congested, since net boxes across it put
# demand on tiles without tracks, and it spent most of a 45 minute run there without change. Timing mode rebuffers the
# whole netlist at each of its iterations, about 20 minutes each.
# The regressor bank's operand multiplexers are the densest logic in pins and local wires, and detailed routing stalled
# there at the density of the rest of the L. A partial blockage takes 40% of the room over the bank's area, so the
# bank is spread to about 0.36 while the rest of the L takes 0.60, and cell padding is left off to make that room. The
# blockage is removed once the cells are spread, because the legalizer stalled on it in a trial (run bank-1).
# At 0.42 the route stage's repairs for the bank's extracted wires added 9.5% to its cell area, and the detailed route
# converged there slowly (release-1, place-13).
# The blockage reaches down to y = 30 um. Ending at 60 um, it left the bank's entry registers packed below it at 17 to
# 18 pins per um2, where the detailed route of signoff-2 still had half of its violations after ten iterations
# (place-9). The placer ignores padding on single instances, so a padded bank was not spread at all (place-10).
set unit [$block getDbUnitsPerMicron]
set blockage [odb::dbBlockage_create $block [expr {10 * $unit}] [expr {30 * $unit}] [expr {100 * $unit}] [expr {160 * $unit}]]
$blockage setMaxDensity 60
global_placement -density 0.60
odb::dbBlockage_destroy $blockage
source $project_root/flow/scripts/stitch.tcl

# SCAN PORT BUFFERS
# The scan inputs and outputs join their chains only in the stitch, after buffer_ports has run, and the functional
# constraints hold scan_clk and the scan inputs by case analysis, which buffer_ports skips: signoff-1 found these 33
# ports with no buffer. Each gets one here: scan_clk and the scan inputs at the port, the scan outputs between their
# AND gate and the port.
set scan_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(scan_clk|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} {
    error "place: scan port $name reaches no cell"
  }
  set base [string map {[ _ ] {}} $name]
  # The buffer and its net get different names: the tool appends the same number to both, and a Verilog netlist
  # cannot hold an instance and a net of one name.
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${base}_port_buf \
    -net_name ${base}_port_net
  incr scan_ports
}
if {$scan_ports != 33} {
  error "place: buffered $scan_ports scan ports, expected 33"
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Synthesis leaves buffer chains on wide nets such as the multipliers' sign selects. Repairing the worst path alone
# took about two minutes and most of the negative slack; a full TNS pass did not finish in ten.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::teeFileBegin $build_dir/3_place.rpt
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
utl::teeFileEnd

write_stage 3_place.odb
