// ============================================================================
// tsc_sched.sv : frames, slots, readout, passes and clock enables
// ============================================================================

module tsc_sched #(
    parameter int NUM_LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic [1:0]             mode,
    input  logic                   sync,
    input  logic [4:0]             slot_sets,
    input  logic [3:0]             doze_group,
    input  logic [1:0]             rescan_limit,
    input  logic [3:0]             link_enable,
    input  logic [3:0]             link_reset,
    input  logic                   frequency_write,
    input  logic [3:0]             drive_request,
    output logic [3:0]             drive_frequency,
    output logic                   table_load,
    output logic                   scheduler_idle,
    input  logic                   bist_run,
    input  logic                   bist_finished,
    output logic                   frame_done,
    output logic [9:0]             frame_reject,
    output logic                   seeding,
    output logic                   rescan_event,
    output logic                   hop_event,

    input  logic                   pnl_vsync,
    input  logic                   pnl_hsync,

    output logic [1:0]             collect_sequence,
    output logic [4:0]             collect_sets,
    output logic                   collect_open,
    output logic                   slot_advance,
    output logic                   slot_timeout,
    input  logic [3:0]             link_done,
    input  logic [3:0]             link_bad,
    output logic                   merge_hold,
    input  logic                   merge_idle,

    output logic                   descriptor_valid,
    output logic [3:0]             descriptor_group,
    output logic [3:0]             descriptor_frequency,
    output logic [4:0]             descriptor_sets,
    output logic [1:0]             descriptor_sequence,
    input  logic                   descriptor_accept,
    input  logic                   slot_started,

    output logic                   readout_start,
    input  logic [NUM_LANES-1:0]   lane_busy,
    input  logic [NUM_LANES-1:0]   readout_busy,

    output logic                   noise_start,
    output logic                   noise_listen,
    output logic [3:0]             noise_drive,
    output logic                   noise_seed,
    output logic                   noise_update,
    input  logic                   noise_done,
    input  logic                   noise_noisy,
    input  logic                   noise_hop,
    input  logic [3:0]             noise_frequency,

    output logic                   base_start,
    output logic [3:0]             base_group,
    output logic [3:0]             base_drive,
    output logic [3:0]             base_seed,
    output logic                   base_carry,
    output logic [3:0]             base_links,
    output logic                   base_doze,
    output logic [1:0]             base_pass,
    output logic [3:0]             base_pass_links,
    output logic                   base_pass_start,
    output logic                   carry_start,
    output logic [39:0]            carry_links,
    output logic                   carry_previous,
    output logic                   carry_reuse,
    input  logic                   base_busy,

    output logic                   image_start,
    output logic                   frame_current,
    output logic                   tracks_clear,
    input  logic                   image_busy,

    input  logic [3:0]             link_busy,
    output logic                   clock_enable_link,
    output logic [NUM_LANES-1:0]   clock_enable_lane,
    output logic                   clock_enable_noise,
    output logic                   clock_enable_base,
    output logic                   clock_enable_image,
    output logic [2*NUM_LANES-1:0] frequency_enable
);

    localparam logic [3:0] LISTEN_GROUP = 4'd15;
    localparam int         GROUPS       = 10;

    typedef enum logic [1:0] {
        READOUT_IDLE,
        READOUT_SETTLE,
        READOUT_RUN
    } readout_state_t;

    typedef enum logic [1:0] {
        JUDGE_IDLE,
        JUDGE_WAIT,
        JUDGE_PASS
    } judge_state_t;

    // ------------------------------------------------------------------------
    // Panel sync
    // ------------------------------------------------------------------------
    logic [1:0] panel;
    logic [1:0] panel_last;
    logic       vsync_rise;
    logic       hsync_rise;

    tsc_sync #(
        .WIDTH (2)
    ) u_panel_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({pnl_hsync, pnl_vsync}),
        .q     (panel)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            panel_last <= '0;
        end else begin
            panel_last <= panel;
        end
    end

    assign vsync_rise = panel[0] & ~panel_last[0];
    assign hsync_rise = panel[1] & ~panel_last[1];

    // ------------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------------
    readout_state_t readout_state;
    judge_state_t   judge_state;

    logic       frame_active;
    logic       frame_doze;
    logic       frame_abandon;
    logic       listen_pending;
    logic       listen_wait;
    logic       forced_frame;
    logic [9:0] pending;
    logic [9:0] rejected;
    logic [1:0] attempts [GROUPS];
    logic [3:0] last_group;

    logic [3:0] seed_links [GROUPS];
    logic [9:0] carry_groups;
    logic [3:0] seed_pending;
    logic       noise_seed_pending;
    logic       carry_running;
    logic [1:0] carry_guard;
    logic       previous_valid;
    logic       scales_kept;
    logic       force_pending;
    logic       force_event;

    logic [NUM_LANES-1:0] lane_mask;

    logic        collect_valid;
    logic        collect_started;
    logic        collect_listen;
    logic [3:0]  collect_group;
    logic [3:0]  collect_frequency;
    logic [13:0] collect_timer;
    logic        collect_timeout_sent;
    logic [3:0]  collect_reset_hit;
    logic [3:0]  collect_skip;
    logic        next_valid;
    logic        next_started;
    logic [3:0]  next_group;
    logic [3:0]  next_frequency;
    logic [4:0]  next_sets;
    logic [1:0]  next_sequence;
    logic [13:0] next_timer;
    logic [3:0]  next_reset_hit;
    logic [3:0]  next_skip;
    logic [1:0]  issue_sequence;
    logic        hsync_seen;
    logic        drive_issued;
    logic        first_drive;

    logic       image_running;
    logic [2:0] image_step;

    logic       mode_stop;
    logic [3:0] link_active;
    logic       links_done;
    logic       work_idle;

    logic       clk_event;
    logic       clk_slot;
    logic       clk_timer;
    logic       event_activity;
    logic       slot_activity;
    logic       timer_activity;

    assign mode_stop   = (mode == 2'd0) || (mode == 2'd3);
    assign link_active = link_enable & ~link_reset;
    assign links_done  = &(link_done | ~link_active | collect_skip);
    assign work_idle   = !collect_valid && !next_valid && !descriptor_valid
                      && (readout_state == READOUT_IDLE) && (judge_state == JUDGE_IDLE);

    // ------------------------------------------------------------------------
    // Slot choice
    // ------------------------------------------------------------------------
    logic       advance_now;
    logic       room;
    logic       issue_allowed;
    logic       issue_listen;
    logic       issue_drive;
    logic [9:0] later;
    logic [9:0] candidates;
    logic [3:0] chosen_group;

    assign room          = !collect_valid || (collect_started && !next_valid);
    assign issue_allowed = frame_active && !frame_abandon && !mode_stop && !link_reset[0]
                        && !descriptor_valid && room && !advance_now
                        && (!sync || hsync_seen || first_drive);
    assign issue_listen  = issue_allowed && listen_pending;
    assign issue_drive   = issue_allowed && !listen_pending && !listen_wait && (pending != 10'd0);

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            later[g] = pending[g] && (g > int'(last_group));
        end
        candidates   = (later != 10'd0) ? later : pending;
        chosen_group = '0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (candidates[g]) begin
                chosen_group = 4'(g);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor offer
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_valid <= 1'b0;
        end else if (link_reset[0]) begin
            descriptor_valid <= 1'b0;
        end else if (issue_listen || issue_drive) begin
            descriptor_valid <= 1'b1;
        end else if (descriptor_accept) begin
            descriptor_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_event or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_group     <= '0;
            descriptor_frequency <= '0;
            descriptor_sets      <= '0;
            descriptor_sequence  <= '0;
            issue_sequence       <= '0;
        end else if ((issue_listen || issue_drive) && !link_reset[0]) begin
            descriptor_group     <= issue_listen ? LISTEN_GROUP : chosen_group;
            descriptor_frequency <= drive_frequency;
            descriptor_sets      <= slot_sets;
            descriptor_sequence  <= issue_sequence;
            issue_sequence       <= issue_sequence + 2'd1;
        end
    end

    // The first drive slot follows the listen slot's choice without waiting
    // for pnl_hsync, so that a hop reaches the drivers within 384 cycles.
    assign first_drive = !frame_doze && !listen_pending && !drive_issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hsync_seen <= 1'b0;
        end else if (hsync_rise) begin
            hsync_seen <= 1'b1;
        end else if (issue_listen || issue_drive) begin
            hsync_seen <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Slots in flight
    // ------------------------------------------------------------------------
    logic        started_collect;
    logic        started_next;
    logic        drop_collect;
    logic [13:0] timeout_limit;
    logic [4:0]  sets_plus_one;

    assign started_collect = slot_started && collect_valid && !collect_started;
    assign started_next    = slot_started && !started_collect && next_valid && !next_started;
    assign drop_collect    = link_reset[0] && collect_valid && (readout_state != READOUT_RUN);

    // The slot registers change only when a slot is issued, started,
    // advanced or timed out, or while a link is in reset. The timers count
    // through a started slot, so they have a gate of their own.
    assign slot_activity  = issue_listen || issue_drive || advance_now || slot_started || slot_timeout
                         || (|link_reset) || !rst_n;
    assign timer_activity = collect_started || next_started || issue_listen || issue_drive || advance_now
                         || !rst_n;

    // timeout after (N + 1) x 576 + 64 cycles
    assign sets_plus_one = collect_sets + 5'd1;
    assign timeout_limit = {sets_plus_one, 9'd0} + {3'b0, sets_plus_one, 6'd0} + 14'd64;

    always_ff @(posedge clk_slot or negedge rst_n) begin
        if (!rst_n) begin
            collect_valid        <= 1'b0;
            collect_started      <= 1'b0;
            collect_listen       <= 1'b0;
            collect_group        <= '0;
            collect_frequency    <= '0;
            collect_sets         <= '0;
            collect_sequence     <= '0;
            collect_timeout_sent <= 1'b0;
            collect_reset_hit    <= '0;
            collect_skip         <= '0;
            next_valid           <= 1'b0;
            next_started         <= 1'b0;
            next_group           <= '0;
            next_frequency       <= '0;
            next_sets            <= '0;
            next_sequence        <= '0;
            next_reset_hit       <= '0;
            next_skip            <= '0;
        end else begin
            // Link resets applied during a slot. A link already in reset when
            // the slot was issued counts as disabled for the whole slot.
            if (collect_started) begin
                collect_reset_hit <= collect_reset_hit | (link_reset & link_enable & ~collect_skip);
            end
            if (next_started) begin
                next_reset_hit <= next_reset_hit | (link_reset & link_enable & ~next_skip);
            end
            if (started_collect) begin
                collect_started <= 1'b1;
            end
            if (started_next) begin
                next_started <= 1'b1;
            end
            if (slot_timeout) begin
                collect_timeout_sent <= 1'b1;
            end

            // End of readout. A frame begins with nothing in flight, so the
            // slot that follows is never a listen slot.
            if (advance_now) begin
                collect_valid        <= next_valid;
                collect_started      <= next_started | started_next;
                collect_listen       <= 1'b0;
                collect_group        <= next_group;
                collect_frequency    <= next_frequency;
                collect_sets         <= next_sets;
                collect_sequence     <= next_sequence;
                collect_timeout_sent <= 1'b0;
                collect_reset_hit    <= next_reset_hit | (link_reset & link_enable & ~next_skip & {4{next_started}});
                collect_skip         <= next_skip;
                next_valid           <= 1'b0;
                next_started         <= 1'b0;
                next_reset_hit       <= '0;
                next_skip            <= '0;
            end

            // new descriptor
            if (issue_listen || issue_drive) begin
                if (!collect_valid) begin
                    collect_valid        <= 1'b1;
                    collect_started      <= 1'b0;
                    collect_listen       <= issue_listen;
                    collect_group        <= chosen_group;
                    collect_frequency    <= drive_frequency;
                    collect_sets         <= slot_sets;
                    collect_sequence     <= issue_sequence;
                    collect_timeout_sent <= 1'b0;
                    collect_reset_hit    <= '0;
                    collect_skip         <= link_reset;
                end else begin
                    next_valid     <= 1'b1;
                    next_started   <= 1'b0;
                    next_group     <= chosen_group;
                    next_frequency <= drive_frequency;
                    next_sets      <= slot_sets;
                    next_sequence  <= issue_sequence;
                    next_reset_hit <= '0;
                    next_skip      <= link_reset;
                end
            end

            // The driver control loses its descriptors in a link 0 reset.
            if (link_reset[0]) begin
                next_valid   <= 1'b0;
                next_started <= 1'b0;
                if (readout_state != READOUT_RUN) begin
                    collect_valid   <= 1'b0;
                    collect_started <= 1'b0;
                end
            end
        end
    end

    // slot timers
    always_ff @(posedge clk_timer or negedge rst_n) begin
        if (!rst_n) begin
            collect_timer <= '0;
            next_timer    <= '0;
        end else begin
            if (collect_started && (collect_timer != 14'h3FFF)) begin
                collect_timer <= collect_timer + 14'd1;
            end
            if (next_started && (next_timer != 14'h3FFF)) begin
                next_timer <= next_timer + 14'd1;
            end
            if (advance_now) begin
                collect_timer <= next_timer;
                next_timer    <= '0;
            end
            if (issue_listen || issue_drive) begin
                if (!collect_valid) begin
                    collect_timer <= '0;
                end else begin
                    next_timer <= '0;
                end
            end
        end
    end

    // The back ends discard what is left in their FIFOs until the slot has
    // started, so the slot is opened only then.
    assign collect_open = collect_valid && collect_started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_timeout <= 1'b0;
        end else begin
            slot_timeout <= collect_valid && collect_started && !collect_timeout_sent && !slot_timeout
                         && (collect_timer >= timeout_limit) && !links_done
                         && (readout_state == READOUT_IDLE) && !link_reset[0];
        end
    end

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------
    logic [1:0] settle_count;
    logic [1:0] run_count;
    logic       lanes_quiet;
    logic       lanes_reading;
    logic       readout_trigger;
    logic       readout_launch;
    logic [3:0] slot_bad;

    assign lanes_quiet     = merge_idle && !(|(lane_busy & lane_mask));
    // Triggering waits out the cycle of slot_advance, because link_done of the
    // finished slot is still high in it.
    assign readout_trigger = collect_valid && collect_started && links_done && !link_reset[0] && !slot_advance
                          && (judge_state == JUDGE_IDLE) && (collect_listen || (!image_running && !carry_running));
    // A link 0 reset drops the collected slot, so it also holds back a
    // launch in its cycle: nothing of the readout starts, and the merge is
    // not held.
    assign readout_launch  = (readout_state == READOUT_SETTLE) && lanes_quiet && (settle_count == 2'd2)
                          && !link_reset[0];
    assign advance_now     = (readout_state == READOUT_RUN) && (run_count == 2'd3) && !lanes_reading;
    assign slot_bad        = (link_bad | collect_reset_hit) & link_enable & ~collect_skip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_reading <= 1'b0;
        end else begin
            lanes_reading <= |(readout_busy & lane_mask);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_state <= READOUT_IDLE;
            settle_count  <= '0;
            run_count     <= '0;
        end else begin
            case (readout_state)
                READOUT_IDLE: begin
                    settle_count <= '0;
                    if (readout_trigger) begin
                        readout_state <= READOUT_SETTLE;
                    end
                end
                READOUT_SETTLE: begin
                    run_count <= '0;
                    if (link_reset[0]) begin
                        readout_state <= READOUT_IDLE;
                    end else if (readout_launch) begin
                        readout_state <= READOUT_RUN;
                    end else if (lanes_quiet) begin
                        settle_count <= settle_count + 2'd1;
                    end else begin
                        settle_count <= '0;
                    end
                end
                default: begin
                    if (run_count != 2'd3) begin
                        run_count <= run_count + 2'd1;
                    end
                    if (advance_now) begin
                        readout_state <= READOUT_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_start <= 1'b0;
            noise_start   <= 1'b0;
            base_start    <= 1'b0;
            merge_hold    <= 1'b0;
            slot_advance  <= 1'b0;
        end else begin
            readout_start <= readout_launch;
            noise_start   <= readout_launch && !frame_doze;
            base_start    <= readout_launch && !collect_listen;
            slot_advance  <= advance_now || drop_collect;
            if (readout_launch) begin
                merge_hold <= 1'b1;
            end else if (advance_now) begin
                merge_hold <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_event or negedge rst_n) begin
        if (!rst_n) begin
            noise_listen  <= 1'b0;
            noise_drive   <= '0;
            noise_seed    <= 1'b0;
            noise_update  <= 1'b0;
            base_group    <= '0;
            base_drive    <= '0;
            base_seed     <= '0;
            base_carry    <= 1'b0;
            base_links    <= '0;
            base_doze     <= 1'b0;
        end else if (readout_launch) begin
            noise_listen  <= collect_listen;
            noise_drive   <= collect_frequency;
            noise_seed    <= noise_seed_pending;
            noise_update  <= slot_bad == 4'd0;
            base_group    <= collect_group;
            base_drive    <= collect_frequency;
            base_seed     <= seed_links[collect_group] | {4{frame_doze && carry_groups[collect_group]}};
            base_carry    <= carry_groups[collect_group] && !frame_doze;
            base_links    <= link_active & ~collect_skip;
            base_doze     <= frame_doze;
        end
    end

    // ------------------------------------------------------------------------
    // Judgement
    // ------------------------------------------------------------------------
    logic       judge_listen;
    logic       judge_doze;
    logic [3:0] judge_group;
    logic [3:0] judge_bad;
    logic [3:0] judge_links;
    logic [3:0] judge_kept;
    logic       judge_carry;
    logic [1:0] judge_guard;
    logic       noise_seen;
    logic       noisy_seen;
    logic       hop_seen;
    logic [3:0] hop_frequency_seen;
    logic       noise_ready;
    logic       base_ready;
    logic       decide;
    logic       slot_noisy;
    logic       slot_hop;
    logic [3:0] slot_hop_frequency;
    logic       slot_accept;
    logic       slot_retry;

    assign noise_ready        = judge_doze || noise_seen || noise_done;
    assign base_ready         = judge_listen || ((judge_guard == 2'd3) && !base_busy);
    assign decide             = (judge_state == JUDGE_WAIT) && noise_ready && base_ready;
    assign slot_noisy         = !judge_doze && (noise_done ? noise_noisy : noisy_seen);
    assign slot_hop           = noise_done ? noise_hop : hop_seen;
    assign slot_hop_frequency = noise_done ? noise_frequency : hop_frequency_seen;
    assign slot_accept        = (judge_bad == 4'd0) && !slot_noisy;
    assign slot_retry         = !judge_doze && (attempts[judge_group] < rescan_limit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge_state        <= JUDGE_IDLE;
            judge_listen       <= 1'b0;
            judge_doze         <= 1'b0;
            judge_group        <= '0;
            judge_bad          <= '0;
            judge_links        <= '0;
            judge_kept         <= '0;
            judge_carry        <= 1'b0;
            judge_guard        <= '0;
            noise_seen         <= 1'b0;
            noisy_seen         <= 1'b0;
            hop_seen           <= 1'b0;
            hop_frequency_seen <= '0;
            base_pass          <= '0;
            base_pass_links    <= '0;
            base_pass_start    <= 1'b0;
        end else begin
            base_pass_start <= 1'b0;
            if (judge_guard != 2'd3) begin
                judge_guard <= judge_guard + 2'd1;
            end
            if (noise_done) begin
                noise_seen         <= 1'b1;
                noisy_seen         <= noise_noisy;
                hop_seen           <= noise_hop;
                hop_frequency_seen <= noise_frequency;
            end
            case (judge_state)
                JUDGE_IDLE: begin
                    if (readout_launch) begin
                        judge_state  <= JUDGE_WAIT;
                        judge_listen <= collect_listen;
                        judge_doze   <= frame_doze;
                        judge_group  <= collect_group;
                        judge_bad    <= slot_bad;
                        judge_links  <= link_active & ~collect_skip;
                        judge_kept   <= link_active & ~collect_skip & ~seed_links[collect_group];
                        judge_carry  <= carry_groups[collect_group] && !frame_doze;
                        judge_guard  <= '0;
                        noise_seen   <= 1'b0;
                    end
                end
                JUDGE_WAIT: begin
                    if (decide) begin
                        judge_state <= JUDGE_IDLE;
                        if (!judge_listen && !frame_abandon && (slot_accept || !slot_retry)) begin
                            judge_state     <= JUDGE_PASS;
                            judge_guard     <= '0;
                            base_pass_start <= 1'b1;
                            base_pass       <= slot_accept ? 2'd1 : 2'd2;
                            base_pass_links <= (judge_bad == 4'd0 || judge_carry) ? 4'hF : judge_bad;
                        end
                    end
                end
                default: begin
                    if ((judge_guard == 2'd3) && !base_busy) begin
                        judge_state <= JUDGE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    logic       frame_begin;
    logic       frame_complete;
    logic       frame_drop;
    logic [3:0] doze_target;

    assign doze_target    = (doze_group > 4'd9) ? 4'd9 : doze_group;
    assign frame_begin    = !frame_active && !mode_stop && !bist_run && !link_reset[0] && work_idle
                         && (!sync || vsync_rise);
    assign frame_drop     = frame_active && frame_abandon && work_idle;
    assign frame_complete = frame_active && !frame_abandon && work_idle
                         && !listen_pending && !listen_wait && (pending == 10'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drive_issued <= 1'b0;
        end else if (frame_begin) begin
            drive_issued <= 1'b0;
        end else if (issue_drive) begin
            drive_issued <= 1'b1;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active   <= 1'b0;
            frame_doze     <= 1'b0;
            frame_abandon  <= 1'b0;
            listen_pending <= 1'b0;
            listen_wait    <= 1'b0;
            forced_frame   <= 1'b0;
        end else begin
            if (frame_begin) begin
                frame_active   <= 1'b1;
                frame_doze     <= mode == 2'd2;
                frame_abandon  <= 1'b0;
                listen_pending <= mode != 2'd2;
                listen_wait    <= 1'b0;
                forced_frame   <= force_pending && force_event;
            end

            if (frame_active && (mode_stop || link_reset[0])) begin
                frame_abandon <= 1'b1;
            end
            if (frame_drop || frame_complete) begin
                frame_active <= 1'b0;
            end

            if (issue_listen) begin
                listen_pending <= 1'b0;
                listen_wait    <= 1'b1;
            end

            if (decide && judge_listen) begin
                listen_wait <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_event or negedge rst_n) begin
        if (!rst_n) begin
            pending    <= '0;
            rejected   <= '0;
            last_group <= LISTEN_GROUP;
            for (int g = 0; g < GROUPS; g++) begin
                attempts[g] <= '0;
            end
        end else begin
            if (frame_begin) begin
                pending    <= (mode == 2'd2) ? 10'(1 << doze_target) : 10'h3FF;
                rejected   <= '0;
                last_group <= LISTEN_GROUP;
                for (int g = 0; g < GROUPS; g++) begin
                    attempts[g] <= '0;
                end
            end

            if (issue_drive) begin
                pending[chosen_group] <= 1'b0;
                last_group            <= chosen_group;
            end

            if (decide && !judge_listen && !frame_abandon && !slot_accept) begin
                if (slot_retry) begin
                    attempts[judge_group] <= attempts[judge_group] + 2'd1;
                    pending[judge_group]  <= 1'b1;
                end else begin
                    rejected[judge_group] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drive frequency and seeding
    // ------------------------------------------------------------------------
    logic hop_now;

    assign hop_now = decide && judge_listen && !frame_abandon && (judge_bad == 4'd0)
                  && slot_hop && !forced_frame;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drive_frequency    <= '0;
            force_pending      <= 1'b1;
            force_event        <= 1'b0;
            carry_groups       <= '0;
            noise_seed_pending <= 1'b1;
            previous_valid     <= 1'b0;
            scales_kept        <= 1'b0;
        end else begin
            // A carry slot's group waits for the frame's carry pass, and the
            // pass clears its flag as it starts, so that a hop decided while
            // it runs marks the group again.
            if (decide && !judge_listen && !frame_abandon && slot_accept && !(judge_carry && judge_kept != 4'd0)) begin
                carry_groups[judge_group] <= 1'b0;
            end
            if (carry_start) begin
                scales_kept <= 1'b1;
                for (int g = 0; g < GROUPS; g++) begin
                    if (carry_links[4*g +: 4] != 4'd0) begin
                        carry_groups[g] <= 1'b0;
                    end
                end
            end

            if (frame_begin && force_pending) begin
                drive_frequency <= drive_request;
                force_pending   <= 1'b0;
                force_event     <= 1'b0;
                if (force_event) begin
                    carry_groups <= 10'h3FF;
                    scales_kept  <= 1'b0;
                end
            end
            if (frequency_write) begin
                force_pending <= 1'b1;
                force_event   <= 1'b1;
            end

            if (hop_now) begin
                drive_frequency <= slot_hop_frequency;
            end
            if (decide && judge_listen && !frame_abandon && (judge_bad == 4'd0)) begin
                noise_seed_pending <= 1'b0;
            end
            if (hop_now) begin
                carry_groups <= 10'h3FF;
                scales_kept  <= 1'b0;
            end

            if (image_step == 3'd7 && image_running && !image_busy) begin
                previous_valid <= 1'b1;
            end

            if (bist_finished) begin
                carry_groups       <= '0;
                noise_seed_pending <= 1'b1;
                previous_valid     <= 1'b0;
                scales_kept        <= 1'b0;
            end
        end
    end

    // Seeding of each group's channels, one flag per link. A link that is
    // disabled or in reset misses its groups' baseline updates, so its
    // channels are seeded again once it is back.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < GROUPS; g++) begin
                seed_links[g] <= 4'hF;
            end
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                if (bist_finished) begin
                    seed_links[g] <= 4'hF;
                end else if (decide && !judge_listen && !frame_abandon && slot_accept && (int'(judge_group) == g)) begin
                    seed_links[g] <= (seed_links[g] & ~judge_links) | ~link_active;
                end else begin
                    seed_links[g] <= seed_links[g] | ~link_active;
                end
            end
        end
    end

    // links of each group that the frame's carry pass converts
    // A frame dropped while the pass runs is the next one, and the pass
    // still converts the completed frame's groups, so their links stay.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_links <= '0;
        end else if (bist_finished || (frame_drop && !carry_running)
                     || (carry_running && (carry_guard == 2'd3) && !base_busy)) begin
            carry_links <= '0;
        end else if (decide && !judge_listen && !frame_abandon && slot_accept && judge_carry) begin
            for (int g = 0; g < GROUPS; g++) begin
                if (judge_group == 4'(g)) begin
                    carry_links[4*g +: 4] <= judge_kept;
                end
            end
        end
    end

    always_comb begin
        seed_pending = '0;
        for (int g = 0; g < GROUPS; g++) begin
            seed_pending = seed_pending | seed_links[g];
        end
    end

    assign carry_previous = previous_valid;
    assign carry_reuse    = scales_kept;

    assign seeding = (carry_groups != 10'd0) || |(seed_pending & link_active) || noise_seed_pending;

    // ------------------------------------------------------------------------
    // Lane copies of the drive frequency
    // ------------------------------------------------------------------------
    // Every lane decodes its mask and frequency enables from its own copies of
    // drive_frequency and frame_doze, loaded exactly as the scheduler's, so that
    // no register drives all lanes across the die. The keep attributes here
    // and on the scheduler's registers stop synthesis from merging them again.
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_drive
        logic [3:0] lane_frequency;
        logic       lane_doze;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_frequency <= '0;
                lane_doze      <= 1'b0;
            end else begin
                if (frame_begin && force_pending) begin
                    lane_frequency <= drive_request;
                end
                if (hop_now) begin
                    lane_frequency <= slot_hop_frequency;
                end
                if (frame_begin) begin
                    lane_doze <= mode == 2'd2;
                end
            end
        end

        // A doze frame accumulates the drive frequency alone
        assign lane_mask[l]              = !lane_doze || (int'(lane_frequency[3:1]) == l);
        assign frequency_enable[2*l]     = !lane_doze || (int'(lane_frequency) == 2 * l);
        assign frequency_enable[2*l + 1] = !lane_doze || (int'(lane_frequency) == 2 * l + 1);
    end

    assign scheduler_idle = mode_stop && !frame_active && work_idle && !image_running && !carry_running && !base_busy;

    // ------------------------------------------------------------------------
    // Image run and frame flip
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            image_running <= 1'b0;
            image_step    <= '0;
            image_start   <= 1'b0;
            frame_current <= 1'b0;
            carry_running <= 1'b0;
            carry_guard   <= '0;
            carry_start   <= 1'b0;
        end else begin
            image_start <= image_running && (image_step == 3'd1);
            carry_start <= 1'b0;
            if (carry_guard != 2'd3) begin
                carry_guard <= carry_guard + 2'd1;
            end
            if (frame_complete && !frame_doze && (carry_links != 40'd0)) begin
                carry_running <= 1'b1;
                carry_start   <= 1'b1;
                carry_guard   <= '0;
            end else if (carry_running && (carry_guard == 2'd3) && !base_busy) begin
                carry_running <= 1'b0;
                image_running <= 1'b1;
                image_step    <= '0;
            end else if (frame_complete && !frame_doze) begin
                image_running <= 1'b1;
                image_step    <= '0;
            end else if (image_running && (image_step != 3'd7)) begin
                image_step <= image_step + 3'd1;
            end else if (image_running && !image_busy) begin
                image_running <= 1'b0;
                image_step    <= '0;
                frame_current <= ~frame_current;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_load   <= 1'b0;
            frame_done   <= 1'b0;
            rescan_event <= 1'b0;
            hop_event    <= 1'b0;
            tracks_clear <= 1'b0;
        end else begin
            table_load   <= frame_begin;
            frame_done   <= frame_complete;
            rescan_event <= issue_drive && (attempts[chosen_group] != 2'd0);
            hop_event    <= hop_now || (frame_begin && force_pending && force_event);
            tracks_clear <= bist_finished;
        end
    end

    always_ff @(posedge clk_event or negedge rst_n) begin
        if (!rst_n) begin
            frame_reject <= '0;
        end else if (frame_complete) begin
            frame_reject <= rejected;
        end
    end

    // ------------------------------------------------------------------------
    // Clock enables
    // ------------------------------------------------------------------------
    // Each enable stays on for eight cycles after its last use, so that a
    // pulse leaving a gated unit has ended before its clock stops.
    logic       link_need;
    logic       noise_need;
    logic       base_need;
    logic [2:0] link_hold;
    logic [2:0] noise_hold;
    logic [2:0] base_hold;
    logic [2:0] image_hold;
    logic       link_on;
    logic       noise_on;
    logic       base_on;
    logic       image_on;

    // The link back ends also drain what the receivers write after a slot has
    // ended, so their need lasts until every receiver is quiet.
    assign link_need  = collect_valid || next_valid || descriptor_valid || (readout_state != READOUT_IDLE)
                     || (link_busy != 4'd0);
    assign noise_need = ((readout_state != READOUT_IDLE) && !frame_doze)
                     || ((judge_state == JUDGE_WAIT) && !judge_doze);
    assign base_need  = ((readout_state != READOUT_IDLE) && !collect_listen)
                     || ((judge_state != JUDGE_IDLE) && !judge_listen) || carry_running;

    // The gates are open in reset and for eight cycles after it, so that the
    // gated units take their reset on a clock edge as well.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_hold  <= 3'd7;
            noise_hold <= 3'd7;
            base_hold  <= 3'd7;
            image_hold <= 3'd7;
            link_on    <= 1'b1;
            noise_on   <= 1'b1;
            base_on    <= 1'b1;
            image_on   <= 1'b1;
        end else begin
            link_hold  <= link_need ? 3'd7 : link_hold - 3'(link_hold != 3'd0);
            noise_hold <= noise_need ? 3'd7 : noise_hold - 3'(noise_hold != 3'd0);
            base_hold  <= base_need ? 3'd7 : base_hold - 3'(base_hold != 3'd0);
            image_hold <= image_running ? 3'd7 : image_hold - 3'(image_hold != 3'd0);
            link_on    <= link_need || (link_hold != 3'd0);
            noise_on   <= noise_need || (noise_hold != 3'd0);
            base_on    <= base_need || (base_hold != 3'd0);
            image_on   <= image_running || (image_hold != 3'd0);
        end
    end

    // Registers that load only on scheduler events. The event, slot and timer
    // gates are open in reset as well.
    assign event_activity = issue_listen || issue_drive || readout_launch || frame_begin || frame_complete || decide
                         || !rst_n;

    tsc_clkgate u_event_gate (
        .clk         (clk),
        .enable      (event_activity),
        .test_enable (scan_en),
        .gated_clk   (clk_event)
    );

    tsc_clkgate u_slot_gate (
        .clk         (clk),
        .enable      (slot_activity),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
    );

    tsc_clkgate u_timer_gate (
        .clk         (clk),
        .enable      (timer_activity),
        .test_enable (scan_en),
        .gated_clk   (clk_timer)
    );

    assign clock_enable_link  = link_on | bist_run;
    assign clock_enable_lane  = ({NUM_LANES{link_on}} & lane_mask) | {NUM_LANES{bist_run}};
    assign clock_enable_noise = noise_on | bist_run;
    assign clock_enable_base  = base_on | bist_run;
    assign clock_enable_image = image_on | bist_run;

endmodule
