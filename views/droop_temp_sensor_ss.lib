library (droop_temp_sensor) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_SENSOR, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 320;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (sensor_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (sensor_constraint_template) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (sensor_cfg_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (sensor_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (droop_temp_sensor) {
    area : 900;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* The sensor's 0.5 mW, drawn from VDD_SENSOR whatever the activity. */
    cell_leakage_power : 500000000;

    pg_pin (VDD_SENSOR) {
      voltage_name : VDD_SENSOR;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ring_clk) {
      direction : input;
      clock : true;
      capacitance : 2.5;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
    }

    bus (cfg) {
      bus_type : sensor_cfg_bus;
      direction : input;
      capacitance : 1.5;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint_template) {
          values ("1500, 1500", "1500, 1500");
        }
        fall_constraint (sensor_constraint_template) {
          values ("1500, 1500", "1500, 1500");
        }
      }
      timing () {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint_template) {
          values ("0, 0", "0, 0");
        }
        fall_constraint (sensor_constraint_template) {
          values ("0, 0", "0, 0");
        }
      }
    }

    bus (code) {
      bus_type : sensor_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_template) {
          values ("3000, 3000", "3000, 3000");
        }
        cell_fall (sensor_delay_template) {
          values ("3000, 3000", "3000, 3000");
        }
        rise_transition (sensor_delay_template) {
          values ("12, 90", "12, 90");
        }
        fall_transition (sensor_delay_template) {
          values ("10, 80", "10, 80");
        }
      }
    }

    /* Asynchronous, with no arc to ring_clk. The top constrains it by a maximum delay to its synchronizer. */
    pin (droop_alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
    }
  }
}
