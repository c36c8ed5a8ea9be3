library (lomond_dpdo_slow) {
  time_unit : "1ps";
  leakage_power_unit : 1pW;
  cell ("lomond_dpdo") {
    area : 39741.581;
    cell_leakage_power : 412000000.0;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 12.5;
    }
    pin("ref_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
      }
    }
    pin("cap_trigger") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
      }
    }
  }
}
