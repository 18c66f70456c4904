/* A hand-written view of a three-pin block for the failure cases of
   scripts/check_handoff.py: figures chosen to match timing/timing_tt.tsv. */
library (lanecodec_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_2d) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  lu_table_template(delay_2d) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10");
    index_2("1,2");
  }
  lu_table_template(tree_1d) {
    variable_1 : input_net_transition;
    index_1("0,10");
  }
  cell (lanecodec) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree_1d) { values("100,101"); }
        cell_fall(tree_1d) { values("110,111"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree_1d) { values("150,151"); }
        cell_fall(tree_1d) { values("160,161"); }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2d) { values("20,21", "22,23"); }
        fall_constraint(check_2d) { values("25,26", "27,28"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2d) { values("-30,-29", "-28,-27"); }
        fall_constraint(check_2d) { values("-35,-34", "-33,-32"); }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "early";
        cell_rise(delay_2d) { values("200,210", "220,230"); }
        cell_fall(delay_2d) { values("205,215", "225,235"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2d) { values("250,260", "270,280"); }
        cell_fall(delay_2d) { values("255,265", "275,285"); }
      }
    }
  }
}
