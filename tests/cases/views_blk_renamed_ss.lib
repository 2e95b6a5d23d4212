library (blk_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (slew) {
    variable_1 : input_net_transition;
    index_1 ("10, 40");
  }
  lu_table_template (slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("1, 10");
  }
  lu_table_template (constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 40");
    index_2 ("10, 40");
  }
  cell (blk) {
    area : 200;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (slew) {
          values ("300, 310");
        }
        cell_fall (slew) {
          values ("305, 315");
        }
      }
    }
    pin (b) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint) {
          values ("20, 25", "22, 27");
        }
        fall_constraint (constraint) {
          values ("20, 25", "22, 27");
        }
      }
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (slew_load) {
          values ("400, 420", "410, 430");
        }
        rise_transition (slew_load) {
          values ("20, 40", "20, 40");
        }
        cell_fall (slew_load) {
          values ("405, 425", "415, 435");
        }
        fall_transition (slew_load) {
          values ("20, 40", "20, 40");
        }
      }
    }
  }
}
