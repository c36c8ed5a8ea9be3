source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 5_4_eco.odb

set block [ord::get_db_block]
global_connect

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# EXTRACTED TIMING
# The kit has a single set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

utl::teeFileBegin $build_dir/6_final.rpt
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
