// ============================================================================
// tsc_logpower.sv : log power and raw value of one word
// ============================================================================

module tsc_logpower (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] accumulator_i,
  input  logic [31:0] accumulator_q,
  input  logic [3:0]  raw_shift,
  output logic [7:0]  power,
  output logic [15:0] raw
);

  // --------------------------------------------------------------------------
  // Bit length
  // --------------------------------------------------------------------------

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [4:0]  top;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic [1:0]  pair;
    top[4]  = |value[31:16];
    half    = top[4] ? value[31:16] : value[15:0];
    top[3]  = |half[15:8];
    quarter = top[3] ? half[15:8] : half[7:0];
    top[2]  = |quarter[7:4];
    eighth  = top[2] ? quarter[7:4] : quarter[3:0];
    top[1]  = |eighth[3:2];
    pair    = top[1] ? eighth[3:2] : eighth[1:0];
    top[0]  = pair[1];
    bit_length = (pair != 2'b00) ? {1'b0, top} + 6'd1 : 6'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: magnitudes
  // --------------------------------------------------------------------------

  // Words are taken only when valid, so the stages behind stay still while
  // the accumulate reads pass through the capture registers.
  logic [31:0] inphase_magnitude_q;
  logic [31:0] quadrature_magnitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_magnitude_q    <= 32'd0;
      quadrature_magnitude_q <= 32'd0;
    end else if (word_valid) begin
      inphase_magnitude_q    <= accumulator_i[31] ? -accumulator_i : accumulator_i;
      quadrature_magnitude_q <= accumulator_q[31] ? -accumulator_q : accumulator_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalizing shift
  // --------------------------------------------------------------------------

  logic [5:0]  length;
  logic [4:0]  scale;
  logic [31:0] inphase_delayed_q;
  logic [31:0] quadrature_delayed_q;
  logic [4:0]  scale_q;

  assign length = bit_length(inphase_magnitude_q | quadrature_magnitude_q);
  assign scale  = (length > 6'd12) ? 5'(length - 6'd12) : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_delayed_q    <= 32'd0;
      quadrature_delayed_q <= 32'd0;
      scale_q              <= 5'd0;
    end else begin
      inphase_delayed_q    <= inphase_magnitude_q;
      quadrature_delayed_q <= quadrature_magnitude_q;
      scale_q              <= scale;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize to 12 bits, magnitude estimate
  // --------------------------------------------------------------------------

  // Both orders of the estimate are added while the magnitudes are compared,
  // so the comparison only drives the final select.
  logic        inphase_larger;
  logic [31:0] inphase_estimate;
  logic [31:0] quadrature_estimate;
  logic [11:0] inphase_normal_q;
  logic [11:0] quadrature_normal_q;
  logic [4:0]  scale_normal_q;
  logic [31:0] estimate_q;

  assign inphase_larger      = inphase_delayed_q > quadrature_delayed_q;
  assign inphase_estimate    = inphase_delayed_q + (quadrature_delayed_q >> 1);
  assign quadrature_estimate = quadrature_delayed_q + (inphase_delayed_q >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_normal_q    <= 12'd0;
      quadrature_normal_q <= 12'd0;
      scale_normal_q      <= 5'd0;
      estimate_q          <= 32'd0;
    end else begin
      inphase_normal_q    <= 12'(inphase_delayed_q >> scale_q);
      quadrature_normal_q <= 12'(quadrature_delayed_q >> scale_q);
      scale_normal_q      <= scale_q;
      estimate_q          <= inphase_larger ? inphase_estimate : quadrature_estimate;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: squares, raw value
  // --------------------------------------------------------------------------

  logic [31:0] shifted;
  logic [23:0] inphase_square_q;
  logic [23:0] quadrature_square_q;
  logic [4:0]  scale_square_q;
  logic [15:0] raw_q;

  assign shifted = estimate_q >> raw_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_square_q    <= 24'd0;
      quadrature_square_q <= 24'd0;
      scale_square_q      <= 5'd0;
      raw_q               <= 16'd0;
    end else begin
      inphase_square_q    <= inphase_normal_q * inphase_normal_q;
      quadrature_square_q <= quadrature_normal_q * quadrature_normal_q;
      scale_square_q      <= scale_normal_q;
      raw_q               <= (shifted[31:16] != 16'd0) ? 16'hFFFF : shifted[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: sum of squares
  // --------------------------------------------------------------------------

  logic [24:0] sum_q;
  logic [4:0]  scale_sum_q;
  logic [15:0] raw_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q       <= 25'd0;
      scale_sum_q <= 5'd0;
      raw_sum_q   <= 16'd0;
    end else begin
      sum_q       <= {1'b0, inphase_square_q} + {1'b0, quadrature_square_q};
      scale_sum_q <= scale_square_q;
      raw_sum_q   <= raw_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: log2
  // --------------------------------------------------------------------------

  // The exponent and the two bits below the leading one form 4 e + f
  // directly. Bits below bit 0 of the sum count as zero. The level of a
  // 32-bit word is at most 252, so the limit at 255 needs no logic.
  logic [5:0]  sum_length;
  logic [4:0]  exponent;
  logic [1:0]  fraction;
  logic [7:0]  level;

  assign sum_length = bit_length({7'd0, sum_q});
  assign exponent   = 5'(sum_length - 6'd1);
  assign fraction   = 2'({sum_q, 2'b00} >> exponent);
  assign level      = {1'b0, exponent, fraction} + {scale_sum_q, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 8'd0;
      raw   <= 16'd0;
    end else begin
      if (sum_length == 6'd0) begin
        power <= 8'd0;
      end else begin
        power <= level;
      end
      raw <= raw_sum_q;
    end
  end

endmodule
