library (afe_digitizer_typ_1p20V_25C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_voltage : 1.2;
  nom_temperature : 25;
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    voltage : 1.2;
    temperature : 25;
  }
  default_operating_conditions : typ_1p20V_25C;
  voltage_map (AVDD, 1.2);
  voltage_map (AVSS, 0);
  default_max_transition : 1.0;

  type (adc_data_3_0) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (afe_digitizer) {
    area : 126000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (AVDD) {
      voltage_name : AVDD;
      pg_type : primary_power;
    }
    pg_pin (AVSS) {
      voltage_name : AVSS;
      pg_type : primary_ground;
    }

    /* adc_data changes 2.0 to 6.5 ns after each edge of adc_clk, at every corner. Each edge has one arc
       for the earliest change and one for the latest, kept apart as two modes because OpenSTA keeps only
       one arc of such a pair once an input of the cell is held by case analysis. No mode is ever set. */
    mode_definition (data_window) {
      mode_value (earliest) { }
      mode_value (latest) { }
    }

    /* the data sheet gives no loads or slews, so these are small CMOS figures */
    pin (rf_in_p) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }
    pin (rf_in_n) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }
    pin (adc_en) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
    }

    /* Each phase of adc_clk must outlast the latest change of adc_data, 6.5 ns, or the next edge would
       capture data still changing. This is also the pin's only timing group, which the timer needs on a
       clock source that no arc reaches. */
    pin (adc_clk) {
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      timing () {
        related_pin : "adc_clk";
        timing_type : min_pulse_width;
        rise_constraint (scalar) { values ("6.5"); }
        fall_constraint (scalar) { values ("6.5"); }
      }
    }
    bus (adc_data) {
      bus_type : adc_data_3_0;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : AVDD;
      related_ground_pin : AVSS;
      timing () {
        related_pin : "adc_clk";
        timing_type : rising_edge;
        mode (data_window, "earliest");
        cell_rise (scalar) { values ("2.0"); }
        cell_fall (scalar) { values ("2.0"); }
        rise_transition (scalar) { values ("0.3"); }
        fall_transition (scalar) { values ("0.3"); }
      }
      timing () {
        related_pin : "adc_clk";
        timing_type : rising_edge;
        mode (data_window, "latest");
        cell_rise (scalar) { values ("6.5"); }
        cell_fall (scalar) { values ("6.5"); }
        rise_transition (scalar) { values ("0.3"); }
        fall_transition (scalar) { values ("0.3"); }
      }
      timing () {
        related_pin : "adc_clk";
        timing_type : falling_edge;
        mode (data_window, "earliest");
        cell_rise (scalar) { values ("2.0"); }
        cell_fall (scalar) { values ("2.0"); }
        rise_transition (scalar) { values ("0.3"); }
        fall_transition (scalar) { values ("0.3"); }
      }
      timing () {
        related_pin : "adc_clk";
        timing_type : falling_edge;
        mode (data_window, "latest");
        cell_rise (scalar) { values ("6.5"); }
        cell_fall (scalar) { values ("6.5"); }
        rise_transition (scalar) { values ("0.3"); }
        fall_transition (scalar) { values ("0.3"); }
      }
    }
  }
}
