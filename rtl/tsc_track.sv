// ============================================================================
// tsc_track.sv : ten-touch tracking and report list
// ============================================================================

module tsc_track (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        track_start,
    input  logic [3:0]  peak_count,
    input  logic [59:0] peak_x,
    input  logic [49:0] peak_y,
    input  logic [49:0] peak_qx,
    input  logic [49:0] peak_qy,
    input  logic [79:0] peak_z,
    input  logic [15:0] track_distance,
    input  logic        tracks_clear,

    input  logic [4:0]  report_space,
    output logic        report_push,
    output logic [47:0] report_data,
    output logic        report_overflow,
    output logic        track_done
);

    localparam int TRACKS = 10;
    localparam int PEAKS  = 10;

    localparam logic [1:0] EVENT_DOWN = 2'd1;
    localparam logic [1:0] EVENT_MOVE = 2'd2;
    localparam logic [1:0] EVENT_UP   = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        MATCH,
        DRAIN,
        DECIDE,
        CREATE,
        CHECK,
        PUSH
    } track_state_t;

    track_state_t state;
    logic [3:0]   track_index;
    logic [3:0]   peak_index;

    logic [5:0]   list_x  [PEAKS];
    logic [4:0]   list_y  [PEAKS];
    logic [4:0]   list_qx [PEAKS];
    logic [4:0]   list_qy [PEAKS];
    logic [7:0]   list_z  [PEAKS];

    for (genvar e = 0; e < PEAKS; e++) begin : g_list
        assign list_x[e]  = peak_x[6*e +: 6];
        assign list_y[e]  = peak_y[5*e +: 5];
        assign list_qx[e] = peak_qx[5*e +: 5];
        assign list_qy[e] = peak_qy[5*e +: 5];
        assign list_z[e]  = peak_z[8*e +: 8];
    end

    // ========================================================================
    // Track state and host view
    // ========================================================================
    // host_active is what the host last saw. It changes only when a frame's
    // reports are pushed, and a number is reused only after the host has seen
    // it go up, so a track that the host sees active is always the same touch.
    logic [TRACKS-1:0] active;
    logic [TRACKS-1:0] host_active;
    logic [9:0]        track_cx [TRACKS];
    logic [8:0]        track_cy [TRACKS];
    logic [7:0]        track_z  [TRACKS];
    logic [PEAKS-1:0]  assigned;

    // ========================================================================
    // Distance pipeline
    // ========================================================================
    logic               stage_valid;
    logic [3:0]         stage_index;
    logic [9:0]         stage_cx;
    logic [8:0]         stage_cy;
    logic [9:0]         origin_cx;
    logic [8:0]         origin_cy;
    logic [9:0]         distance_x;
    logic [8:0]         distance_y;
    logic [10:0]        distance;
    logic               best_valid;
    logic [3:0]         best_index;
    logic [10:0]        best_distance;
    logic [9:0]         track_read_cx;
    logic [8:0]         track_read_cy;
    logic [7:0]         track_read_z;
    logic [9:0]         peak_read_cx;
    logic [8:0]         peak_read_cy;
    logic [7:0]         peak_read_z;
    logic               issue_pair;
    logic               closer;

    // One read port into the peak list and one into the tracks serve every
    // state, because each state needs only one entry of each. The decision
    // reads the chosen peak through peak_index, and the reports walk through
    // the tracks with track_index.
    assign track_read_cx = track_cx[track_index];
    assign track_read_cy = track_cy[track_index];
    assign track_read_z  = track_z[track_index];

    // A negative fraction borrows one node: 16 x + q = {x - 1, q[3:0]}.
    assign peak_read_cx = {list_x[peak_index] - 6'(list_qx[peak_index][4]), list_qx[peak_index][3:0]};
    assign peak_read_cy = {list_y[peak_index] - 5'(list_qy[peak_index][4]), list_qy[peak_index][3:0]};
    assign peak_read_z  = list_z[peak_index];

    assign issue_pair = (state == MATCH) & active[track_index] & (peak_index < peak_count);
    assign distance_x = (origin_cx > stage_cx) ? origin_cx - stage_cx : stage_cx - origin_cx;
    assign distance_y = (origin_cy > stage_cy) ? origin_cy - stage_cy : stage_cy - origin_cy;
    assign distance   = 11'(distance_x) + 11'(distance_y);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_index <= '0;
            stage_cx    <= '0;
            stage_cy    <= '0;
            origin_cx   <= '0;
            origin_cy   <= '0;
        end else begin
            stage_valid <= issue_pair & ~assigned[peak_index];
            stage_index <= peak_index;
            stage_cx    <= peak_read_cx;
            stage_cy    <= peak_read_cy;
            origin_cx   <= track_read_cx;
            origin_cy   <= track_read_cy;
        end
    end

    // Peaks arrive in index order, so a strict comparison keeps the lowest
    // index among equal distances.
    assign closer = stage_valid & (~best_valid | (distance < best_distance));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid    <= 1'b0;
            best_index    <= '0;
            best_distance <= '0;
        end else if (state == DECIDE || track_start) begin
            best_valid    <= 1'b0;
        end else if (closer) begin
            best_valid    <= 1'b1;
            best_index    <= stage_index;
            best_distance <= distance;
        end
    end

    // ========================================================================
    // Free track and pending reports
    // ========================================================================
    logic              free_found;
    logic [3:0]        free_index;
    logic [TRACKS-1:0] pending;
    logic [4:0]        pending_count;
    logic [TRACKS-1:0] report_mask;
    logic [TRACKS-1:0] report_rest;
    logic [1:0]        report_event;

    always_comb begin
        free_found = 1'b0;
        free_index = '0;
        for (int t = TRACKS - 1; t >= 0; t--) begin
            if (!active[t] && !host_active[t]) begin
                free_found = 1'b1;
                free_index = 4'(t);
            end
        end
    end

    always_comb begin
        pending       = active | host_active;
        pending_count = '0;
        for (int t = 0; t < TRACKS; t++) begin
            pending_count = pending_count + 5'(pending[t]);
        end
    end

    function automatic logic [3:0] lowest(input logic [TRACKS-1:0] mask);
        lowest = '0;
        for (int t = TRACKS - 1; t >= 0; t--) begin
            if (mask[t]) begin
                lowest = 4'(t);
            end
        end
    endfunction

    always_comb begin
        report_rest = report_mask & ~(TRACKS'(1) << track_index);
        if (!active[track_index]) begin
            report_event = EVENT_UP;
        end else if (host_active[track_index]) begin
            report_event = EVENT_MOVE;
        end else begin
            report_event = EVENT_DOWN;
        end
    end

    // ========================================================================
    // Track positions
    // ========================================================================
    logic       matched;
    logic       allocate;
    logic       track_load;
    logic [3:0] load_index;

    assign matched    = best_valid & (16'(best_distance) <= track_distance);
    assign allocate   = (peak_index < peak_count) & ~assigned[peak_index] & free_found;
    assign track_load = ((state == DECIDE) & matched) | ((state == CREATE) & allocate);
    assign load_index = (state == DECIDE) ? track_index : free_index;

    // The positions are clocked only when one is loaded, and in reset
    logic clk_position;

    tsc_clkgate u_position_gate (
        .clk         (clk),
        .enable      (track_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_position)
    );

    always_ff @(posedge clk_position or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < TRACKS; t++) begin
                track_cx[t] <= '0;
                track_cy[t] <= '0;
                track_z[t]  <= '0;
            end
        end else begin
            for (int t = 0; t < TRACKS; t++) begin
                if (track_load && load_index == 4'(t)) begin
                    track_cx[t] <= peak_read_cx;
                    track_cy[t] <= peak_read_cy;
                    track_z[t]  <= peak_read_z;
                end
            end
        end
    end

    // ========================================================================
    // Reports
    // ========================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_push <= 1'b0;
            report_data <= '0;
        end else begin
            report_push <= (state == PUSH);
            if (state == PUSH) begin
                report_data <= {track_read_z,
                                7'd0, track_read_cy[8],
                                track_read_cy[7:0],
                                6'd0, track_read_cx[9:8],
                                track_read_cx[7:0],
                                report_event, 2'b00, track_index};
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            track_index     <= '0;
            peak_index      <= '0;
            assigned        <= '0;
            active          <= '0;
            host_active     <= '0;
            report_mask     <= '0;
            report_overflow <= 1'b0;
            track_done      <= 1'b0;
        end else begin
            report_overflow <= 1'b0;
            track_done      <= 1'b0;

            case (state)
                IDLE: begin
                    if (track_start) begin
                        state       <= MATCH;
                        track_index <= '0;
                        peak_index  <= '0;
                        assigned    <= '0;
                    end
                end

                MATCH: begin
                    if (!active[track_index]) begin
                        peak_index <= '0;
                        if (track_index == 4'(TRACKS - 1)) begin
                            state <= CREATE;
                        end else begin
                            track_index <= track_index + 4'd1;
                        end
                    end else if (peak_index + 4'd1 >= peak_count) begin
                        state <= DRAIN;
                    end else begin
                        peak_index <= peak_index + 4'd1;
                    end
                end

                DRAIN: begin
                    state      <= DECIDE;
                    peak_index <= closer ? stage_index : best_index;
                end

                DECIDE: begin
                    if (matched) begin
                        assigned[best_index] <= 1'b1;
                    end else begin
                        active[track_index] <= 1'b0;
                    end
                    peak_index <= '0;
                    if (track_index == 4'(TRACKS - 1)) begin
                        state <= CREATE;
                    end else begin
                        state       <= MATCH;
                        track_index <= track_index + 4'd1;
                    end
                end

                CREATE: begin
                    if (peak_index >= peak_count) begin
                        state <= CHECK;
                    end else begin
                        peak_index <= peak_index + 4'd1;
                        if (allocate) begin
                            active[free_index] <= 1'b1;
                        end
                    end
                end

                CHECK: begin
                    if (pending == '0) begin
                        state      <= IDLE;
                        track_done <= 1'b1;
                    end else if (pending_count <= report_space) begin
                        state       <= PUSH;
                        report_mask <= pending;
                        track_index <= lowest(pending);
                    end else begin
                        state           <= IDLE;
                        report_overflow <= 1'b1;
                        track_done      <= 1'b1;
                    end
                end

                PUSH: begin
                    report_mask <= report_rest;
                    track_index <= lowest(report_rest);
                    if (report_rest == '0) begin
                        state       <= IDLE;
                        track_done  <= 1'b1;
                        host_active <= active;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (tracks_clear) begin
                active      <= '0;
                host_active <= '0;
            end
        end
    end

endmodule
