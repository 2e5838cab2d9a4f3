// ============================================================================
// tsc_sram_2p512x32.sv : two-port 512x32 macro and BIST compare
// ============================================================================

module tsc_sram_2p512x32 (
    input  logic        clk,

    input  logic        a_enable,
    input  logic        a_write,
    input  logic [8:0]  a_address,
    input  logic [31:0] a_write_data,
    output logic [31:0] a_read_data,

    input  logic        b_enable,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [31:0] b_write_data,
    output logic [31:0] b_read_data,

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

    localparam int WIDTH = 32;

    logic             bist_access;
    logic             read_pending;
    logic [WIDTH-1:0] bist_capture;
    logic             clk_capture;

    assign bist_access = bist_enable & (bist_read | bist_write);

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_enable & a_write),
        .A_REN       (a_enable & ~a_write),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_enable & b_write),
        .B_REN       (b_enable & ~b_write),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_read_data),
        .B_BM        ({WIDTH{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  ({WIDTH{1'b0}}),
        .B_BIST_BM   ({WIDTH{1'b1}})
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
            bist_capture <= a_read_data;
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
