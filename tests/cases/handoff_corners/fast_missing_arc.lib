/* Test input of scripts/handoff_corners.py: fast_missing_arc, written by make_fixtures.py */
library (corner_test_fast_missing_arc) {
  cell (rxbf) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("out_a") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("220.00,236.50,253.00,269.50",\
 "225.50,242.00,258.50,275.00",\
 "231.00,247.50,264.00,280.50");
        }
        cell_fall(template_1) {
 values("217.25,233.75,250.25,266.75",\
 "222.75,239.25,255.75,272.25",\
 "228.25,244.75,261.25,277.75");
        }
      }
    }
  }
}
