/* Bad case for the Liberty check: din[1] has no hold arc, and dout is over its clock-to-output budget. */
library (xeq_case_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";

  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("1,5,20");
  }
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("xeq_case") {
    area : 10.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
          values("20,40", "10,30");
        }
        fall_constraint(check_2x2) {
          values("25,45", "15,35");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
          values("5,2", "8,4");
        }
        fall_constraint(check_2x2) {
          values("5,2", "8,4");
        }
      }
    }
    bus("din") {
      bus_type : din;
      direction : input;
      pin("din[0]") {
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_2x2) {
            values("30,50", "20,40");
          }
          fall_constraint(check_2x2) {
            values("30,50", "20,40");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check_2x2) {
            values("5,2", "8,4");
          }
          fall_constraint(check_2x2) {
            values("5,2", "8,4");
          }
        }
      }
      pin("din[1]") {
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_2x2) {
            values("30,50", "20,40");
          }
          fall_constraint(check_2x2) {
            values("30,50", "20,40");
          }
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
          values("480,500,560", \
                 "500,520,580");
        }
        cell_fall(delay_2x3) {
          values("470,490,550", \
                 "490,510,570");
        }
      }
    }
    pin("valid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
          values("300,320,380", \
                 "320,340,400");
        }
        cell_fall(delay_2x3) {
          values("300,320,380", \
                 "320,340,400");
        }
      }
    }
  }
}
