// ============================================================================
// tsc_sram_1p512x64.sv : single-port 512x64 macro and BIST compare
// ============================================================================

module tsc_sram_1p512x64 (
    input  logic        clk,

    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_clear,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        bist_fail
);

    localparam int WIDTH = 64;

    logic             bist_access;
    logic             read_pending;
    logic [WIDTH-1:0] bist_capture;
    logic             clk_capture;

    assign bist_access = bist_enable & (bist_read | bist_write);

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
    );

    // ------------------------------------------------------------------------
    // BIST capture and sticky compare
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= bist_enable & bist_read;
        end
    end

    tsc_clkgate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture or negedge rst_n) begin
        if (!rst_n) begin
            bist_capture <= '0;
        end else if (read_pending) begin
            bist_capture <= read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_compare && (bist_capture != {WIDTH{bist_data}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
