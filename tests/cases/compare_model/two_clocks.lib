library (two_clocks) {
  cell (block) {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("586.67,588.07");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("691.26,692.66");
        }
      }
    }
    pin("clk_fabric") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("639.76,641.16");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("654.98,656.38");
        }
      }
    }
    pin("ahb_hwrite") {
      direction : input;
    }
  }
}
