/* Test input of scripts/handoff_corners.py: fast_with_slow_delays, written by make_fixtures.py */
library (corner_test_fast_with_slow_delays) {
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
 values("400.00,430.00,460.00,490.00",\
 "410.00,440.00,470.00,500.00",\
 "420.00,450.00,480.00,510.00");
        }
        cell_fall(template_1) {
 values("395.00,425.00,455.00,485.00",\
 "405.00,435.00,465.00,495.00",\
 "415.00,445.00,475.00,505.00");
        }
      }
    }
    pin("out_b") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("420.00,450.00,480.00,510.00",\
 "430.00,460.00,490.00,520.00",\
 "440.00,470.00,500.00,530.00");
        }
        cell_fall(template_1) {
 values("415.00,445.00,475.00,505.00",\
 "425.00,455.00,485.00,515.00",\
 "435.00,465.00,495.00,525.00");
        }
      }
    }
  }
}
