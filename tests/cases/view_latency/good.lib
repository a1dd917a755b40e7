/* Good input of the view-latency report (scripts/view_clock_latency.py),
   written by hand for make view-latency-cases: one clock pin with both
   tree-path arcs; at 20 ps the report must give 110.0 and 220.0, and with
   --min-period 800.000. */
library (case_good) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  cell (case) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("800");
        }
        fall_constraint(scalar) {
          values("800");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("100,120");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("200,240");
        }
      }
    }
  }
}
