// ============================================================================
// tsc_clkmux.sv : test clock multiplexer
// ============================================================================

module tsc_clkmux (
    input  logic clk_functional,
    input  logic clk_test,
    input  logic test_mode,
    output logic clk_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (clk_functional),
        .A1 (clk_test),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
