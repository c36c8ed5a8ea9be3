source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode selects scan_clk at every clock mux, so each register is on one clock while scan_en is free.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their arcs carry 10% at every corner.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DATA PORTS
# The functional clock pins reach only the deselected side of the clock muxes and are timed like data.
set scan_outside [at_mean_arrival scan_clk]
set reset_ports [get_ports {core_rst_n fb_rst_n apb_rst_n}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {scan_clk test_mode core_rst_n fb_rst_n apb_rst_n}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# RESETS
set_input_delay {*}$scan_outside 0 $reset_ports

# The reset pins stay asynchronous in shift and each meets only its own synchronizer, now on scan_clk. The 800 ps bound
# is the one of functional mode, so the same placement serves both modes.
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# Hold has no meaning against an asynchronous pin.
set_false_path -hold -from $reset_ports
