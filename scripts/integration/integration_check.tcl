set mode $::env(CHECK_MODE)
set corners $::env(CHECK_CORNERS)

# PORT GROUPS
set groups {
  reference in  {ref_valid ref_data[*]}
  trigger   out {cap_trigger cap_phase[*]}
  feedback  in  {obs_valid obs_data[*]}
  apb_in    in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
  apb_out   out {apb_pready apb_prdata[*] apb_pslverr irq}
  resets    in  {core_rst_n fb_rst_n apb_rst_n}
}
if {[info exists ::env(CHECK_GROUPS)] && $::env(CHECK_GROUPS) ne ""} {
  set groups $::env(CHECK_GROUPS)
}

# Reads a file and stops on any warning or error that the read prints.
proc read_cleanly {command args} {
  utl::teeStringBegin
  set failed [catch {$command {*}$args} message]
  set printed [utl::teeStringEnd]
  if {$failed || [regexp -nocase {warning|error} $printed]} {
    puts "READ FAIL $command [lindex $args end]: [string trim "$printed $message"]"
    exit 1
  }
}

proc worst_slack {direction ports side corner} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $ports -path_delay $side -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

if {$mode eq "wrapper"} {
  # WRAPPER
  read_cleanly read_lef $::env(CHECK_TECH_LEF)
  foreach lef $::env(CHECK_CELL_LEFS) {
    read_lef $lef
  }
  read_cleanly read_lef $::env(CHECK_BLOCK_LEF)

  set corner [lindex $corners 0]
  define_corners $corner
  foreach library $::env(CHECK_CELL_LIBERTY) {
    read_liberty -corner $corner $library
  }
  read_cleanly read_liberty -corner $corner $::env(CHECK_BLOCK_LIBERTY)

  read_cleanly read_verilog $::env(CHECK_WRAPPER)
  read_cleanly link_design $::env(CHECK_TOP)
  read_cleanly read_sdc $::env(CHECK_SDC)
} else {
  # BLOCK
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  source $::env(CHECK_LIBRARIES)
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [set ${corner}_libraries] {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(CHECK_DATABASE)
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set ::clock_tree_built 1
  read_cleanly read_sdc $::env(CHECK_SDC)
  if {$::env(CHECK_SPEF) eq ""} {
    estimate_parasitics -placement
  }
}

# SLACK BY GROUP
foreach corner $corners {
  foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      puts "PORTS FAIL $name matches no port"
      exit 1
    }
    set setup [worst_slack $direction $ports max $corner]
    set hold [worst_slack $direction $ports min $corner]
    puts "SLACK $mode $corner $name $setup $hold"
  }
}
