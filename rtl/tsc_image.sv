// ============================================================================
// tsc_image.sv : delta frames, 3x3 peaks and centroids
// ============================================================================

module tsc_image (
    input  logic        clk,
    input  logic        clk_frame,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        frame_enable,
    input  logic        frame_write,
    input  logic        frame_select,
    input  logic [8:0]  frame_address,
    input  logic [63:0] frame_write_data,
    output logic [63:0] frame_read_data,

    input  logic        frame_current,
    input  logic        image_start,
    output logic        image_busy,
    output logic [15:0] image_cycles,
    output logic        image_done,

    input  logic [4:0]  report_space,
    output logic        report_push,
    output logic [47:0] report_data,
    output logic        report_overflow,
    input  logic        tracks_clear,

    input  logic [14:0] touch_threshold,
    input  logic [15:0] track_distance,
    input  logic [3:0]  z_shift,

    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_compare,
    input  logic        bist_clear,
    output logic [1:0]  bist_fail
);

    localparam int PEAKS     = 10;
    localparam int COLUMNS   = 12;
    localparam int LAST_ROW  = 29;
    localparam int FLUSH_ROW = 30;

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        TRACK
    } run_state_t;

    typedef struct packed {
        logic               active;
        logic [1:0]         phase;
        logic [4:0]         row;
        logic [3:0]         column;
    } scan_tag_t;

    typedef struct packed {
        logic               pass;
        logic [16:0]        sum;
        logic signed [15:0] difference;
    } contribution_t;

    run_state_t run_state;
    logic [15:0] run_cycles;
    logic        track_start;
    logic        track_done;

    // ========================================================================
    // Frame macros and port
    // ========================================================================
    logic             scan_frame;
    logic             scan_read;
    logic [8:0]       scan_address;
    logic             port_enable;
    logic             port_write;
    logic             port_select;
    logic [8:0]       port_address;
    logic [63:0]      port_data;
    logic             port_access;
    logic [1:0]       macro_enable;
    logic [1:0]       macro_write;
    logic [1:0][8:0]  macro_address;
    logic [63:0]      macro_data;
    logic [1:0][63:0] read_data;
    logic [1:0][63:0] capture;
    logic             select_delay;
    logic             read_select;
    logic [63:0]      selected_word;
    logic [63:0]      scan_word;

    // The port, both macros and the read path up to selected_word run on
    // clk_frame, which the baseline tracker's passes open as well as a run.
    // The rest of the engine runs on clk, which stays stopped in those passes.

    // The baseline tracker's port is registered here, beside both macros, so
    // that its long wires end at a register and not at a macro pin. The
    // tracker issues its reads a cycle early to match, and its writes reach
    // the macro a cycle after it issues them.
    always_ff @(posedge clk_frame or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b0;
            port_write  <= 1'b0;
            port_select <= 1'b0;
        end else begin
            port_enable <= frame_enable;
            port_write  <= frame_write;
            port_select <= frame_select;
        end
    end

    always_ff @(posedge clk_frame or negedge rst_n) begin
        if (!rst_n) begin
            port_address <= '0;
            port_data    <= '0;
        end else if (frame_enable) begin
            port_address <= frame_address;
            port_data    <= frame_write_data;
        end
    end

    assign port_access = port_enable & (run_state == IDLE);

    for (genvar m = 0; m < 2; m++) begin : g_frame
        tsc_sram_1p512x64 u_frame (
            .clk          (clk_frame),
            .enable       (macro_enable[m]),
            .write        (macro_write[m]),
            .address      (macro_address[m]),
            .write_data   (macro_data),
            .read_data    (read_data[m]),
            .bist_enable  (bist_enable),
            .bist_write   (bist_write),
            .bist_read    (bist_read),
            .bist_address (bist_address),
            .bist_data    (bist_data),
            .bist_compare (bist_compare),
            .bist_clear   (bist_clear),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .bist_fail    (bist_fail[m])
        );
    end

    // Both macros are captured every cycle without an enable, so that nothing
    // sits between a macro output and its first register.
    always_ff @(posedge clk_frame or negedge rst_n) begin
        if (!rst_n) begin
            capture      <= '0;
            select_delay <= '0;
        end else begin
            capture      <= read_data;
            select_delay <= port_select;
        end
    end

    // The port and the scan share one read mux, because the port is served
    // only while no scan runs. Its select is prepared a cycle ahead.
    always_ff @(posedge clk_frame or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= 1'b0;
        end else if (run_state == IDLE && image_start) begin
            read_select <= frame_current;
        end else if (run_state == IDLE || track_done) begin
            read_select <= select_delay;
        end
    end

    // The selected word is registered once more, because the baseline and
    // peak arithmetic behind it fill a cycle of their own.
    always_ff @(posedge clk_frame or negedge rst_n) begin
        if (!rst_n) begin
            selected_word <= '0;
        end else begin
            selected_word <= capture[read_select];
        end
    end

    assign scan_word       = selected_word;
    assign frame_read_data = selected_word;

    // ========================================================================
    // Scan addressing
    // ========================================================================
    // A slot reads one word column of rows y-1, y+1 and y in that order, so
    // that the middle row of the group before it is still held while its
    // upper and lower rows pass. Slot (30, 0) reads nothing and only flushes
    // the last group.
    localparam scan_tag_t FIRST_ACCESS = {1'b1, 2'd0, 5'd0, 4'd0};

    scan_tag_t issue;
    scan_tag_t issue_next;
    logic [8:0] issue_slot;
    logic [8:0] issue_slot_next;
    logic       read_next;
    logic [8:0] address_next;

    always_comb begin
        issue_next        = issue;
        issue_slot_next   = issue_slot;
        issue_next.phase  = issue.phase + 2'd1;
        if (issue.phase == 2'd2) begin
            issue_next.phase = 2'd0;
            issue_slot_next  = issue_slot + 9'd1;
            if (issue.column == 4'(COLUMNS - 1)) begin
                issue_next.column = 4'd0;
                issue_next.row    = issue.row + 5'd1;
            end else begin
                issue_next.column = issue.column + 4'd1;
            end
            if (issue.row == 5'(FLUSH_ROW)) begin
                issue_next.active = 1'b0;
            end
        end
    end

    always_comb begin
        case (issue_next.phase)
            2'd0: begin
                read_next    = (issue_next.row != 5'd0);
                address_next = issue_slot_next - 9'(COLUMNS);
            end
            2'd1: begin
                read_next    = (issue_next.row != 5'(LAST_ROW));
                address_next = issue_slot_next + 9'(COLUMNS);
            end
            default: begin
                read_next    = 1'b1;
                address_next = issue_slot_next;
            end
        endcase
        if (!issue_next.active || issue_next.row == 5'(FLUSH_ROW)) begin
            read_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue        <= '0;
            issue_slot   <= '0;
            scan_read    <= 1'b0;
            scan_address <= '0;
        end else if (run_state == IDLE && image_start) begin
            issue        <= FIRST_ACCESS;
            issue_slot   <= '0;
            scan_read    <= 1'b0;
            scan_address <= '0;
        end else if (issue.active) begin
            issue        <= issue_next;
            issue_slot   <= issue_slot_next;
            scan_read    <= read_next;
            scan_address <= address_next;
        end
    end

    // ========================================================================
    // Capture pipeline tags
    // ========================================================================
    // A word read with tag issue is in scan_word three cycles later (consume)
    // and its contributions are accumulated one cycle after that (collect).
    scan_tag_t issued;
    scan_tag_t captured;
    scan_tag_t consume;
    scan_tag_t collect;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued   <= '0;
            captured <= '0;
            consume  <= '0;
            collect  <= '0;
        end else begin
            issued   <= issue;
            captured <= issued;
            consume  <= captured;
            collect  <= consume;
        end
    end

    // ========================================================================
    // Window rows
    // ========================================================================
    // The group judged while slot s is consumed is group s-1. Its row of each
    // kind is the word consumed three cycles earlier, and the column to its
    // left is the last node of the word consumed six cycles earlier.
    logic [2:0][63:0] word_delay;
    logic [2:0][15:0] edge_delay;
    logic [5:0][15:0] window_row;
    logic [3:0]       judged_column;
    logic [4:0]       judged_row;
    logic             left_absent;
    logic             right_absent;
    logic             row_absent;
    logic             strict;

    // The delay lines and the stages behind them load in every cycle. They only
    // change while a macro is read, and a run consumes a word every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_delay <= '0;
            edge_delay <= '0;
        end else begin
            word_delay <= {word_delay[1:0], scan_word};
            edge_delay <= {edge_delay[1:0], word_delay[2][63:48]};
        end
    end

    assign window_row = {scan_word[15:0], word_delay[2], edge_delay[2]};

    assign judged_column = (consume.column == 4'd0) ? 4'(COLUMNS - 1) : consume.column - 4'd1;
    assign judged_row    = (consume.column == 4'd0) ? consume.row - 5'd1 : consume.row;
    assign left_absent   = (judged_column == 4'd0);
    assign right_absent  = (judged_column == 4'(COLUMNS - 1));
    assign strict        = (consume.phase == 2'd0);

    always_comb begin
        case (consume.phase)
            2'd0:    row_absent = (judged_row == 5'd0);
            2'd1:    row_absent = (judged_row == 5'(LAST_ROW));
            default: row_absent = 1'b0;
        endcase
    end

    // ========================================================================
    // Peak candidates
    // ========================================================================
    // The middle-row tests leave at most two candidates in a group, never
    // adjacent: a at position 0 to 3 and b at position 2 or 3.
    logic [3:0][15:0] middle;
    logic [3:0][14:0] magnitude;
    logic [3:0]       above;
    logic [3:0]       rises;
    logic [3:0]       candidate;
    logic             next_a_valid;
    logic [1:0]       next_a_position;
    logic             next_b_valid;
    logic             next_b_high;
    logic [14:0]      next_a_center;
    logic [14:0]      next_b_center;

    logic             candidate_a_valid;
    logic [1:0]       candidate_a_position;
    logic [14:0]      candidate_a_center;
    logic             candidate_b_valid;
    logic             candidate_b_high;
    logic [14:0]      candidate_b_center;

    function automatic logic [7:0] pressure(input logic [14:0] center, input logic [3:0] shift);
        logic [14:0] shifted;
        shifted = center >> shift;
        pressure = (shifted > 15'd255) ? 8'd255 : shifted[7:0];
    endfunction

    assign middle = scan_word;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            magnitude[i] = 15'(middle[i]);
            above[i]     = $signed(middle[i]) > $signed({1'b0, touch_threshold});
        end
        rises[0] = (consume.column == 4'd0) | ($signed(middle[0]) > $signed(word_delay[2][63:48]));
        for (int i = 1; i < 4; i++) begin
            rises[i] = $signed(middle[i]) > $signed(middle[i-1]);
        end
        for (int i = 0; i < 3; i++) begin
            candidate[i] = above[i] & rises[i] & ~rises[i+1];
        end
        candidate[3] = above[3] & rises[3];
    end

    always_comb begin
        next_a_valid = |candidate;
        if (candidate[0]) begin
            next_a_position = 2'd0;
        end else if (candidate[1]) begin
            next_a_position = 2'd1;
        end else if (candidate[2]) begin
            next_a_position = 2'd2;
        end else begin
            next_a_position = 2'd3;
        end
        next_b_valid  = (candidate[0] & (candidate[2] | candidate[3])) | (candidate[1] & candidate[3]);
        next_b_high   = candidate[3];
        next_a_center = magnitude[next_a_position];
        next_b_center = next_b_high ? magnitude[3] : magnitude[2];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_a_valid    <= 1'b0;
            candidate_a_position <= '0;
            candidate_a_center   <= '0;
            candidate_b_valid    <= 1'b0;
            candidate_b_high     <= 1'b0;
            candidate_b_center   <= '0;
        end else if (consume.active && consume.phase == 2'd2) begin
            candidate_a_valid    <= next_a_valid;
            candidate_a_position <= next_a_position;
            candidate_a_center   <= next_a_center;
            candidate_b_valid    <= next_b_valid;
            candidate_b_high     <= next_b_high;
            candidate_b_center   <= next_b_center;
        end
    end

    // ========================================================================
    // Row contributions
    // ========================================================================
    // The center is positive, so a negative neighbour is always beaten.
    function automatic logic beats(input logic [14:0] center, input logic [15:0] value,
                                   input logic strict_test);
        beats = value[15] | (center > value[14:0]) | (~strict_test & (center == value[14:0]));
    endfunction

    function automatic contribution_t contribute(
        input logic        valid,
        input logic        strict_test,
        input logic [14:0] center,
        input logic [15:0] left_value,
        input logic [15:0] middle_value,
        input logic [15:0] right_value,
        input logic        left_present,
        input logic        middle_present,
        input logic        right_present
    );
        logic [14:0] left_weight;
        logic [14:0] middle_weight;
        logic [14:0] right_weight;

        left_weight   = (left_present & ~left_value[15]) ? left_value[14:0] : 15'd0;
        middle_weight = (middle_present & ~middle_value[15]) ? middle_value[14:0] : 15'd0;
        right_weight  = (right_present & ~right_value[15]) ? right_value[14:0] : 15'd0;

        contribute.pass = valid
                          & (beats(center, left_value, strict_test) | ~left_present)
                          & (beats(center, middle_value, strict_test) | ~middle_present)
                          & (beats(center, right_value, strict_test) | ~right_present);
        contribute.sum        = 17'(left_weight) + 17'(middle_weight) + 17'(right_weight);
        contribute.difference = $signed({1'b0, right_weight}) - $signed({1'b0, left_weight});
    endfunction

    contribution_t row_a;
    contribution_t row_b;
    logic [15:0]   a_left;
    logic [15:0]   a_middle;
    logic [15:0]   a_right;
    logic [15:0]   b_left;
    logic [15:0]   b_middle;
    logic [15:0]   b_right;

    always_comb begin
        a_left   = window_row[candidate_a_position];
        a_middle = window_row[3'(candidate_a_position) + 3'd1];
        a_right  = window_row[3'(candidate_a_position) + 3'd2];
        b_left   = candidate_b_high ? window_row[3] : window_row[2];
        b_middle = candidate_b_high ? window_row[4] : window_row[3];
        b_right  = candidate_b_high ? window_row[5] : window_row[4];

        row_a = contribute(candidate_a_valid, strict, candidate_a_center, a_left, a_middle, a_right,
                           ~row_absent & ~(left_absent & (candidate_a_position == 2'd0)),
                           ~row_absent,
                           ~row_absent & ~(right_absent & (candidate_a_position == 2'd3)));
        row_b = contribute(candidate_b_valid, strict, candidate_b_center, b_left, b_middle, b_right,
                           ~row_absent,
                           ~row_absent,
                           ~row_absent & ~(right_absent & candidate_b_high));
    end

    contribution_t stage_a;
    contribution_t stage_b;
    logic [1:0]    stage_a_position;
    logic [7:0]    stage_a_z;
    logic          stage_b_high;
    logic [7:0]    stage_b_z;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a          <= '0;
            stage_b          <= '0;
            stage_a_position <= '0;
            stage_a_z        <= '0;
            stage_b_high     <= 1'b0;
            stage_b_z        <= '0;
        end else begin
            stage_a          <= row_a;
            stage_b          <= row_b;
            stage_a_position <= candidate_a_position;
            stage_a_z        <= pressure(candidate_a_center, z_shift);
            stage_b_high     <= candidate_b_high;
            stage_b_z        <= pressure(candidate_b_center, z_shift);
        end
    end

    // ========================================================================
    // Window sums
    // ========================================================================
    logic [18:0]        sum_a_weight;
    logic signed [17:0] sum_a_dx;
    logic signed [17:0] sum_a_dy;
    logic               sum_a_pass;
    logic [18:0]        sum_b_weight;
    logic signed [17:0] sum_b_dx;
    logic signed [17:0] sum_b_dy;
    logic               sum_b_pass;
    logic [18:0]        next_a_weight;
    logic signed [17:0] next_a_dx;
    logic signed [17:0] next_a_dy;
    logic [18:0]        next_b_weight;
    logic signed [17:0] next_b_dx;
    logic signed [17:0] next_b_dy;
    logic               restart;

    // The upper row's sum is kept positive and subtracted from the lower one.
    function automatic logic signed [17:0] vertical(input logic [1:0] phase, input logic [16:0] sum,
                                                    input logic signed [17:0] held);
        case (phase)
            2'd0:    vertical = 18'(sum);
            2'd1:    vertical = $signed(18'(sum)) - held;
            default: vertical = held;
        endcase
    endfunction

    assign restart       = (collect.phase == 2'd0);
    assign next_a_weight = (restart ? 19'd0 : sum_a_weight) + 19'(stage_a.sum);
    assign next_a_dx     = (restart ? 18'sd0 : sum_a_dx) + 18'(stage_a.difference);
    assign next_a_dy     = vertical(collect.phase, stage_a.sum, sum_a_dy);
    assign next_b_weight = (restart ? 19'd0 : sum_b_weight) + 19'(stage_b.sum);
    assign next_b_dx     = (restart ? 18'sd0 : sum_b_dx) + 18'(stage_b.difference);
    assign next_b_dy     = vertical(collect.phase, stage_b.sum, sum_b_dy);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_a_weight <= '0;
            sum_a_dx     <= '0;
            sum_a_dy     <= '0;
            sum_a_pass   <= 1'b0;
            sum_b_weight <= '0;
            sum_b_dx     <= '0;
            sum_b_dy     <= '0;
            sum_b_pass   <= 1'b0;
        end else begin
            sum_a_weight <= next_a_weight;
            sum_a_dx     <= next_a_dx;
            sum_a_dy     <= next_a_dy;
            sum_a_pass   <= (restart | sum_a_pass) & stage_a.pass;
            sum_b_weight <= next_b_weight;
            sum_b_dx     <= next_b_dx;
            sum_b_dy     <= next_b_dy;
            sum_b_pass   <= (restart | sum_b_pass) & stage_b.pass;
        end
    end

    // ========================================================================
    // Peak list
    // ========================================================================
    // Peak a of a group is stored in the cycle it is found and peak b one
    // cycle later, from its finished sums, because the scratch frame takes one
    // word a cycle.
    logic [3:0]  collect_column;
    logic [4:0]  collect_row;
    logic        collect_final;
    logic        found_a;
    logic        found_b;

    logic        hold_b;
    logic [3:0]  hold_b_index;
    logic [5:0]  hold_b_x;
    logic [4:0]  hold_b_y;
    logic [7:0]  hold_b_z;

    logic        entry_write;
    logic [3:0]  entry_index;
    logic [5:0]  entry_x;
    logic [4:0]  entry_y;
    logic [7:0]  entry_z;

    logic [3:0]  peak_count;
    logic [5:0]  peak_x  [PEAKS];
    logic [4:0]  peak_y  [PEAKS];
    logic [4:0]  peak_qx [PEAKS];
    logic [4:0]  peak_qy [PEAKS];
    logic [7:0]  peak_z  [PEAKS];

    assign collect_column = (collect.column == 4'd0) ? 4'(COLUMNS - 1) : collect.column - 4'd1;
    assign collect_row    = (collect.column == 4'd0) ? collect.row - 5'd1 : collect.row;
    assign collect_final  = collect.active & (collect.phase == 2'd2)
                            & ~(collect.row == 5'd0 & collect.column == 4'd0);
    assign found_a        = collect_final & sum_a_pass & stage_a.pass;
    assign found_b        = collect_final & sum_b_pass & stage_b.pass;

    assign entry_write = (found_a | hold_b) & (entry_index < 4'(PEAKS));
    assign entry_index = found_a ? peak_count : hold_b_index;
    assign entry_x     = found_a ? {collect_column, stage_a_position} : hold_b_x;
    assign entry_y     = found_a ? collect_row : hold_b_y;
    assign entry_z     = found_a ? stage_a_z : hold_b_z;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_b       <= 1'b0;
            hold_b_index <= '0;
            hold_b_x     <= '0;
            hold_b_y     <= '0;
            hold_b_z     <= '0;
        end else begin
            hold_b       <= found_b;
            hold_b_index <= peak_count + 4'(found_a);
            hold_b_x     <= {collect_column, 1'b1, stage_b_high};
            hold_b_y     <= collect_row;
            hold_b_z     <= stage_b_z;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_count <= '0;
        end else if (run_state == IDLE && image_start) begin
            peak_count <= '0;
        end else if (found_a || found_b) begin
            if (4'(found_a) + 4'(found_b) + peak_count > 4'(PEAKS)) begin
                peak_count <= 4'(PEAKS);
            end else begin
                peak_count <= peak_count + 4'(found_a) + 4'(found_b);
            end
        end
    end

    // ========================================================================
    // Scratch frame
    // ========================================================================
    // The window sums wait for the divider in words 0 to 9 of the frame that
    // is not scanned. It holds the frame before the scanned one, which the
    // next frame overwrites without reading it.
    logic        scratch_write;
    logic        scratch_read;
    logic [8:0]  scratch_address;
    logic [63:0] scratch_data;
    logic [54:0] scratch_word;
    logic [3:0]  next_index;

    assign scratch_write   = entry_write;
    assign scratch_address = scratch_write ? 9'(entry_index) : 9'(next_index);
    assign scratch_data    = found_a ? {9'd0, next_a_weight, next_a_dx, next_a_dy}
                                     : {9'd0, sum_b_weight, sum_b_dx, sum_b_dy};
    assign scratch_word    = scan_frame ? capture[0][54:0] : capture[1][54:0];

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            if (run_state == IDLE) begin
                macro_enable[m]  = port_access & (port_select == 1'(m));
                macro_write[m]   = port_write;
                macro_address[m] = port_address;
            end else if (scan_frame == 1'(m)) begin
                macro_enable[m]  = scan_read;
                macro_write[m]   = 1'b0;
                macro_address[m] = scan_address;
            end else begin
                macro_enable[m]  = scratch_write | scratch_read;
                macro_write[m]   = scratch_write;
                macro_address[m] = scratch_address;
            end
        end
        macro_data = (run_state == IDLE) ? port_data : scratch_data;
    end

    // ========================================================================
    // Centroid division
    // ========================================================================
    // The sums of the next division are read while the divider finishes the
    // current one, so that divisions follow each other every five cycles.
    logic               next_axis;
    logic [1:0]         fetch_valid;
    logic [3:0]         fetch_index;
    logic               fetch_axis;
    logic [3:0]         active_index;
    logic               active_axis;
    logic               active_negative;
    logic               divide_pending;
    logic [2:0]         countdown;
    logic               all_divided;

    logic               divide_start;
    logic signed [17:0] divide_numerator;
    logic [18:0]        divide_dividend;
    logic               divide_busy;
    logic               divide_done;
    logic [3:0]         divide_quotient;
    logic [4:0]         fraction;

    assign scratch_read     = (run_state == SCAN) & ~scratch_write & (fetch_valid == 2'b00)
                              & (next_index < peak_count) & (countdown <= 3'd2);
    assign divide_start     = fetch_valid[1];
    assign divide_numerator = fetch_axis ? scratch_word[17:0] : scratch_word[35:18];
    assign divide_dividend  = divide_numerator[17] ? 19'(-divide_numerator) : 19'(divide_numerator);
    assign all_divided      = (next_index == peak_count) & ~next_axis & (fetch_valid == 2'b00)
                              & ~divide_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index      <= '0;
            next_axis       <= 1'b0;
            fetch_valid     <= '0;
            fetch_index     <= '0;
            fetch_axis      <= 1'b0;
            active_index    <= '0;
            active_axis     <= 1'b0;
            active_negative <= 1'b0;
            divide_pending  <= 1'b0;
            countdown       <= '0;
        end else if (run_state == IDLE && image_start) begin
            next_index      <= '0;
            next_axis       <= 1'b0;
            fetch_valid     <= '0;
            divide_pending  <= 1'b0;
            countdown       <= '0;
        end else begin
            fetch_valid <= {fetch_valid[0], scratch_read};
            if (scratch_read) begin
                fetch_index <= next_index;
                fetch_axis  <= next_axis;
                next_axis   <= ~next_axis;
                if (next_axis) begin
                    next_index <= next_index + 4'd1;
                end
            end

            if (divide_start) begin
                active_index    <= fetch_index;
                active_axis     <= fetch_axis;
                active_negative <= divide_numerator[17];
                divide_pending  <= 1'b1;
                countdown       <= 3'd4;
            end else begin
                if (divide_done) begin
                    divide_pending <= 1'b0;
                end
                if (countdown != 3'd0) begin
                    countdown <= countdown - 3'd1;
                end
            end
        end
    end

    tsc_divider #(
        .WIDTH          (19),
        .QUOTIENT_WIDTH (4)
    ) u_divide (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (divide_dividend),
        .divisor  (scratch_word[54:36]),
        .busy     (divide_busy),
        .done     (divide_done),
        .quotient (divide_quotient)
    );

    assign fraction = active_negative ? -5'(divide_quotient) : 5'(divide_quotient);

    // The peak list is clocked only when an entry or a fraction is written,
    // and in reset
    logic clk_peak;

    tsc_clkgate u_peak_gate (
        .clk         (clk),
        .enable      (entry_write | divide_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_peak)
    );

    always_ff @(posedge clk_peak or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < PEAKS; e++) begin
                peak_x[e]  <= '0;
                peak_y[e]  <= '0;
                peak_qx[e] <= '0;
                peak_qy[e] <= '0;
                peak_z[e]  <= '0;
            end
        end else begin
            for (int e = 0; e < PEAKS; e++) begin
                if (entry_write && entry_index == 4'(e)) begin
                    peak_x[e] <= entry_x;
                    peak_y[e] <= entry_y;
                    peak_z[e] <= entry_z;
                end
                if (divide_done && active_index == 4'(e) && !active_axis) begin
                    peak_qx[e] <= fraction;
                end
                if (divide_done && active_index == 4'(e) && active_axis) begin
                    peak_qy[e] <= fraction;
                end
            end
        end
    end

    // ========================================================================
    // Tracking and reports
    // ========================================================================
    logic [6*PEAKS-1:0] list_x;
    logic [5*PEAKS-1:0] list_y;
    logic [5*PEAKS-1:0] list_qx;
    logic [5*PEAKS-1:0] list_qy;
    logic [8*PEAKS-1:0] list_z;

    for (genvar e = 0; e < PEAKS; e++) begin : g_list
        assign list_x[6*e +: 6]  = peak_x[e];
        assign list_y[5*e +: 5]  = peak_y[e];
        assign list_qx[5*e +: 5] = peak_qx[e];
        assign list_qy[5*e +: 5] = peak_qy[e];
        assign list_z[8*e +: 8]  = peak_z[e];
    end

    tsc_track u_track (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .track_start     (track_start),
        .peak_count      (peak_count),
        .peak_x          (list_x),
        .peak_y          (list_y),
        .peak_qx         (list_qx),
        .peak_qy         (list_qy),
        .peak_z          (list_z),
        .track_distance  (track_distance),
        .tracks_clear    (tracks_clear),
        .report_space    (report_space),
        .report_push     (report_push),
        .report_data     (report_data),
        .report_overflow (report_overflow),
        .track_done      (track_done)
    );

    // ========================================================================
    // Run control
    // ========================================================================
    logic scan_drained;

    assign scan_drained = ~issue.active & ~issued.active & ~captured.active & ~consume.active & ~collect.active;
    assign track_start  = (run_state == SCAN) & scan_drained & ~hold_b & all_divided & ~divide_busy;
    assign image_busy   = (run_state != IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state    <= IDLE;
            scan_frame   <= 1'b0;
            run_cycles   <= '0;
            image_cycles <= '0;
            image_done   <= 1'b0;
        end else begin
            image_done <= 1'b0;
            case (run_state)
                IDLE: begin
                    if (image_start) begin
                        run_state  <= SCAN;
                        scan_frame <= frame_current;
                        run_cycles <= 16'd1;
                    end
                end
                SCAN: begin
                    run_cycles <= run_cycles + 16'd1;
                    if (track_start) begin
                        run_state <= TRACK;
                    end
                end
                default: begin
                    run_cycles <= run_cycles + 16'd1;
                    if (track_done) begin
                        run_state    <= IDLE;
                        image_done   <= 1'b1;
                        image_cycles <= run_cycles + 16'd1;
                    end
                end
            endcase
        end
    end

endmodule
