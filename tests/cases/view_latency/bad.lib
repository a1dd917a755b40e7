/* Bad input of the view-latency report (scripts/view_clock_latency.py),
   written by hand for make view-latency-cases: the clock pin's arcs are
   plain combinational ones, so the view states no insertion and no minimum
   period, and the report must stop in either form. */
library (case_bad) {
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
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_1) {
 values("100,120");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_1) {
 values("200,240");
        }
      }
    }
  }
}
