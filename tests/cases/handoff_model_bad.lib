/* Timing model of a two-port block for the hand-off selftest: its setup at in_a is 2 ps kinder than
   the block's in handoff_block_bad.tsv. */
library (handoff_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (ipred) {
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 1.3;
    }
    pin(hclk) {
      direction : input;
      clock : true;
      capacitance : 2.6;
    }
    pin(in_a) {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
      }
    }
    pin(out_a) {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
  }
}
