/* The stub's timing model with the setup of din 20 ps above its own timing, written by hand */
library (views_stub_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  type ("addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_stub") {
    is_macro_cell : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0600;
    }
    pin ("din") {
      direction : input;
      capacitance : 0.0040;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.04569");
        }
        fall_constraint (scalar) {
          values ("0.02808");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.08647");
        }
        fall_constraint (scalar) {
          values ("0.14028");
        }
      }
    }
    pin ("dout") {
      direction : output;
      capacitance : 0.0010;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("0.60775");
        }
        rise_transition (scalar) {
          values ("0.10000");
        }
        cell_fall (scalar) {
          values ("0.59668");
        }
        fall_transition (scalar) {
          values ("0.10000");
        }
      }
    }
    bus ("addr") {
      bus_type : addr;
      direction : input;
      capacitance : 0.0010;
    }
  }
}
