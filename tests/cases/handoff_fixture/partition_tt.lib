/* A stand-in for the partition's view: the check reads one cell from it. */
library (stub_tt) {
  time_unit : "1ps";
  cell (stub) {
    pin("a") { direction : input; capacitance : 1.0; }
  }
}
