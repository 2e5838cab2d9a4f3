// ============================================================================
// tsc_drvctl.sv : driver control outputs and slot descriptor crossing
// ============================================================================

module tsc_drvctl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       descriptor_valid,
    input  logic [3:0] descriptor_group,
    input  logic [3:0] descriptor_frequency,
    input  logic [4:0] descriptor_sets,
    input  logic [1:0] descriptor_sequence,
    output logic       descriptor_accept,
    output logic       slot_started,

    input  logic       afe_clk,
    input  logic       afe_rst_n,
    input  logic       mid_set,
    output logic       drv_slot,
    output logic [3:0] drv_grp,
    output logic [3:0] drv_freq,
    output logic [2:0] slot_tag
);

    // ========================================================================
    // Request side (clk)
    // ========================================================================

    logic       request;
    logic [3:0] held_group;
    logic [3:0] held_frequency;
    logic [4:0] held_sets;
    logic [1:0] held_sequence;

    logic       acknowledge;
    logic       acknowledge_synced;
    logic       acknowledge_seen;
    logic       started_toggle;
    logic       started_synced;
    logic       started_seen;
    logic       capture;

    tsc_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    tsc_sync #(.WIDTH(1)) u_started_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (started_toggle),
        .q     (started_synced)
    );

    // The descriptor stays held until its acknowledge has come back, and the
    // next one is taken only after the accept pulse has been given.
    assign capture = descriptor_valid & (request == acknowledge_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request          <= 1'b0;
            held_group       <= '0;
            held_frequency   <= '0;
            held_sets        <= '0;
            held_sequence    <= '0;
            acknowledge_seen <= 1'b0;
            started_seen     <= 1'b0;
        end else begin
            if (capture) begin
                request        <= ~request;
                held_group     <= descriptor_group;
                held_frequency <= descriptor_frequency;
                held_sets      <= descriptor_sets;
                held_sequence  <= descriptor_sequence;
            end

            acknowledge_seen <= acknowledge_synced;
            started_seen     <= started_synced;
        end
    end

    assign descriptor_accept = acknowledge_synced ^ acknowledge_seen;
    assign slot_started      = started_synced ^ started_seen;

    // ========================================================================
    // Slot control (afe_clk0)
    // ========================================================================

    typedef enum logic [2:0] {
        IDLE,
        ARMED,
        RUNNING,
        SWITCH_LOW,
        SWITCH_APPLY
    } slot_state_t;

    slot_state_t state;

    logic       request_synced;
    logic       request_new;
    logic       apply_now;
    logic       store_waiting;
    logic [4:0] slot_sets;
    logic [4:0] sets_left;
    logic [1:0] slot_sequence;
    logic       waiting_valid;
    logic [3:0] waiting_group;
    logic [3:0] waiting_frequency;
    logic [4:0] waiting_sets;
    logic [1:0] waiting_sequence;

    tsc_sync #(.WIDTH(1)) u_request_sync (
        .clk   (afe_clk),
        .rst_n (afe_rst_n),
        .d     (request),
        .q     (request_synced)
    );

    // Held descriptor fields are sampled only after the request toggle has
    // crossed, so they have been stable for at least two afe_clk cycles.
    assign request_new   = request_synced != acknowledge;
    assign apply_now     = request_new & (state == IDLE);
    assign store_waiting = request_new & (state != IDLE) & ~waiting_valid;

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            state             <= IDLE;
            acknowledge       <= 1'b0;
            started_toggle    <= 1'b0;
            drv_slot          <= 1'b0;
            drv_grp           <= '0;
            drv_freq          <= '0;
            slot_sets         <= '0;
            slot_sequence     <= '0;
            sets_left         <= '0;
            waiting_valid     <= 1'b0;
            waiting_group     <= '0;
            waiting_frequency <= '0;
            waiting_sets      <= '0;
            waiting_sequence  <= '0;
        end else begin
            if (apply_now || store_waiting) begin
                acknowledge <= request_synced;
            end

            if (store_waiting) begin
                waiting_valid     <= 1'b1;
                waiting_group     <= held_group;
                waiting_frequency <= held_frequency;
                waiting_sets      <= held_sets;
                waiting_sequence  <= held_sequence;
            end

            case (state)
                IDLE: begin
                    if (apply_now) begin
                        drv_grp       <= held_group;
                        drv_freq      <= held_frequency;
                        slot_sets     <= held_sets;
                        slot_sequence <= held_sequence;
                        state         <= ARMED;
                    end
                end

                ARMED: begin
                    if (mid_set) begin
                        drv_slot       <= 1'b1;
                        sets_left      <= slot_sets;
                        started_toggle <= ~started_toggle;
                        state          <= RUNNING;
                    end
                end

                // A descriptor stored at the last mid_set is in the waiting
                // registers by the next edge, so it follows back to back too.
                RUNNING: begin
                    if (mid_set) begin
                        sets_left <= sets_left - 5'd1;
                        if (sets_left <= 5'd1 && (waiting_valid || store_waiting)) begin
                            drv_slot <= 1'b0;
                            state    <= SWITCH_LOW;
                        end else if (sets_left <= 5'd1) begin
                            drv_slot <= 1'b0;
                            state    <= IDLE;
                        end
                    end
                end

                // back-to-back slot, second low cycle
                SWITCH_LOW: begin
                    drv_grp       <= waiting_group;
                    drv_freq      <= waiting_frequency;
                    slot_sets     <= waiting_sets;
                    slot_sequence <= waiting_sequence;
                    waiting_valid <= 1'b0;
                    state         <= SWITCH_APPLY;
                end

                SWITCH_APPLY: begin
                    drv_slot       <= 1'b1;
                    sets_left      <= slot_sets;
                    started_toggle <= ~started_toggle;
                    state          <= RUNNING;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign slot_tag = {drv_slot, slot_sequence};

endmodule
