// ============================================================================
// tsc_rstsync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module tsc_rstsync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic reset_n;
    logic stage;
    logic released;

    // Test mode keeps the flops out of reset so that scan controls them
    assign reset_n = rst_in_n | test_mode;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage    <= 1'b0;
            released <= 1'b0;
        end else begin
            stage    <= 1'b1;
            released <= stage;
        end
    end

    assign rst_out_n = released | test_mode;

endmodule
