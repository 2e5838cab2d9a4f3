// ============================================================================
// tsc_lane.sv : demodulator lane, accumulate and readout
// ============================================================================

module tsc_lane #(
  parameter int NUM_LANES = 4,
  parameter int INDEX     = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic [7:0]  sample_channel,
  input  logic [9:0]  sample_index,
  input  logic        sample_first,

  input  logic [15:0] increment0,
  input  logic [15:0] increment1,
  input  logic [1:0]  frequency_enable,
  input  logic [3:0]  raw_shift,

  input  logic        readout_start,
  output logic        lane_busy,
  output logic        readout_busy,
  output logic        readout_valid,
  output logic [7:0]  readout_channel,
  output logic        readout_bit,
  output logic [7:0]  readout_power,
  output logic [15:0] readout_raw,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail_i,
  output logic        bist_fail_q
);

  if (INDEX < 0 || INDEX >= NUM_LANES) begin : g_index_check
    $error("tsc_lane INDEX %0d outside 0 to NUM_LANES - 1", INDEX);
  end

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  // Each pipeline stage is clocked only when a sample or an operation enters
  // it, and in reset. Its registers keep their own load conditions, and the
  // valid flags stay on the lane clock so that they fall again.
  logic        sample_valid_q;
  logic        second_q;
  logic        operation_valid;
  logic        stage1_valid_q;
  logic        stage2_valid_q;
  logic        stage3_valid_q;
  logic        stage4_valid_q;
  logic        write_valid_q;
  logic        read_enable;
  logic        read_valid_q;
  logic        clk_capture;
  logic        clk_stage1;
  logic        clk_stage2;
  logic        clk_stage3;
  logic        clk_stage4;
  logic        clk_write;
  logic        clk_retire;
  logic        clk_read;
  logic        clk_log;

  tsc_clkgate u_capture_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  tsc_clkgate u_stage1_gate (
    .clk         (clk),
    .enable      (operation_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  tsc_clkgate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  tsc_clkgate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  tsc_clkgate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage4)
  );

  tsc_clkgate u_write_gate (
    .clk         (clk),
    .enable      (stage4_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  tsc_clkgate u_retire_gate (
    .clk         (clk),
    .enable      (write_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_retire)
  );

  tsc_clkgate u_read_gate (
    .clk         (clk),
    .enable      (read_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  tsc_clkgate u_log_gate (
    .clk         (clk),
    .enable      (readout_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_log)
  );

  // ==========================================================================
  // Sample capture
  // ==========================================================================

  logic [15:0] sample_data_q;
  logic [7:0]  sample_channel_q;
  logic [9:0]  sample_index_q;
  logic        sample_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      second_q       <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      second_q       <= sample_valid_q;
    end
  end

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      sample_data_q    <= 16'd0;
      sample_channel_q <= 8'd0;
      sample_index_q   <= 10'd0;
      sample_first_q   <= 1'b0;
    end else if (sample_valid) begin
      sample_data_q    <= sample_data;
      sample_channel_q <= sample_channel;
      sample_index_q   <= sample_index;
      sample_first_q   <= sample_first;
    end
  end

  // ==========================================================================
  // Accumulate pipeline
  // ==========================================================================

  // Every sample makes two operations in consecutive cycles, frequency bit 0
  // and then bit 1, at word {bit, channel}. A frequency that is not enabled
  // skips its operation, and its words are left as they are.
  logic [8:0] operation_word;

  assign operation_valid = (sample_valid_q & frequency_enable[0]) | (second_q & frequency_enable[1]);
  assign operation_word  = {second_q, sample_channel_q};

  // Reference values
  // An operation at bit 0 is always followed by bit 1, and every other cycle
  // by bit 0, so sample_valid_q gives the frequency bit of the next cycle.
  logic [10:0] cosine_magnitude;
  logic        cosine_negative;
  logic [10:0] sine_magnitude;
  logic        sine_negative;

  tsc_nco u_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .increment0       (increment0),
    .increment1       (increment1),
    .next_bit         (sample_valid_q),
    .sample_index     (sample_index_q),
    .cosine_magnitude (cosine_magnitude),
    .cosine_negative  (cosine_negative),
    .sine_magnitude   (sine_magnitude),
    .sine_negative    (sine_negative)
  );

  // Operation stages
  logic [8:0]  stage1_word_q;
  logic        stage1_first_q;
  logic [15:0] stage1_sample_q;
  logic [8:0]  stage2_word_q;
  logic        stage2_first_q;
  logic [15:0] stage2_magnitude_q;
  logic        stage2_negative_q;
  logic [8:0]  stage3_word_q;
  logic        stage3_first_q;
  logic [8:0]  stage4_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= operation_valid;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q;
    end
  end

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      stage1_word_q   <= 9'd0;
      stage1_first_q  <= 1'b0;
      stage1_sample_q <= 16'd0;
    end else if (operation_valid) begin
      stage1_word_q   <= operation_word;
      stage1_first_q  <= sample_first_q;
      stage1_sample_q <= sample_data_q;
    end
  end

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      stage2_word_q      <= 9'd0;
      stage2_first_q     <= 1'b0;
      stage2_magnitude_q <= 16'd0;
      stage2_negative_q  <= 1'b0;
    end else if (stage1_valid_q) begin
      stage2_word_q      <= stage1_word_q;
      stage2_first_q     <= stage1_first_q;
      stage2_magnitude_q <= stage1_sample_q[15] ? -stage1_sample_q : stage1_sample_q;
      stage2_negative_q  <= stage1_sample_q[15];
    end
  end

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      stage3_word_q  <= 9'd0;
      stage3_first_q <= 1'b0;
    end else if (stage2_valid_q) begin
      stage3_word_q  <= stage2_word_q;
      stage3_first_q <= stage2_first_q;
    end
  end

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      stage4_word_q <= 9'd0;
    end else if (stage3_valid_q) begin
      stage4_word_q <= stage3_word_q;
    end
  end

  // Partial products
  // Sample and reference are multiplied as magnitudes, with the reference
  // split at bit 6, and the sign of the product is applied afterwards.
  logic [20:0] inphase_high_q;
  logic [21:0] inphase_low_q;
  logic        inphase_negative_q;
  logic [20:0] quadrature_high_q;
  logic [21:0] quadrature_low_q;
  logic        quadrature_negative_q;

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      inphase_high_q        <= 21'd0;
      inphase_low_q         <= 22'd0;
      inphase_negative_q    <= 1'b0;
      quadrature_high_q     <= 21'd0;
      quadrature_low_q      <= 22'd0;
      quadrature_negative_q <= 1'b0;
    end else if (stage2_valid_q) begin
      inphase_high_q        <= stage2_magnitude_q * cosine_magnitude[10:6];
      inphase_low_q         <= stage2_magnitude_q * cosine_magnitude[5:0];
      inphase_negative_q    <= stage2_negative_q ^ cosine_negative;
      quadrature_high_q     <= stage2_magnitude_q * sine_magnitude[10:6];
      quadrature_low_q      <= stage2_magnitude_q * sine_magnitude[5:0];
      quadrature_negative_q <= stage2_negative_q ^ sine_negative;
    end
  end

  // Signed products
  // A negative product is kept as its ones' complement, and the missing one
  // enters the accumulate adder as its carry.
  logic [26:0] inphase_product;
  logic [26:0] quadrature_product;
  logic [31:0] inphase_term_q;
  logic        inphase_carry_q;
  logic [31:0] quadrature_term_q;
  logic        quadrature_carry_q;

  assign inphase_product    = {inphase_high_q, 6'd0} + {5'd0, inphase_low_q};
  assign quadrature_product = {quadrature_high_q, 6'd0} + {5'd0, quadrature_low_q};

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      inphase_term_q     <= 32'd0;
      inphase_carry_q    <= 1'b0;
      quadrature_term_q  <= 32'd0;
      quadrature_carry_q <= 1'b0;
    end else if (stage3_valid_q) begin
      inphase_term_q     <= {5'd0, inphase_product} ^ {32{inphase_negative_q}};
      inphase_carry_q    <= inphase_negative_q;
      quadrature_term_q  <= {5'd0, quadrature_product} ^ {32{quadrature_negative_q}};
      quadrature_carry_q <= quadrature_negative_q;
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic [8:0]  read_address;
  logic [31:0] inphase_read_data;
  logic [31:0] quadrature_read_data;
  logic [31:0] inphase_read_q;
  logic [31:0] quadrature_read_q;

  logic [8:0]  write_word_q;
  logic [31:0] write_inphase_q;
  logic [31:0] write_quadrature_q;
  logic        retired_valid_q;
  logic [8:0]  retired_word_q;
  logic [31:0] retired_inphase_q;
  logic [31:0] retired_quadrature_q;

  // Read capture, in the cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable;
    end
  end

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      inphase_read_q    <= 32'd0;
      quadrature_read_q <= 32'd0;
    end else if (read_valid_q) begin
      inphase_read_q    <= inphase_read_data;
      quadrature_read_q <= quadrature_read_data;
    end
  end

  // Write bypass
  // A word is read three edges before the write of the operation ahead of
  // it lands, so an operation two or three cycles behind on the same word
  // takes that value from the write or retired register instead. The choice
  // is made a cycle early, and the first set of a slot takes zero here.
  // Consecutive operations always differ in the frequency bit.
  logic        match_write;
  logic        match_retired;
  logic [31:0] forward_inphase_q;
  logic [31:0] forward_quadrature_q;
  logic        use_read_q;

  assign match_write   = write_valid_q && (stage3_word_q == write_word_q);
  assign match_retired = retired_valid_q && (stage3_word_q == retired_word_q);

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      forward_inphase_q    <= 32'd0;
      forward_quadrature_q <= 32'd0;
      use_read_q           <= 1'b0;
    end else if (stage3_valid_q) begin
      if (stage3_first_q) begin
        forward_inphase_q    <= 32'd0;
        forward_quadrature_q <= 32'd0;
      end else if (match_write) begin
        forward_inphase_q    <= write_inphase_q;
        forward_quadrature_q <= write_quadrature_q;
      end else begin
        forward_inphase_q    <= retired_inphase_q;
        forward_quadrature_q <= retired_quadrature_q;
      end
      use_read_q <= !stage3_first_q && !match_write && !match_retired;
    end
  end

  // Accumulate
  // Both sources are added and one sum is chosen at the end, so the select
  // and its fanout stay out of the adder path.
  logic [31:0] inphase_read_sum;
  logic [31:0] inphase_forward_sum;
  logic [31:0] quadrature_read_sum;
  logic [31:0] quadrature_forward_sum;

  assign inphase_read_sum       = inphase_read_q + inphase_term_q + {31'd0, inphase_carry_q};
  assign inphase_forward_sum    = forward_inphase_q + inphase_term_q + {31'd0, inphase_carry_q};
  assign quadrature_read_sum    = quadrature_read_q + quadrature_term_q + {31'd0, quadrature_carry_q};
  assign quadrature_forward_sum = forward_quadrature_q + quadrature_term_q + {31'd0, quadrature_carry_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q   <= 1'b0;
      retired_valid_q <= 1'b0;
    end else begin
      write_valid_q   <= stage4_valid_q;
      retired_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_word_q       <= 9'd0;
      write_inphase_q    <= 32'd0;
      write_quadrature_q <= 32'd0;
    end else if (stage4_valid_q) begin
      write_word_q       <= stage4_word_q;
      write_inphase_q    <= use_read_q ? inphase_read_sum : inphase_forward_sum;
      write_quadrature_q <= use_read_q ? quadrature_read_sum : quadrature_forward_sum;
    end
  end

  always_ff @(posedge clk_retire or negedge rst_n) begin
    if (!rst_n) begin
      retired_word_q       <= 9'd0;
      retired_inphase_q    <= 32'd0;
      retired_quadrature_q <= 32'd0;
    end else if (write_valid_q) begin
      retired_word_q       <= write_word_q;
      retired_inphase_q    <= write_inphase_q;
      retired_quadrature_q <= write_quadrature_q;
    end
  end

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic       readout_reading_q;
  logic [8:0] readout_count_q;
  logic [7:0] readout_pipe_q;
  logic [8:0] readout_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_reading_q <= 1'b0;
      readout_count_q   <= 9'd0;
    end else if (readout_start) begin
      readout_reading_q <= 1'b1;
      readout_count_q   <= 9'd0;
    end else if (readout_reading_q) begin
      readout_count_q <= readout_count_q + 9'd1;
      if (readout_count_q == 9'd287) begin
        readout_reading_q <= 1'b0;
      end
    end
  end

  // Read, capture and the six stages of tsc_logpower
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pipe_q <= 8'd0;
    end else begin
      readout_pipe_q <= {readout_pipe_q[6:0], readout_reading_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_word_q <= 9'd0;
    end else if (readout_start) begin
      readout_word_q <= 9'd0;
    end else if (readout_valid) begin
      readout_word_q <= readout_word_q + 9'd1;
    end
  end

  tsc_logpower u_log (
    .clk           (clk_log),
    .rst_n         (rst_n),
    .word_valid    (readout_pipe_q[1]),
    .accumulator_i (inphase_read_q),
    .accumulator_q (quadrature_read_q),
    .raw_shift     (raw_shift),
    .power         (readout_power),
    .raw           (readout_raw)
  );

  assign readout_valid   = readout_pipe_q[7];
  assign readout_channel = readout_word_q[8:1];
  assign readout_bit     = readout_word_q[0];
  assign readout_busy    = readout_reading_q | (|readout_pipe_q);

  assign lane_busy = sample_valid_q | second_q | stage1_valid_q | stage2_valid_q | stage3_valid_q | stage4_valid_q
                   | write_valid_q;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Port A reads for the accumulate and for the readout, which never overlap.
  // Port B only writes. The first set of a slot does not read.
  assign read_enable  = readout_reading_q | (stage2_valid_q & ~stage2_first_q);
  assign read_address = readout_reading_q ? {readout_count_q[0], readout_count_q[8:1]} : stage2_word_q;

  logic [31:0] unused_inphase_b_read_data;
  logic [31:0] unused_quadrature_b_read_data;

  tsc_sram_2p512x32 u_inphase (
    .clk          (clk),
    .a_enable     (read_enable),
    .a_write      (1'b0),
    .a_address    (read_address),
    .a_write_data (32'd0),
    .a_read_data  (inphase_read_data),
    .b_enable     (write_valid_q),
    .b_write      (1'b1),
    .b_address    (write_word_q),
    .b_write_data (write_inphase_q),
    .b_read_data  (unused_inphase_b_read_data),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_fail    (bist_fail_i)
  );

  tsc_sram_2p512x32 u_quadrature (
    .clk          (clk),
    .a_enable     (read_enable),
    .a_write      (1'b0),
    .a_address    (read_address),
    .a_write_data (32'd0),
    .a_read_data  (quadrature_read_data),
    .b_enable     (write_valid_q),
    .b_write      (1'b1),
    .b_address    (write_word_q),
    .b_write_data (write_quadrature_q),
    .b_read_data  (unused_quadrature_b_read_data),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_fail    (bist_fail_q)
  );

endmodule
