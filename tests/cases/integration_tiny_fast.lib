library (tiny_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  type (data_in_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (tiny_block) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("60.0"); }
        cell_fall (scalar) { values ("60.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("60.0"); }
        cell_fall (scalar) { values ("60.0"); }
      }
    }
    bus (data_in) {
      bus_type : data_in_bus;
      direction : input;
      capacitance : 1.0;
      pin (data_in[0]) {
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("30"); }
          fall_constraint (scalar) { values ("30"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("10"); }
          fall_constraint (scalar) { values ("10"); }
        }
      }
      pin (data_in[1]) {
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("30"); }
          fall_constraint (scalar) { values ("30"); }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("10"); }
          fall_constraint (scalar) { values ("10"); }
        }
      }
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("120"); }
        cell_fall (scalar) { values ("120"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
