/* peq_lane timing view with two of its pins */
library (peq_lane_slow) {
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
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);

  cell ("peq_lane") {
    area : 3263.004;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6;
    }
  }
}
