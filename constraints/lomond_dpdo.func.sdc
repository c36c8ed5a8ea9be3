source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fb_clk -period 4000 [get_ports fb_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks fb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode selects the functional clocks at the test clock muxes.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds its clock and the chain inputs low in functional mode.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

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

# REFERENCE AND TRIGGER
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core_outside -min 60 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {cap_trigger cap_phase[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cap_trigger cap_phase[*]}]

# FEEDBACK
set fb_outside [at_mean_arrival fb_clk]
set_input_delay {*}$fb_outside -max 1800 [get_ports {obs_valid obs_data[*]}]
set_input_delay {*}$fb_outside -min 200 [get_ports {obs_valid obs_data[*]}]

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fb_outside 0 [get_ports fb_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]

# The reset pins are asynchronous and each meets two-flop synchronizers only: its own domain's and, for the reset
# handshake, those of its partner domains. The bound of 800 ps, one core_clk period less the receiving setup and the
# skew between trees, keeps every release inside one cycle of the fastest clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fb_rst_n apb_rst_n}]
# Hold has no meaning against an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n fb_rst_n apb_rst_n}]

# CORE AND FEEDBACK CROSSINGS
# Core to feedback: the arm level and the core reset carry pass lomond_sync, and the phase tag is held from before the
# arm rises until the writer acknowledges. Bounding the tag to one core_clk period less 200 ps of setup, uncertainty and
# tree skew lets it settle before the synchronized arm is seen, and stops the router from stretching it.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk]
# The receiving synchronizers take any phase of the launch, so hold is not checked on this crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk]

# Feedback to core: the acknowledge and done levels and the feedback reset carry pass lomond_sync, and the done tag and
# status are held while done is high. The capture macros have no arc from wclk to rdata_out, so the data written on fb_clk
# is not a timed path; it is read on core_clk only after the done of its phase, which this bound covers. The bound is
# again one core_clk period less 200 ps.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
# The receiving synchronizers take any phase of the launch, so hold is not checked on this crossing.
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk]

# CORE AND APB CROSSINGS
# APB to core: the request level and the APB reset carry pass lomond_sync, and the address, write data and strobes are
# held from before the request rises until the acknowledge returns. One core_clk period less 200 ps of setup,
# uncertainty and tree skew lets them settle before the synchronized request is seen.
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The receiving synchronizers take any phase of the launch, so hold is not checked on this crossing.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB: the acknowledge level, the core reset carry and the interrupt status pass lomond_sync, and the read data
# and error are held while the acknowledge is high. The bound is one core_clk period less 200 ps, as above.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The receiving synchronizers take any phase of the launch, so hold is not checked on this crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
