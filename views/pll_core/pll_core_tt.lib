library (pll_core_tt) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  lu_table_template (pll_core_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("1, 40");
  }
  lu_table_template (pll_core_slew_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("1, 40");
  }

  type (pll_core_div) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (pll_core_bw) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }

  cell (pll_core) {
    area : 252;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 2000000;

    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : "VDDPLL";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
      max_transition : 80;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    pin (reset) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    bus (div) {
      bus_type : pll_core_div;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    bus (bw) {
      bus_type : pll_core_bw;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    pin (clk_out) {
      direction : output;
      max_capacitance : 40;
      max_transition : 80;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (pll_core_delay_template) {
          values ("45, 70", "45, 70");
        }
        cell_fall (pll_core_delay_template) {
          values ("45, 70", "45, 70");
        }
        rise_transition (pll_core_slew_template) {
          values ("14, 52", "14, 52");
        }
        fall_transition (pll_core_slew_template) {
          values ("14, 52", "14, 52");
        }
      }
    }

    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
  }
}
