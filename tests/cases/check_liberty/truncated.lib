/* Bad case for the Liberty check: the file ends inside the cell group. */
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
