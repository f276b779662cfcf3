library (second) {
  cell ("fraser_rqd") {
    pin("rst_core_n") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : recovery_rising;
        rise_constraint(scalar) {
          values("111.1");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : removal_rising;
        rise_constraint(scalar) {
          values("-54.17");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-999.0");
        }
      }
    }
  }
}
