// ============================================================================
// tsc_divider.sv : sequential divider for centroid fractions
// ============================================================================

module tsc_divider #(
    parameter int WIDTH          = 19,
    parameter int QUOTIENT_WIDTH = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      start,
    input  logic [WIDTH-1:0]          dividend,
    input  logic [WIDTH-1:0]          divisor,

    output logic                      busy,
    output logic                      done,
    output logic [QUOTIENT_WIDTH-1:0] quotient
);

    // The quotient is floor(dividend * 2^QUOTIENT_WIDTH / divisor). The dividend
    // must be below the divisor, so the remainder always fits in WIDTH bits.

    logic [WIDTH-1:0]          remainder;
    logic [WIDTH-1:0]          divisor_held;
    logic [QUOTIENT_WIDTH-1:0] steps;
    logic [WIDTH:0]            doubled;
    logic [WIDTH+1:0]          trial;
    logic                      fits;

    assign doubled = {remainder, 1'b0};
    assign trial   = {1'b0, doubled} - {2'b00, divisor_held};
    assign fits    = ~trial[WIDTH+1];
    assign busy    = steps[0];

    // ========================================================================
    // One quotient bit per cycle
    // ========================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder    <= '0;
            divisor_held <= '0;
            quotient     <= '0;
            steps        <= '0;
        end else if (start && !busy) begin
            remainder    <= dividend;
            divisor_held <= divisor;
            quotient     <= '0;
            steps        <= '1;
        end else if (busy) begin
            remainder    <= fits ? trial[WIDTH-1:0] : doubled[WIDTH-1:0];
            quotient     <= {quotient[QUOTIENT_WIDTH-2:0], fits};
            steps        <= steps >> 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= busy && (steps[QUOTIENT_WIDTH-1:1] == '0);
        end
    end

endmodule
