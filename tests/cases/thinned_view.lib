/* Bad case for complete_view.py: the SS timing view of prc_partition that the flow writes, cut down to clk and wr_data[122] */
library (prc_partition_ss) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.115");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.115");
  }
  lu_table_template(template_223) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.115");
    index_2("0.3451,5.76,11.52,92.16,184.32");
  }
  lu_table_template(template_224) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3451,2.88,5.76,11.52,23.04,46.08,92.16,184.32");
  }
  lu_table_template(template_225) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.115");
    index_2("0.3451,5.76,11.52,23.04,92.16,184.32");
  }
  lu_table_template(template_226) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3451,2.88,11.52,23.04,46.08,92.16,184.32");
  }
  type ("ch_data") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("ch_index") {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
  }
  type ("ctl_alpha") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("ctl_depth") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ctl_slot") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("tap_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 9;
    bit_from : 8;
    bit_to : 0;
  }
  type ("tap_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("tap_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("wr_data") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("wr_index") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }

  cell ("prc_partition") {
    area : 10211.807;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.7426;
      rise_capacitance : 2.739841;
      rise_capacitance_range (2.207671, 2.739841);
      fall_capacitance : 2.742552;
      fall_capacitance_range (2.172641, 2.742552);
      max_transition : 319.11456;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_7) {
 values("106.31,106.47,106.6,106.59,105.97,104.76,102.19,96.73");
        }
        fall_constraint(template_7) {
 values("89.91,90.06,90.23,90.79,92.36,94.94,99.41,107.45");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1122.92749");
        }
        fall_constraint(scalar) {
          values("1122.92749");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_8) {
 values("242.56,244.1,245.63,248.38,252.74,258.45,265.8,274.7");
        }
        cell_fall(template_8) {
 values("247.65,249.2,250.74,253.77,259.23,266.84,277.7,293.36");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_8) {
 values("288.27,289.82,291.34,294.07,298.42,304.15,311.53,320.5");
        }
        cell_fall(template_8) {
 values("299.07,300.61,302.15,305.17,310.62,318.24,329.15,344.86");
        }
      }
    }
    bus("wr_data") {
      bus_type : wr_data;
      direction : output;
      capacitance : 0.0000;
    pin("wr_data[122]") {
      direction : output;
      capacitance : 0.3451;
      rise_capacitance : 0.345150;
      rise_capacitance_range (0.345150, 0.345150);
      fall_capacitance : 0.345150;
      fall_capacitance_range (0.345150, 0.345150);
      max_transition : 320.00000;
      max_capacitance : 184.32001;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_223) {
 values("365.12,374.24,382.69,490.2,612.23",\
 "370.93,380.06,388.51,496.01,618.05",\
 "375.29,384.42,392.87,500.38,622.41",\
 "381.01,390.13,398.58,506.09,628.12",\
 "388.35,397.47,405.93,513.43,635.46",\
 "397.25,406.38,414.83,522.33,644.37");
        }
        rise_transition(template_224) {
 values("10.93,17.61,25.87,42.86,78.17,150.27,295.73,587.69");
        }
        cell_fall(template_225) {
 values("364.61,373.11,380.53,393.4,463.68,556.36",\
 "370.42,378.93,386.35,399.21,469.49,562.18",\
 "374.78,383.29,390.71,403.58,473.85,566.54",\
 "380.5,389,396.43,409.29,479.57,572.25",\
 "387.84,396.35,403.77,416.63,486.91,579.59",\
 "396.74,405.25,412.67,425.53,495.81,588.5");
        }
        fall_transition(template_226) {
 values("12.28,17.06,35.53,60.66,112.52,218.27,431.58");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_223) {
 values("385.67,394.78,403.23,510.7,632.73",\
 "391.47,400.57,409.02,516.5,638.52",\
 "395.82,404.93,413.37,520.85,642.87",\
 "401.55,410.66,419.11,526.58,648.61",\
 "408.93,418.04,426.48,533.96,655.98",\
 "417.89,427,435.45,542.92,664.95");
        }
        rise_transition(template_224) {
 values("11.14,17.78,26,42.92,78.23,150.28,295.74,587.7");
        }
        cell_fall(template_225) {
 values("384.57,393.07,400.49,413.33,483.52,576.18",\
 "390.37,398.87,406.28,419.13,489.32,581.98",\
 "394.72,403.22,410.64,423.48,493.67,586.33",\
 "400.45,408.95,416.37,429.21,499.4,592.06",\
 "407.83,416.33,423.75,436.59,506.78,599.44",\
 "416.79,425.29,432.71,445.55,515.74,608.4");
        }
        fall_transition(template_226) {
 values("12.44,17.19,35.59,60.69,112.54,218.29,431.64");
        }
      }
    }
    }
  }

}
