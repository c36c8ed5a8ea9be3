# The clocks stay ideal. The timer then subtracts the model's clock tree path from each arc, so every budget is
# counted from the clock at the block's registers, as the interface gives it.

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fb_clk -period 4000 [get_ports fb_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set setup_uncertainty {core_clk 30 fb_clk 120 apb_clk 300}
set hold_uncertainty 10
dict for {clock figure} $setup_uncertainty {
  set_clock_uncertainty -setup $figure [get_clocks $clock]
}
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# MODE
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BLOCK MODEL OCV
# The model's arcs are nominal, so the block's own 5% derate goes on its clock-to-output arcs. Its check arcs are the
# data path less the clock path inside the block, mostly clock, and a derate on them loosens setup and hold, so they
# keep 1.0.
set block_model [get_lib_cells */lomond_dpdo]
set_timing_derate -early 0.95 -cell_delay $block_model
set_timing_derate -late 1.05 -cell_delay $block_model
set_timing_derate -early 1.0 -cell_check $block_model
set_timing_derate -late 1.0 -cell_check $block_model

# The checks at the inputs still miss 5% of the data path and of the clock path to the port register. Each clock pin
# of the model therefore gets its clock's uncertainty plus a margin for them, in one figure because an uncertainty on a
# pin replaces that of its clock. The margin is 10% of the model's clock tree path, plus 5% of the largest setup arc at
# that pin where it is positive (the data path is then the longer one), or of the smallest hold arc where that is
# negative. The integration check takes both from the model of the corner read and passes them in CHECK_CLOCK_MARGINS.
set clock_margins $::env(CHECK_CLOCK_MARGINS)
dict for {clock figure} $setup_uncertainty {
  lassign [dict get $clock_margins $clock] setup_margin hold_margin
  set_clock_uncertainty -setup [expr {$figure + $setup_margin}] [get_pins u_block/$clock]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin}] [get_pins u_block/$clock]
}

# REFERENCE AND TRIGGER
set_input_delay -clock core_clk -max 400 [get_ports {ref_valid ref_data[*]}]
set_input_delay -clock core_clk -min 60 [get_ports {ref_valid ref_data[*]}]
set_output_delay -clock core_clk -max 500 [get_ports {cap_trigger cap_phase[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {cap_trigger cap_phase[*]}]

# FEEDBACK
set_input_delay -clock fb_clk -max 1800 [get_ports {obs_valid obs_data[*]}]
set_input_delay -clock fb_clk -min 200 [get_ports {obs_valid obs_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr irq}]
set_input_delay -clock apb_clk -max 4500 $apb_inputs
set_input_delay -clock apb_clk -min 0 $apb_inputs
set_output_delay -clock apb_clk -max 5000 $apb_outputs
set_output_delay -clock apb_clk -min 0 $apb_outputs

# RESETS
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fb_clk 0 [get_ports fb_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
# The reset pins are asynchronous, as in the block's own constraints.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fb_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fb_rst_n apb_rst_n}]
