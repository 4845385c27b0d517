library (chu_tile_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (chu_tile) {
    area : 58.32;
    interface_timing : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (seg_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("12.0"); }
        fall_constraint (scalar) { values ("12.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("4.0"); }
        fall_constraint (scalar) { values ("4.0"); }
      }
    }
    pin (seg_credit) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60.0"); }
        cell_fall (scalar) { values ("60.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
  }
}
