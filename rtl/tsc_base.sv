// ============================================================================
// tsc_base.sv : baselines, deltas, seeding and baseline passes
// ============================================================================

module tsc_base #(
    parameter int NUM_LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic [NUM_LANES-1:0]    readout_valid,
    input  logic [16*NUM_LANES-1:0] readout_raw,

    input  logic                    base_start,
    input  logic [3:0]              base_group,
    input  logic [3:0]              base_drive,
    input  logic [3:0]              base_seed,
    input  logic                    base_carry,
    input  logic [3:0]              base_links,
    input  logic                    base_doze,
    input  logic [1:0]              base_pass,
    input  logic [3:0]              base_pass_links,
    input  logic                    base_pass_start,
    input  logic                    carry_start,
    input  logic [39:0]             carry_links,
    input  logic                    carry_previous,
    input  logic                    carry_reuse,
    output logic                    base_busy,
    output logic                    base_touch,
    output logic [10:0]             base_touch_node,

    input  logic                    frame_current,
    output logic                    frame_enable,
    output logic                    frame_write,
    output logic                    frame_select,
    output logic [8:0]              frame_address,
    output logic [63:0]             frame_write_data,
    input  logic [63:0]             frame_read_data,

    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]             touch_threshold,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [3:0]              base_shift,

    input  logic                    bist_enable,
    input  logic                    bist_write,
    input  logic                    bist_read,
    input  logic [8:0]              bist_address,
    input  logic                    bist_data,
    input  logic                    bist_compare,
    input  logic                    bist_clear,
    output logic                    bist_fail
);

    typedef enum logic [2:0] {
        IDLE,
        READOUT,
        ACCEPT,
        REJECT,
        CARRY
    } state_t;

    localparam logic [8:0] READOUT_LAST = 9'd289;
    localparam logic [8:0] ACCEPT_LAST  = 9'd76;
    localparam logic [8:0] REJECT_LAST  = 9'd35;
    localparam logic [8:0] CARRY_LAST   = 9'd79;
    localparam logic [8:0] SCALE_WORDS  = 9'd360;

    state_t     state;
    logic [8:0] step;
    logic       running;

    // ------------------------------------------------------------------------
    // Slot fields
    // ------------------------------------------------------------------------
    logic [2:0]  lane;
    logic        drive_bit;
    logic [3:0]  seed_links;
    logic        carry;
    logic [3:0]  links;
    logic        doze;
    logic [3:0]  clear_links;
    logic [8:0]  group_word;
    logic [10:0] group_node;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane       <= '0;
            drive_bit  <= 1'b0;
            seed_links <= '0;
            carry      <= 1'b0;
            links      <= '0;
            doze       <= 1'b0;
            group_word <= '0;
            group_node <= '0;
        end else if (base_start) begin
            lane       <= base_drive[3:1];
            drive_bit  <= base_drive[0];
            seed_links <= base_seed;
            carry      <= base_carry;
            links      <= base_links;
            doze       <= base_doze;
            group_word <= {base_group, 5'b0} + {3'b0, base_group, 2'b0};
            group_node <= {base_group, 7'b0} + {3'b0, base_group, 4'b0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_links <= '0;
        end else if (base_pass_start) begin
            clear_links <= base_pass_links;
        end
    end

    // link of a group word (word / 9)
    function automatic logic [1:0] link_of(input logic [5:0] word);
        return {word >= 6'd18, (word >= 6'd27) || ((word >= 6'd9) && (word < 6'd18))};
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic        selected_valid;
    logic [15:0] selected_raw;
    logic [3:0]  kept_links;
    logic        accept_skip;
    logic        last_step;
    logic [5:0]  carry_word;

    always_comb begin
        selected_valid = 1'b0;
        selected_raw   = '0;
        for (int l = 0; l < NUM_LANES; l++) begin
            if (int'(lane) == l) begin
                selected_valid = readout_valid[l];
                selected_raw   = readout_raw[16*l +: 16];
            end
        end
    end

    // Seeded links are written in the readout, and a carry slot's baselines
    // wait for the frame's carry pass, so neither takes an accept pass.
    assign kept_links  = links & ~seed_links;
    assign accept_skip = carry | ~|kept_links;

    always_comb begin
        case (state)
            READOUT: last_step = running && (step == READOUT_LAST);
            ACCEPT:  last_step = step == ACCEPT_LAST;
            REJECT:  last_step = step == REJECT_LAST;
            CARRY:   last_step = (step == CARRY_LAST) && (carry_word == 6'd35);
            default: last_step = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            step    <= '0;
            running <= 1'b0;
        end else if (base_start) begin
            state   <= READOUT;
            step    <= '0;
            running <= 1'b0;
        end else if (base_pass_start && (base_pass == 2'd1) && !accept_skip) begin
            state <= ACCEPT;
            step  <= '0;
        end else if (base_pass_start && (base_pass == 2'd2)) begin
            state <= REJECT;
            step  <= '0;
        end else if (carry_start) begin
            state <= CARRY;
            step  <= '0;
        end else if (last_step) begin
            state   <= IDLE;
            running <= 1'b0;
        end else if (state == READOUT && !running) begin
            running <= selected_valid;
        end else if (state == CARRY && step == CARRY_LAST) begin
            step <= '0;
        end else if (state != IDLE) begin
            step <= step + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_word <= '0;
        end else if (carry_start) begin
            carry_word <= '0;
        end else if (state == CARRY && step == CARRY_LAST) begin
            carry_word <= carry_word + 6'd1;
        end
    end

    assign base_busy = state != IDLE;

    // ------------------------------------------------------------------------
    // Raw values of one word
    // ------------------------------------------------------------------------
    logic [15:0] raw;
    logic [15:0] raw_word [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw <= '0;
        end else if (state == READOUT) begin
            raw <= selected_raw;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int q = 0; q < 4; q++) begin
                raw_word[q] <= '0;
            end
        end else if (running && (step[0] == drive_bit)) begin
            raw_word[step[2:1]] <= raw;
        end
    end

    // ------------------------------------------------------------------------
    // Step decode
    // ------------------------------------------------------------------------
    logic       readout_fetch;
    logic       readout_compute;
    logic       readout_store;
    logic [5:0] fetch_word;
    logic [5:0] compute_word;
    logic       accept_fetch;
    logic       accept_begin;
    logic       accept_frame_fetch;
    logic       accept_compute;
    logic       accept_result;
    logic       accept_store;
    logic [5:0] accept_fetch_word;
    logic [5:0] accept_frame_word;
    logic       reject_store;

    // A frame word arrives two cycles later than a baseline word, because the
    // frame port is registered beside its macros, so the frame is read two
    // steps ahead of the baseline macro and both meet at compute.
    assign readout_fetch       = running && (step[2:0] == 3'd6) && (step < 9'd288);
    assign readout_store       = running && (step[2:0] == 3'd1) && (step >= 9'd9);
    assign fetch_word          = step[8:3];
    assign compute_word        = step[8:3] - 6'd1;

    assign accept_frame_fetch = (state == ACCEPT) && step[0] && (step < 9'd70);
    assign accept_fetch       = (state == ACCEPT) && step[0] && (step < 9'd72);
    assign accept_store       = (state == ACCEPT) && !step[0] && (step >= 9'd6);
    assign accept_result      = (state == ACCEPT) && !step[0] && (step >= 9'd4) && (step < 9'd76);
    assign accept_fetch_word  = step[6:1];

    // An accept pass requests frame word w at step 2 w - 1, two steps ahead
    // of its baseline read, and word 0 in the cycle of base_pass_start.
    assign accept_begin      = base_pass_start && (base_pass == 2'd1) && !accept_skip;
    assign accept_frame_word = accept_begin ? 6'd0 : step[6:1] + 6'd1;

    assign reject_store = (state == REJECT) && clear_links[link_of(step[5:0])];

    // The compute strobes load every result register, so they are decoded a
    // cycle ahead and come straight from flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_compute <= 1'b0;
            accept_compute  <= 1'b0;
        end else begin
            readout_compute <= running && (step[2:0] == 3'd7) && !last_step;
            accept_compute  <= (state == ACCEPT) && !step[0] && (step >= 9'd2) && (step < 9'd74);
        end
    end

    // ------------------------------------------------------------------------
    // Baseline macro
    // ------------------------------------------------------------------------
    logic        fetch_enabled;
    logic        base_read;
    logic        base_write;
    logic [8:0]  base_address;
    logic [8:0]  fetch_address;
    logic [63:0] base_read_data;
    logic [63:0] baseline;
    logic [8:0]  result_address;
    logic [63:0] result_base;
    logic        result_base_write;

    logic        carry_fetch;
    logic        carry_store;
    logic        scale_fetch;
    logic        scale_store;
    logic [63:0] scale_word;
    logic [8:0]  carry_fetch_address;

    assign fetch_enabled = (state == ACCEPT) ? kept_links[link_of(accept_fetch_word)]
                                             : kept_links[link_of(fetch_word)] && !carry;
    assign base_read     = ((readout_fetch || accept_fetch) && fetch_enabled) || carry_fetch || scale_fetch;
    assign base_write    = ((readout_store || accept_store || carry_store) && result_base_write) || scale_store;
    assign fetch_address = scale_fetch ? SCALE_WORDS + 9'(carry_word)
                         : (state == CARRY) ? carry_fetch_address
                         : group_word + 9'((state == ACCEPT) ? accept_fetch_word : fetch_word);
    assign base_address  = scale_store ? SCALE_WORDS + 9'(carry_word)
                         : base_write  ? result_address : fetch_address;

    tsc_sram_1p512x64 u_baselines (
        .clk          (clk),
        .enable       (base_read | base_write),
        .write        (base_write),
        .address      (base_address),
        .write_data   (scale_store ? scale_word : result_base),
        .read_data    (base_read_data),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .bist_fail    (bist_fail)
    );

    // The macro output is captured in every cycle, because it must reach a
    // register with no logic in front of it. The pipeline uses it in the
    // cycle after each read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            baseline <= '0;
        end else begin
            baseline <= base_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Node arithmetic
    // ------------------------------------------------------------------------
    logic signed [15:0] threshold;
    logic [63:0]        readout_delta;
    logic [63:0]        readout_base;
    logic [63:0]        accept_base;
    logic               compute_enabled;
    logic               compute_seed;

    assign threshold       = {1'b0, touch_threshold[14:0]};
    assign compute_enabled = links[link_of(compute_word)];
    assign compute_seed    = seed_links[link_of(compute_word)];

    // A carry slot stores its raw values in the frame for the carry pass.
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            logic [15:0]        node_raw;
            logic [15:0]        node_base;
            logic signed [16:0] difference;
            node_raw   = raw_word[q];
            node_base  = baseline[16*q +: 16];
            difference = $signed({1'b0, node_raw}) - $signed({1'b0, node_base});
            if (!compute_enabled || compute_seed) begin
                readout_delta[16*q +: 16] = '0;
            end else if (carry) begin
                readout_delta[16*q +: 16] = node_raw;
            end else if (difference > 17'sd32767) begin
                readout_delta[16*q +: 16] = 16'h7FFF;
            end else if (difference < -17'sd32768) begin
                readout_delta[16*q +: 16] = 16'h8000;
            end else begin
                readout_delta[16*q +: 16] = difference[15:0];
            end
            readout_base[16*q +: 16] = node_raw;
        end
    end

    // tracker update
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            logic [15:0]        node_base;
            logic signed [15:0] node_delta;
            logic signed [15:0] change;
            logic signed [17:0] updated;
            node_base  = baseline[16*q +: 16];
            node_delta = frame_read_data[16*q +: 16];
            change     = node_delta >>> base_shift;
            updated    = $signed({2'b00, node_base}) + 18'(change);
            if (node_delta > threshold) begin
                accept_base[16*q +: 16] = node_base;
            end else if (updated < 18'sd0) begin
                accept_base[16*q +: 16] = '0;
            end else if (updated > 18'sd65535) begin
                accept_base[16*q +: 16] = 16'hFFFF;
            end else begin
                accept_base[16*q +: 16] = updated[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Carry pass
    // ------------------------------------------------------------------------
    // After a hop the frame's carry slots hold raw values at the new
    // frequency and the baselines of the old one. A channel's gain change is
    // the same in every group, so for each channel the pass sums raw and old
    // baseline over the carried groups and takes the scale raw / baseline
    // as m x 2^e / 256, with a ten-bit m and e from -8 to 18. Nodes touched
    // in the previous frame stay out of the sums, and so do saturated raw
    // values and baselines, because they do not follow the change of
    // response. A channel left with no baseline in its sums has no scale,
    // and all its nodes restart from their raw values. Otherwise a node
    // more than the threshold above its scaled baseline keeps it as a
    // touch, if it was touched in the previous frame or its old baseline is
    // above the threshold and below 65535. An untouched node with so small a
    // baseline restarts, because a large scale lifts its noise past the
    // threshold. The first pass after a hop keeps its scales in the spare
    // words 360 to 395 of the baseline macro, and a later pass for the same
    // hop (groups rejected in the hop frame) takes them from there instead
    // of from its own few groups. Each word column takes 80 steps:
    //   0 to 23   read each group's raw, previous delta and baseline, and sum
    //   24        find e from the sums' leading ones, or read the kept scales
    //   25 to 35  divide the sums aligned by e, one bit of m per step
    //   36        keep the scales
    //   36 to 79  read each group's word and previous delta again, four
    //             steps apart, then multiply, shift, compare and write
    logic [3:0]  sum_group;
    logic [3:0]  apply_group;
    logic        sum_fetch;
    logic        sum_frame_fetch;
    logic        sum_hold;
    logic        sum_add;
    logic        apply_fetch;
    logic        apply_frame_fetch;
    logic        apply_previous_fetch;
    logic        apply_compute;
    logic        apply_hold;
    logic        apply_scale;
    logic        apply_judge;
    logic [15:0] apply_scaled [4];
    logic [15:0] apply_excess [4];
    logic [3:0]  apply_touched;
    logic [25:0] product [4];
    logic [63:0] apply_raw;
    logic        reuse;
    logic        scale_load;
    logic        exponent_load;
    logic        divide_load;
    logic        divide_step;
    logic        previous_fetch;
    logic [3:0]  fetch_group;
    logic [3:0]  frame_group;
    logic [63:0] held_raw;
    logic [19:0] sum_raw [4];
    logic [19:0] sum_base [4];
    logic [29:0] remainder [4];
    logic [28:0] divisor [4];
    logic [9:0]  scale [4];
    logic [4:0]  exponent [4];
    logic [3:0]  scale_none;
    logic [63:0] carry_base;
    logic [63:0] carry_delta;

    function automatic logic [8:0] group_base(input logic [3:0] group);
        return {group, 5'b0} + {3'b0, group, 2'b0};
    endfunction

    function automatic logic carried(input logic [3:0] group, input logic [5:0] word);
        return carry_links[4*group + 6'(link_of(word))];
    endfunction

    assign sum_frame_fetch   = (state == CARRY) && (step < 9'd20);
    assign previous_fetch    = (sum_frame_fetch && step[0]) || apply_previous_fetch;
    assign sum_fetch         = (state == CARRY) && (step >= 9'd3) && (step < 9'd22) && step[0];
    assign sum_hold          = (state == CARRY) && (step >= 9'd4) && (step < 9'd23) && !step[0];
    assign sum_add           = (state == CARRY) && (step >= 9'd5) && (step < 9'd24) && step[0];
    assign exponent_load     = (state == CARRY) && (step == 9'd24);
    assign divide_load       = (state == CARRY) && (step == 9'd25);
    assign scale_fetch       = (state == CARRY) && (step == 9'd24) && reuse;
    assign scale_load        = (state == CARRY) && (step == 9'd26) && reuse;
    assign scale_store       = (state == CARRY) && (step == 9'd36) && !reuse;
    assign divide_step       = (state == CARRY) && (step >= 9'd26) && (step < 9'd36);
    assign apply_frame_fetch = (state == CARRY) && (step >= 9'd36) && (step < 9'd76) && (step[1:0] == 2'd0);
    assign apply_fetch       = (state == CARRY) && (step >= 9'd37) && (step < 9'd77) && (step[1:0] == 2'd1);
    assign apply_previous_fetch = apply_fetch;
    assign apply_hold        = (state == CARRY) && (step >= 9'd39) && (step < 9'd79) && (step[1:0] == 2'd3);
    assign apply_scale       = (state == CARRY) && (step >= 9'd40) && (step < 9'd80) && (step[1:0] == 2'd0);
    assign apply_judge       = (state == CARRY) && (step >= 9'd41) && (step < 9'd81) && (step[1:0] == 2'd1);
    assign apply_compute     = (state == CARRY) && (step >= 9'd42) && (step < 9'd82) && (step[1:0] == 2'd2);
    assign carry_store       = (state == CARRY) && (step >= 9'd43) && (step[1:0] == 2'd3);

    assign sum_group   = 4'((step - 9'd5) >> 1);
    assign apply_group = 4'((step - 9'd42) >> 2);
    assign fetch_group = sum_fetch ? 4'((step - 9'd3) >> 1) : 4'((step - 9'd37) >> 2);
    assign frame_group = sum_frame_fetch ? 4'(step >> 1) : 4'((step - 9'd36) >> 2);
    assign carry_fetch = (sum_fetch || apply_fetch) && carried(fetch_group, carry_word);
    assign carry_fetch_address = group_base(fetch_group) + 9'(carry_word);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_raw <= '0;
        end else if (sum_hold) begin
            held_raw <= frame_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reuse <= 1'b0;
        end else if (carry_start) begin
            reuse <= carry_reuse;
        end
    end

    always_comb begin
        scale_word = '0;
        for (int q = 0; q < 4; q++) begin
            scale_word[16*q +: 16] = {scale_none[q], exponent[q], scale[q]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_raw <= '0;
        end else if (apply_scale) begin
            apply_raw <= frame_read_data;
        end
    end

    function automatic logic [4:0] leading_one(input logic [19:0] value);
        logic [4:0] index;
        index = '0;
        for (int i = 0; i < 20; i++) begin
            if (value[i]) begin
                index = 5'(i);
            end
        end
        return index;
    endfunction

    for (genvar q = 0; q < 4; q++) begin : g_scale
        logic              quotient_bit;
        logic              scale_zero;
        logic [4:0]        raw_lead;
        logic [4:0]        base_lead;
        logic signed [6:0] lead_gap;
        logic signed [6:0] exponent_free;
        logic [4:0]        exponent_next;
        logic signed [6:0] exponent_value;
        logic [21:0]       raw_shifted;
        logic [19:0]       base_shifted;

        assign quotient_bit = remainder[q] >= {1'b0, divisor[q]};
        assign scale_zero   = sum_base[q] == 20'd0;

        // With the sums' leading ones at r and b, e = r - b - 1 puts m
        // from 256 to 1023.
        assign raw_lead      = leading_one(sum_raw[q]);
        assign base_lead     = leading_one(sum_base[q]);
        assign lead_gap      = $signed({2'b00, raw_lead}) - $signed({2'b00, base_lead});
        assign exponent_free = lead_gap - 7'sd1;
        assign exponent_next = scale_zero                 ? 5'd8
                             : (exponent_free < -7'sd8)   ? 5'd0
                             : 5'(exponent_free + 7'sd8);

        // Aligned by e, raw x 2^-e stays below 4 x baseline < 2^22 and
        // baseline x 2^e below raw < 2^20, so neither loses a bit.
        assign exponent_value = $signed({2'b00, exponent[q]}) - 7'sd8;
        assign raw_shifted    = (exponent_value < 0) ? 22'(sum_raw[q]) << 4'(-exponent_value) : 22'(sum_raw[q]);
        assign base_shifted   = (exponent_value > 0) ? sum_base[q] << 5'(exponent_value) : sum_base[q];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sum_raw[q]  <= '0;
                sum_base[q] <= '0;
            end else if (state == CARRY && step == 9'd0) begin
                sum_raw[q]  <= '0;
                sum_base[q] <= '0;
            end else if (sum_add && carried(sum_group, carry_word)
                         && !(carry_previous && ($signed(frame_read_data[16*q +: 16]) > threshold))
                         && (held_raw[16*q +: 16] != 16'hFFFF) && (baseline[16*q +: 16] != 16'hFFFF)) begin
                sum_raw[q]  <= sum_raw[q] + 20'(held_raw[16*q +: 16]);
                sum_base[q] <= sum_base[q] + 20'(baseline[16*q +: 16]);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                remainder[q] <= '0;
                divisor[q]   <= '0;
                scale[q]     <= 10'd256;
                exponent[q]  <= 5'd8;
                scale_none[q] <= 1'b0;
            end else if (exponent_load) begin
                exponent[q]   <= exponent_next;
                scale_none[q] <= scale_zero;
            end else if (divide_load) begin
                remainder[q] <= {raw_shifted, 8'd0};
                divisor[q]   <= {base_shifted, 9'd0};
            end else if (divide_step) begin
                if (quotient_bit) begin
                    remainder[q] <= remainder[q] - {1'b0, divisor[q]};
                end
                divisor[q] <= divisor[q] >> 1;

                // m is shifted into the scale a bit per step
                if (scale_load) begin
                    scale[q]      <= baseline[16*q +: 10];
                    exponent[q]   <= baseline[16*q + 10 +: 5];
                    scale_none[q] <= baseline[16*q + 15];
                end else if (!reuse) begin
                    scale[q] <= (step == 9'd35 && scale_zero) ? 10'd256 : {scale[q][8:0], quotient_bit};
                end
            end
        end

        // baseline x m, registered before the shift
        logic base_weak;
        logic base_full;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                product[q] <= '0;
                base_weak  <= 1'b0;
                base_full  <= 1'b0;
            end else if (apply_hold) begin
                product[q] <= baseline[16*q +: 16] * scale[q];
                base_weak  <= $signed({1'b0, baseline[16*q +: 16]}) <= 17'(threshold);
                base_full  <= baseline[16*q +: 16] == 16'hFFFF;
            end
        end

        // baseline x m x 2^e / 256 = (baseline x m) x 2^(e + 8) / 2^16. The
        // saturation test masks the product by the exponent alone, so that
        // it runs beside the shift rather than after it.
        logic [51:0] product_scaled;
        logic [25:0] saturate_mask;
        logic        saturate;

        assign product_scaled = 52'(product[q]) << exponent[q];
        assign saturate       = (product[q] & saturate_mask) != '0;

        always_comb begin
            for (int i = 0; i < 26; i++) begin
                saturate_mask[i] = 6'(i) + 6'(exponent[q]) >= 6'd32;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                apply_scaled[q] <= '0;
            end else if (apply_scale) begin
                apply_scaled[q] <= saturate ? 16'hFFFF : product_scaled[31:16];
            end
        end

        logic signed [17:0] excess;
        logic               previous_touched;

        assign excess           = $signed({2'b00, apply_raw[16*q +: 16]}) - $signed({2'b00, apply_scaled[q]});
        assign previous_touched = carry_previous && ($signed(frame_read_data[16*q +: 16]) > threshold);

        // The compare is registered, because result_base is clocked early
        // for the baseline macro's input hold.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                apply_excess[q]  <= '0;
                apply_touched[q] <= 1'b0;
            end else if (apply_judge) begin
                apply_excess[q]  <= (excess > 18'sd32767) ? 16'h7FFF : excess[15:0];
                apply_touched[q] <= (excess > 18'(threshold)) && !scale_none[q] && !base_full
                                    && (previous_touched || !base_weak);
            end
        end

        assign carry_base[16*q +: 16]  = apply_touched[q] ? apply_scaled[q] : apply_raw[16*q +: 16];
        assign carry_delta[16*q +: 16] = apply_touched[q] ? apply_excess[q] : 16'd0;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    logic [63:0] result_delta;
    logic [5:0]  result_word;
    logic        result_frame_write;
    logic [63:0] accept_hold;
    logic [8:0]  accept_hold_address;
    logic        accept_hold_write;

    // An accept pass's updated word waits a step here before the result
    // registers, because those are clocked early for the baseline macro's
    // input hold and sit beside it, away from the delta frame's port.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_hold         <= '0;
            accept_hold_address <= '0;
            accept_hold_write   <= 1'b0;
        end else if (accept_compute) begin
            accept_hold         <= accept_base;
            accept_hold_address <= group_word + 9'(step[6:1] - 6'd1);
            accept_hold_write   <= kept_links[link_of(step[6:1] - 6'd1)];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_address     <= '0;
            result_base        <= '0;
            result_delta       <= '0;
            result_word        <= '0;
            result_base_write  <= 1'b0;
            result_frame_write <= 1'b0;
        end else if (readout_compute) begin
            result_address     <= group_word + 9'(compute_word);
            result_base        <= readout_base;
            result_delta       <= readout_delta;
            result_word        <= compute_word;
            result_base_write  <= compute_enabled & compute_seed;
            result_frame_write <= 1'b1;
        end else if (apply_compute) begin
            result_address     <= group_base(apply_group) + 9'(carry_word);
            result_base        <= carry_base;
            result_delta       <= carry_delta;
            result_base_write  <= carried(apply_group, carry_word);
            result_frame_write <= carried(apply_group, carry_word);
        end else if (accept_result) begin
            result_address     <= accept_hold_address;
            result_base        <= accept_hold;
            result_base_write  <= accept_hold_write;
            result_frame_write <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Frame port
    // ------------------------------------------------------------------------
    logic       frame_fetch;
    logic       frame_store;
    logic       accept_frame;
    logic [5:0] frame_word;

    logic carry_frame_fetch;

    assign accept_frame      = accept_begin || accept_frame_fetch;
    assign frame_word        = accept_frame ? accept_frame_word : fetch_word;
    assign carry_frame_fetch = (sum_frame_fetch || apply_frame_fetch || apply_previous_fetch)
                            && carried(frame_group, carry_word)
                            && !(previous_fetch && !carry_previous);
    assign frame_fetch       = (accept_frame && kept_links[link_of(frame_word)]) || carry_frame_fetch;
    assign frame_store       = ((readout_store || carry_store) && result_frame_write) || reject_store;

    assign frame_enable     = frame_fetch | frame_store;
    assign frame_write      = frame_store;
    assign frame_select     = previous_fetch ? ~frame_current : frame_current;
    assign frame_address    = reject_store      ? group_word + 9'(step[5:0])
                            : frame_store       ? result_address
                            : carry_frame_fetch ? group_base(frame_group) + 9'(carry_word)
                            : group_word + 9'(frame_word);
    assign frame_write_data = reject_store ? 64'd0 : result_delta;

    // ------------------------------------------------------------------------
    // Doze touch
    // ------------------------------------------------------------------------
    logic        touch_found;
    logic [10:0] touch_node;
    logic        store_touched;
    logic [1:0]  store_node;

    always_comb begin
        store_touched = 1'b0;
        store_node    = '0;
        for (int q = 3; q >= 0; q--) begin
            if ($signed(result_delta[16*q +: 16]) > threshold) begin
                store_touched = 1'b1;
                store_node    = 2'(q);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            touch_found <= 1'b0;
            touch_node  <= '0;
        end else if (base_start) begin
            touch_found <= 1'b0;
        end else if (doze && readout_store && store_touched && !touch_found) begin
            touch_found <= 1'b1;
            touch_node  <= group_node + {3'b0, result_word, store_node};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_touch      <= 1'b0;
            base_touch_node <= '0;
        end else begin
            base_touch <= base_pass_start && (base_pass == 2'd1) && doze && touch_found;
            if (base_pass_start && touch_found) begin
                base_touch_node <= touch_node;
            end
        end
    end

endmodule
