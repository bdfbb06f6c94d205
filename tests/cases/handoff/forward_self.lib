/* Bad input for scripts/handoff_liberty.py check: the forwarded clock
   out_clk_fwd timed from itself, with a negative cell_rise on its falling
   edge, and an output whose arc has a negative delay. The pattern is that
   of write_timing_model with the generated clock on the output port left
   in place; the figures are made up. */
library (forward_self) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  3.00000");
  }
  cell ("ingoda_chip") {
    pin("out_clk") {
      direction : input;
      clock : true;
      capacitance : 0.2440;
    }
    pin("out_clk_fwd") {
      direction : output;
      timing() {
        related_pin : "out_clk_fwd";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.00000,  6.00000");
          values("4.70000,5.20000");
        }
        cell_fall(template_1) {
          index_1("2.00000,  6.00000");
          values("4.50000,5.00000");
        }
      }
      timing() {
        related_pin : "out_clk_fwd";
        timing_type : falling_edge;
        cell_rise(template_1) {
          index_1("2.00000,  6.00000");
          values("-4.70000,-4.10000");
        }
        cell_fall(template_1) {
          index_1("2.00000,  6.00000");
          values("5.30000,5.80000");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "out_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.00000,  6.00000");
          values("-0.10000,6.80000");
        }
      }
    }
    pin("in_afull") {
      direction : output;
      timing() {
        related_pin : "out_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.50000");
        }
      }
    }
  }
}
