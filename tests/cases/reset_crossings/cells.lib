/* cells.lib   Three cells for the reset-crossing check's tests */
library (reset_crossing_cells) {
  cell (INV) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "A*B"; }
  }
  cell (DFFR) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; clear : "!RESETN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESETN) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
