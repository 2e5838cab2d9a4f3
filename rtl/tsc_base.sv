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
    input  logic                    base_seed,
    input  logic                    base_previous,
    input  logic [3:0]              base_links,
    input  logic                    base_doze,
    input  logic [1:0]              base_pass,
    input  logic [3:0]              base_pass_links,
    input  logic                    base_pass_start,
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

    typedef enum logic [1:0] {
        IDLE,
        READOUT,
        ACCEPT,
        REJECT
    } state_t;

    localparam logic [8:0] READOUT_LAST = 9'd289;
    localparam logic [8:0] ACCEPT_LAST  = 9'd74;
    localparam logic [8:0] REJECT_LAST  = 9'd35;

    state_t     state;
    logic [8:0] step;
    logic       running;

    // ------------------------------------------------------------------------
    // Slot fields
    // ------------------------------------------------------------------------
    logic [2:0]  lane;
    logic        drive_bit;
    logic        seed;
    logic        previous;
    logic [3:0]  links;
    logic        doze;
    logic [3:0]  clear_links;
    logic [8:0]  group_word;
    logic [10:0] group_node;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane       <= '0;
            drive_bit  <= 1'b0;
            seed       <= 1'b0;
            previous   <= 1'b0;
            links      <= '0;
            doze       <= 1'b0;
            group_word <= '0;
            group_node <= '0;
        end else if (base_start) begin
            lane       <= base_drive[3:1];
            drive_bit  <= base_drive[0];
            seed       <= base_seed;
            previous   <= base_previous;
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
    logic        accept_skip;
    logic        last_step;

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

    assign accept_skip    = seed | ~|links;

    always_comb begin
        case (state)
            READOUT: last_step = running && (step == READOUT_LAST);
            ACCEPT:  last_step = step == ACCEPT_LAST;
            REJECT:  last_step = step == REJECT_LAST;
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
        end else if (last_step) begin
            state   <= IDLE;
            running <= 1'b0;
        end else if (state == READOUT && !running) begin
            running <= selected_valid;
        end else if (state != IDLE) begin
            step <= step + 9'd1;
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
    logic       readout_frame_fetch;
    logic       readout_compute;
    logic       readout_store;
    logic [5:0] fetch_word;
    logic [5:0] compute_word;
    logic       accept_fetch;
    logic       accept_begin;
    logic       accept_frame_fetch;
    logic       accept_compute;
    logic       accept_store;
    logic [5:0] accept_fetch_word;
    logic [5:0] accept_frame_word;
    logic       reject_store;

    // A frame word arrives two cycles later than a baseline word, because the
    // frame port is registered beside its macros, so the frame is read two
    // steps ahead of the baseline macro and both meet at compute.
    assign readout_fetch       = running && (step[2:0] == 3'd6) && (step < 9'd288);
    assign readout_frame_fetch = running && (step[2:0] == 3'd4) && (step < 9'd288);
    assign readout_store       = running && (step[2:0] == 3'd1) && (step >= 9'd9);
    assign fetch_word          = step[8:3];
    assign compute_word        = step[8:3] - 6'd1;

    assign accept_frame_fetch = (state == ACCEPT) && step[0] && (step < 9'd70);
    assign accept_fetch       = (state == ACCEPT) && step[0] && (step < 9'd72);
    assign accept_store       = (state == ACCEPT) && !step[0] && (step >= 9'd4);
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

    assign fetch_enabled = (state == ACCEPT) ? links[link_of(accept_fetch_word)] : links[link_of(fetch_word)];
    assign base_read     = ((readout_fetch && !seed) || accept_fetch) && fetch_enabled;
    assign base_write    = (readout_store || accept_store) && result_base_write;
    assign fetch_address = group_word + 9'((state == ACCEPT) ? accept_fetch_word : fetch_word);
    assign base_address  = base_write ? result_address : fetch_address;

    tsc_sram_1p512x64 u_baselines (
        .clk          (clk),
        .enable       (base_read | base_write),
        .write        (base_write),
        .address      (base_address),
        .write_data   (result_base),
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

    assign threshold       = {1'b0, touch_threshold[14:0]};
    assign compute_enabled = links[link_of(compute_word)];

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            logic [15:0]        node_raw;
            logic [15:0]        node_base;
            logic signed [15:0] node_previous;
            logic signed [16:0] difference;
            logic signed [16:0] seed_base;
            logic               held;
            node_raw      = raw_word[q];
            node_base     = baseline[16*q +: 16];
            node_previous = frame_read_data[16*q +: 16];
            difference    = $signed({1'b0, node_raw}) - $signed({1'b0, node_base});
            seed_base     = $signed({1'b0, node_raw}) - 17'(node_previous);
            held          = previous && (node_previous > threshold);
            if (!compute_enabled) begin
                readout_delta[16*q +: 16] = '0;
            end else if (seed) begin
                readout_delta[16*q +: 16] = held ? node_previous : 16'sd0;
            end else if (difference > 17'sd32767) begin
                readout_delta[16*q +: 16] = 16'h7FFF;
            end else if (difference < -17'sd32768) begin
                readout_delta[16*q +: 16] = 16'h8000;
            end else begin
                readout_delta[16*q +: 16] = difference[15:0];
            end
            // A held node has a positive previous delta, so its seed
            // baseline can only fall below the range.
            if (!held) begin
                readout_base[16*q +: 16] = node_raw;
            end else if (seed_base < 17'sd0) begin
                readout_base[16*q +: 16] = '0;
            end else begin
                readout_base[16*q +: 16] = seed_base[15:0];
            end
        end
    end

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
    // Results
    // ------------------------------------------------------------------------
    logic [63:0] result_delta;
    logic [5:0]  result_word;
    logic        result_frame_write;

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
            result_base_write  <= seed & compute_enabled;
            result_frame_write <= 1'b1;
        end else if (accept_compute) begin
            result_address     <= group_word + 9'(step[6:1] - 6'd1);
            result_base        <= accept_base;
            result_base_write  <= links[link_of(step[6:1] - 6'd1)];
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

    assign accept_frame = accept_begin || accept_frame_fetch;
    assign frame_word   = accept_frame ? accept_frame_word : fetch_word;
    assign frame_fetch  = (readout_frame_fetch && seed && previous) || (accept_frame && links[link_of(frame_word)]);
    assign frame_store  = (readout_store && result_frame_write) || reject_store;

    assign frame_enable     = frame_fetch | frame_store;
    assign frame_write      = frame_store;
    assign frame_select     = (readout_frame_fetch && seed) ? ~frame_current : frame_current;
    assign frame_address    = reject_store ? group_word + 9'(step[5:0])
                            : frame_store  ? result_address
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
