set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set func_sdc $project_root/constraints/lomond_dpdo.func.sdc

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
# The kit's fast SIMPLE libraries have XOR and half-adder arcs that the slow ones lack.
suppress_message STA 1111
source $build_dir/libraries.tcl
define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}

# Reads the previous stage's database with its constraints and wire parasitics.
# A constraint that matches nothing stops the stage.
proc load_stage {database} {
  read_db $::build_dir/$database
  utl::teeStringBegin
  read_sdc $::func_sdc
  set messages [utl::teeStringEnd]
  if {[regexp -nocase {warning|error} $messages]} {
    error "load: the constraints do not read cleanly"
  }
  source $::platform_dir/setRC.tcl
}

proc write_stage {database} {
  write_db $::build_dir/$database
}
