/* bad_clock_gate.lib : clock gate whose test enable does not open it, for shift_capture.py */
library (bad_clock_gate) {
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L,\
               L L H : - : L,\
               L H L : - : H,\
               L H H : - : H,\
               H - - : - : N";
    }
    pin (int_GATE) { direction : internal; }
    pin (GCLK) { direction : output; state_function : "CLK * int_GATE"; }
    pin (CLK) { direction : input; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
  }
}
