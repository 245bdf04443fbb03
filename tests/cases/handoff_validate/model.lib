/* Timing view of blowhole_duc, cut down */
library (blowhole_duc_ff) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  current_unit : "1mA";
  time_unit : "1ps";
  voltage_unit : "1V";

  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("0.65,5,20");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.65,5,20");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("0.65,10,40");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0,80");
  }
  type ("ifft_rx_c0_exp") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("blowhole_duc") {
    area : 10761.065;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.9361;
      max_transition : 319.10898;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("110.12,116.17");
        }
        cell_fall(template_5) {
 values("111.36,119.90");
        }
      }
    }
    pin("ifft_rx_ready") {
      direction : output;
      capacitance : 0.6499;
      max_transition : 320.00000;
      max_capacitance : 40.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("199.67,206.12,257.50",\
 "208.31,214.76,266.13");
        }
        rise_transition(template_2) {
 values("5.35,11.32,36.72");
        }
        cell_fall(template_3) {
 values("199.01,205.98,250.70",\
 "207.64,214.61,259.33");
        }
        fall_transition(template_2) {
 values("5.14,10.44,32.43");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("244.61,248.06,273.71",\
 "253.22,256.66,282.31");
        }
        rise_transition(template_2) {
 values("5.46,11.43,36.82");
        }
        cell_fall(template_1) {
 values("242.81,246.14,256.42",\
 "251.42,254.74,265.03");
        }
        fall_transition(template_2) {
 values("5.29,10.57,32.53");
        }
      }
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.7987;
      max_transition : 319.75162;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-51.54,-46.37",\
 "-57.22,-52.05");
        }
        fall_constraint(template_4) {
 values("-45.14,-36.89",\
 "-50.83,-42.58");
        }
      }
    }
    bus("ifft_rx_c0_exp") {
      bus_type : ifft_rx_c0_exp;
      direction : input;
      capacitance : 0.0000;
    pin("ifft_rx_c0_exp[3]") {
      direction : input;
      capacitance : 0.7061;
      max_transition : 319.82333;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("17.83,13.08",\
 "24.16,19.41");
        }
        fall_constraint(template_4) {
 values("19.50,-1.40",\
 "25.83,4.93");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("196.77,202.00",\
 "191.02,196.25");
        }
        fall_constraint(template_4) {
 values("192.67,200.77",\
 "186.92,195.02");
        }
      }
    }
    }
  }

}
