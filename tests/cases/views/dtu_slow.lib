/* ========================================================================== */
/* dtu_slow.lib    Small dtu timing view lacking ahb_hwrite                   */
/* ========================================================================== */
/* ahb_hwrite, a pin of the netlist and the LEF, is left out of the cell on   */
/* purpose.                                                                   */
library (dtu_slow) {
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

  cell (dtu) {
    area : 8000;
    pin (clk_bus) {
      direction : input;
      clock : true;
      capacitance : 0.02;
    }
    pin (ahb_hsel) {
      direction : input;
      capacitance : 0.005;
      timing () {
        related_pin : "clk_bus";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.30"); }
        fall_constraint (scalar) { values ("0.30"); }
      }
      timing () {
        related_pin : "clk_bus";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.05"); }
        fall_constraint (scalar) { values ("0.05"); }
      }
    }
    pin (ahb_hreadyout) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk_bus";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.60"); }
        rise_transition (scalar) { values ("0.10"); }
        cell_fall (scalar) { values ("0.60"); }
        fall_transition (scalar) { values ("0.10"); }
      }
    }
  }
}
