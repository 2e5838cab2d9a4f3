/* bad_scan_cell.lib : scan flop whose select is inverted, for shift_capture.py */
library (bad_scan_cell) {
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(SCE*D)+(!SCE*SCD)";
      clear : "!RESET_B";
    }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
