library (first) {
  cell ("fraser_rqd") {
    pin("rst_core_n") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : recovery_rising;
        rise_constraint(scalar) {
          values("823.25");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : removal_rising;
        rise_constraint(scalar) {
          values("40.07");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1524.5");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-355.1");
        }
      }
    }
  }
}
