// ============================================================================
// tsc_regs.sv : register file, report FIFO and interrupt
// ============================================================================

module tsc_regs #(
    parameter int NUM_LANES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        core_rst_n,
    input  logic                        scan_en,

    // SPI request port
    input  logic                        access_valid,
    input  logic                        access_write,
    input  logic [6:0]                  access_address,
    input  logic [7:0]                  access_write_data,
    input  logic                        access_pop,
    output logic [7:0]                  access_read_data,

    // configuration
    output logic [1:0]                  mode,
    output logic                        sync,
    output logic [4:0]                  slot_sets,
    output logic [3:0]                  link_enable,
    output logic [3:0]                  link_reset,
    output logic [3:0]                  doze_group,
    output logic [15:0]                 touch_threshold,
    output logic [3:0]                  raw_shift,
    output logic [3:0]                  base_shift,
    output logic [2:0]                  noise_shift,
    output logic [7:0]                  noise_threshold,
    output logic [7:0]                  noisy_count,
    output logic [15:0]                 hop_margin,
    output logic [15:0]                 track_distance,
    output logic [3:0]                  z_shift,
    output logic [1:0]                  rescan_limit,
    output logic                        frequency_write,
    output logic [3:0]                  drive_request,
    output logic [32*NUM_LANES-1:0]     increment,
    input  logic                        table_load,
    output logic                        core_reset,

    // scheduler
    input  logic                        scheduler_idle,
    input  logic [3:0]                  drive_frequency,
    input  logic                        frame_done,
    input  logic [9:0]                  frame_reject,
    input  logic                        seeding,
    input  logic                        rescan_event,
    input  logic                        hop_event,

    // links and merger
    input  logic [3:0]                  framing_error,
    input  logic [3:0]                  overflow_error,
    input  logic [3:0]                  clock_stopped,
    input  logic [3:0]                  sample_dropped,
    input  logic                        perf_sample,
    input  logic                        perf_work,

    // image engine and baseline tracker
    input  logic                        image_busy,
    input  logic                        image_done,
    input  logic [15:0]                 image_cycles,
    input  logic                        report_push,
    input  logic [47:0]                 report_data,
    input  logic                        report_overflow,
    output logic [4:0]                  report_space,
    input  logic                        base_touch,
    input  logic [10:0]                 base_touch_node,

    // memory BIST
    output logic                        bist_start,
    output logic                        bist_run,
    output logic                        bist_finished,
    input  logic                        bist_done,
    input  logic [2*NUM_LANES+3:0]      bist_fail,

    output logic                        host_irq
);

    localparam int NUM_FREQ   = 2 * NUM_LANES;
    localparam int NUM_MACROS = 2 * NUM_LANES + 4;
    localparam int FIFO_DEPTH = 16;

    localparam logic [7:0] CHIP_ID       = 8'hF5;
    localparam logic [3:0] REVISION      = 4'd1;
    localparam logic [3:0] LAST_FREQ     = 4'(NUM_FREQ - 1);
    localparam logic [3:0] LAST_GROUP    = 4'd9;

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------
    localparam logic [6:0] ADDR_ID              = 7'h00;
    localparam logic [6:0] ADDR_VERSION         = 7'h01;
    localparam logic [6:0] ADDR_CTRL            = 7'h02;
    localparam logic [6:0] ADDR_SLOT_SETS       = 7'h03;
    localparam logic [6:0] ADDR_LINK_CTRL       = 7'h04;
    localparam logic [6:0] ADDR_LINK_ERR        = 7'h05;
    localparam logic [6:0] ADDR_LINK_CLOCK      = 7'h06;
    localparam logic [6:0] ADDR_IRQ_STATUS      = 7'h07;
    localparam logic [6:0] ADDR_IRQ_MASK        = 7'h08;
    localparam logic [6:0] ADDR_STATUS          = 7'h09;
    localparam logic [6:0] ADDR_DRV_FREQ        = 7'h0A;
    localparam logic [6:0] ADDR_DOZE_GROUP      = 7'h0B;
    localparam logic [6:0] ADDR_TOUCH_LOW       = 7'h0C;
    localparam logic [6:0] ADDR_TOUCH_HIGH      = 7'h0D;
    localparam logic [6:0] ADDR_SHIFTS          = 7'h0E;
    localparam logic [6:0] ADDR_NOISE_SHIFT     = 7'h0F;
    localparam logic [6:0] ADDR_NOISE_THRESHOLD = 7'h10;
    localparam logic [6:0] ADDR_NOISY_COUNT     = 7'h11;
    localparam logic [6:0] ADDR_HOP_LOW         = 7'h12;
    localparam logic [6:0] ADDR_HOP_HIGH        = 7'h13;
    localparam logic [6:0] ADDR_DISTANCE_LOW    = 7'h14;
    localparam logic [6:0] ADDR_DISTANCE_HIGH   = 7'h15;
    localparam logic [6:0] ADDR_Z_SHIFT         = 7'h16;
    localparam logic [6:0] ADDR_RESCAN_LIMIT    = 7'h17;
    localparam logic [6:0] ADDR_BIST_CTRL       = 7'h18;
    localparam logic [6:0] ADDR_BIST_STATUS     = 7'h19;
    localparam logic [6:0] ADDR_BIST_FAIL_LOW   = 7'h1A;
    localparam logic [6:0] ADDR_BIST_FAIL_HIGH  = 7'h1B;
    localparam logic [6:0] ADDR_REJECT_LOW      = 7'h1C;
    localparam logic [6:0] ADDR_REJECT_HIGH     = 7'h1D;
    localparam logic [6:0] ADDR_DOZE_NODE_LOW   = 7'h1E;
    localparam logic [6:0] ADDR_DOZE_NODE_HIGH  = 7'h1F;
    localparam logic [6:0] ADDR_FREQ_INC        = 7'h20;
    localparam logic [6:0] ADDR_FREQ_INC_LAST   = 7'h33;
    localparam logic [6:0] ADDR_REPORT_COUNT    = 7'h40;
    localparam logic [6:0] ADDR_REPORT_DATA     = 7'h41;
    localparam logic [6:0] ADDR_REPORT_LAST     = 7'h46;
    localparam logic [6:0] ADDR_PERF            = 7'h48;
    localparam logic [6:0] ADDR_PERF_LAST       = 7'h5B;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    logic       write_strobe;
    logic       read_strobe;
    logic [7:0] data;

    assign write_strobe = access_valid & access_write;
    assign read_strobe  = access_valid & ~access_write;
    assign data         = access_write_data;

    function automatic logic written(input logic [6:0] address);
        return write_strobe && (access_address == address);
    endfunction

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    // Each gate opens for a superset of the loads of the registers behind it,
    // which keep their own load conditions. Every gate is also open in reset,
    // so that its registers take their reset on a clock edge as well.
    logic       clk_access;
    logic       clk_table;
    logic       clk_report;
    logic       clk_perf;
    logic       clk_perf_high;
    logic       clk_perf_event;
    logic       clk_status;
    logic       clk_flag;
    logic       flag_activity;
    logic       perf_count;
    logic       perf_carry;
    logic [31:0] perf_samples;
    logic [31:0] perf_work_cycles;
    logic       perf_event;
    logic       perf_work_held;
    logic       perf_sample_held;
    logic       fifo_push;
    logic       perf_clear;
    logic       reset_active;

    assign reset_active = ~rst_n | ~core_rst_n;
    // The sample and work counts change on most cycles of a slot, and the
    // other counters once a frame or less, so each has a gate of its own. The
    // upper 24 bits of the sample and work counts load only on a carry out of
    // their low byte.
    assign perf_count = perf_clear | perf_sample_held | perf_work_held;
    assign perf_carry = perf_clear | (perf_sample_held & (&perf_samples[7:0]))
                      | (perf_work_held & (&perf_work_cycles[7:0]));
    assign perf_event = perf_clear | frame_done | rescan_event | hop_event | (|sample_dropped) | image_done;

    tsc_clkgate u_access_gate (
        .clk         (clk),
        .enable      (access_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_access)
    );

    tsc_clkgate u_table_gate (
        .clk         (clk),
        .enable      (table_load | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_table)
    );

    tsc_clkgate u_report_gate (
        .clk         (clk),
        .enable      (fifo_push | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_report)
    );

    tsc_clkgate u_perf_gate (
        .clk         (clk),
        .enable      (perf_count | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_perf)
    );

    tsc_clkgate u_perf_high_gate (
        .clk         (clk),
        .enable      (perf_carry | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_perf_high)
    );

    tsc_clkgate u_perf_event_gate (
        .clk         (clk),
        .enable      (perf_event | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_perf_event)
    );

    // Link status, interrupt status, report FIFO pointers and the core reset
    // count change only on an access, a status or interrupt event, a report
    // push, or while the core reset pulse runs.
    tsc_clkgate u_flag_gate (
        .clk         (clk),
        .enable      (flag_activity | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_flag)
    );

    tsc_clkgate u_status_gate (
        .clk         (clk),
        .enable      (base_touch | bist_done | reset_active),
        .test_enable (scan_en),
        .gated_clk   (clk_status)
    );

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic [2:0] control;
    logic [7:0] link_control;
    logic [7:0] irq_mask;
    logic [3:0] drive_stored;
    logic [3:0] doze_stored;

    always_ff @(posedge clk_access or negedge rst_n) begin
        if (!rst_n) begin
            control         <= 3'd0;
            slot_sets       <= 5'd2;
            link_control    <= 8'h0F;
            irq_mask        <= 8'h00;
            drive_stored    <= 4'd0;
            doze_stored     <= 4'd0;
            touch_threshold <= 16'h0100;
            raw_shift       <= 4'd0;
            base_shift      <= 4'd4;
            noise_shift     <= 3'd2;
            noise_threshold <= 8'h10;
            noisy_count     <= 8'h08;
            hop_margin      <= 16'h0100;
            track_distance  <= 16'h0030;
            z_shift         <= 4'd4;
            rescan_limit    <= 2'd2;
        end else begin
            if (written(ADDR_CTRL)) begin
                control <= data[2:0];
            end
            if (written(ADDR_SLOT_SETS)) begin
                if (data[4:0] < 5'd2) begin
                    slot_sets <= 5'd2;
                end else if (data[4:0] > 5'd16) begin
                    slot_sets <= 5'd16;
                end else begin
                    slot_sets <= data[4:0];
                end
            end
            if (written(ADDR_LINK_CTRL)) begin
                link_control <= data;
            end
            if (written(ADDR_IRQ_MASK)) begin
                irq_mask <= data;
            end
            if (written(ADDR_DRV_FREQ)) begin
                if (data[3:0] > LAST_FREQ) begin
                    drive_stored <= LAST_FREQ;
                end else begin
                    drive_stored <= data[3:0];
                end
            end
            if (written(ADDR_DOZE_GROUP)) begin
                doze_stored <= data[3:0];
            end
            if (written(ADDR_TOUCH_LOW)) begin
                touch_threshold[7:0] <= data;
            end
            if (written(ADDR_TOUCH_HIGH)) begin
                touch_threshold[15:8] <= data;
            end
            if (written(ADDR_SHIFTS)) begin
                raw_shift  <= data[3:0];
                base_shift <= data[7:4];
            end
            if (written(ADDR_NOISE_SHIFT)) begin
                noise_shift <= data[2:0];
            end
            if (written(ADDR_NOISE_THRESHOLD)) begin
                noise_threshold <= data;
            end
            if (written(ADDR_NOISY_COUNT)) begin
                noisy_count <= data;
            end
            if (written(ADDR_HOP_LOW)) begin
                hop_margin[7:0] <= data;
            end
            if (written(ADDR_HOP_HIGH)) begin
                hop_margin[15:8] <= data;
            end
            if (written(ADDR_DISTANCE_LOW)) begin
                track_distance[7:0] <= data;
            end
            if (written(ADDR_DISTANCE_HIGH)) begin
                track_distance[15:8] <= data;
            end
            if (written(ADDR_Z_SHIFT)) begin
                z_shift <= data[3:0];
            end
            if (written(ADDR_RESCAN_LIMIT)) begin
                rescan_limit <= data[1:0];
            end
        end
    end

    assign mode          = control[1:0];
    assign sync          = control[2];
    assign link_enable   = link_control[3:0];
    assign link_reset    = link_control[7:4];
    assign drive_request = drive_stored;
    assign doze_group    = (doze_stored > LAST_GROUP) ? LAST_GROUP : doze_stored;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency_write <= 1'b0;
        end else begin
            frequency_write <= written(ADDR_DRV_FREQ);
        end
    end

    // ------------------------------------------------------------------------
    // Frequency table, shadow and working copies
    // ------------------------------------------------------------------------
    logic [15:0] shadow_table  [NUM_FREQ];
    logic [15:0] working_table [NUM_FREQ];

    // Reset increments of frequencies 0 to 9, frequency 0 in the low bits
    localparam logic [159:0] RESET_TABLE = {16'd3584, 16'd12800, 16'd7168, 16'd5120, 16'd3072,
                                            16'd1024, 16'd15360, 16'd13312, 16'd11264, 16'd9216};

    for (genvar f = 0; f < NUM_FREQ; f++) begin : g_table
        localparam logic [15:0] RESET_INCREMENT = RESET_TABLE[16*f+:16];
        localparam logic [6:0]  ADDR_LOW        = ADDR_FREQ_INC + 7'(2 * f);
        localparam logic [6:0]  ADDR_HIGH       = ADDR_FREQ_INC + 7'(2 * f + 1);

        always_ff @(posedge clk_access or negedge rst_n) begin
            if (!rst_n) begin
                shadow_table[f] <= RESET_INCREMENT;
            end else begin
                if (written(ADDR_LOW)) begin
                    shadow_table[f][7:0] <= data;
                end
                if (written(ADDR_HIGH)) begin
                    shadow_table[f][15:8] <= data;
                end
            end
        end

        always_ff @(posedge clk_table or negedge rst_n) begin
            if (!rst_n) begin
                working_table[f] <= RESET_INCREMENT;
            end else if (table_load) begin
                working_table[f] <= shadow_table[f];
            end
        end

        assign increment[16*f+:16] = working_table[f];
    end

    // ------------------------------------------------------------------------
    // Core reset pulse
    // ------------------------------------------------------------------------
    logic [4:0] core_reset_count;

    always_ff @(posedge clk_flag or negedge rst_n) begin
        if (!rst_n) begin
            core_reset       <= 1'b0;
            core_reset_count <= 5'd0;
        end else if (written(ADDR_CTRL) && data[4]) begin
            core_reset       <= 1'b1;
            core_reset_count <= 5'd31;
        end else if (core_reset) begin
            core_reset_count <= core_reset_count - 5'd1;
            if (core_reset_count == 5'd0) begin
                core_reset <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Link status
    // ------------------------------------------------------------------------
    logic [3:0] framing_sticky;
    logic [3:0] overflow_sticky;
    logic [3:0] stopped_sticky;
    logic [3:0] stopped_previous;
    logic [3:0] stopped_rise;

    assign stopped_rise = clock_stopped & ~stopped_previous;

    always_ff @(posedge clk_flag or negedge rst_n) begin
        if (!rst_n) begin
            framing_sticky   <= 4'd0;
            overflow_sticky  <= 4'd0;
            stopped_sticky   <= 4'd0;
            stopped_previous <= 4'd0;
        end else begin
            stopped_previous <= clock_stopped;
            if (written(ADDR_LINK_ERR)) begin
                framing_sticky  <= (framing_sticky & ~data[3:0]) | framing_error;
                overflow_sticky <= (overflow_sticky & ~data[7:4]) | overflow_error;
            end else begin
                framing_sticky  <= framing_sticky | framing_error;
                overflow_sticky <= overflow_sticky | overflow_error;
            end
            if (written(ADDR_LINK_CLOCK)) begin
                stopped_sticky <= (stopped_sticky & ~data[7:4]) | stopped_rise;
            end else begin
                stopped_sticky <= stopped_sticky | stopped_rise;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report FIFO
    // ------------------------------------------------------------------------
    logic [47:0] fifo_entry [FIFO_DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  report_count;
    logic        fifo_empty;
    logic        fifo_pop;
    logic [47:0] fifo_head;
    logic [47:0] report_view;
    logic [47:0] report_hold;
    logic        hold_valid;
    logic        report_read;

    assign fifo_empty   = (report_count == 5'd0);
    assign fifo_head    = fifo_entry[read_pointer];
    assign report_view  = fifo_empty ? 48'd0 : fifo_head;
    assign report_space = 5'(FIFO_DEPTH) - report_count;
    assign report_read  = read_strobe && (access_address == ADDR_REPORT_DATA);

    // A read of the first report byte only copies the head, because the SPI port reads one byte
    // ahead and may fetch a byte that is never shifted out. The pop follows once the port has
    // shifted that byte completely.
    assign fifo_push = report_push & (report_count != 5'(FIFO_DEPTH));
    assign fifo_pop  = access_valid & access_pop & hold_valid & ~fifo_empty;

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
        always_ff @(posedge clk_report or negedge core_rst_n) begin
            if (!core_rst_n) begin
                fifo_entry[e] <= 48'd0;
            end else if (fifo_push && (write_pointer == 4'(e))) begin
                fifo_entry[e] <= report_data;
            end
        end
    end

    always_ff @(posedge clk_flag or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            report_count  <= 5'd0;
        end else begin
            if (fifo_push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (fifo_pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (fifo_push && !fifo_pop) begin
                report_count <= report_count + 5'd1;
            end else if (fifo_pop && !fifo_push) begin
                report_count <= report_count - 5'd1;
            end
        end
    end

    always_ff @(posedge clk_access or negedge core_rst_n) begin
        if (!core_rst_n) begin
            report_hold <= 48'd0;
            hold_valid  <= 1'b0;
        end else if (report_read) begin
            report_hold <= report_view;
            hold_valid  <= ~fifo_empty;
        end else if (fifo_pop) begin
            hold_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Memory BIST control
    // ------------------------------------------------------------------------
    logic                  bist_done_flag;
    logic                  bist_refused;
    logic [NUM_MACROS-1:0] bist_fail_held;
    logic                  bist_request;
    logic                  bist_accept;

    assign bist_request = written(ADDR_BIST_CTRL) & data[0];
    assign bist_accept  = bist_request & scheduler_idle & ~bist_run & ~core_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start    <= 1'b0;
            bist_run      <= 1'b0;
            bist_finished <= 1'b0;
        end else begin
            bist_start    <= bist_accept;
            bist_finished <= bist_done & bist_run;
            if (core_reset) begin
                bist_run <= 1'b0;
            end else if (bist_accept) begin
                bist_run <= 1'b1;
            end else if (bist_done) begin
                bist_run <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done_flag <= 1'b0;
            bist_refused   <= 1'b0;
        end else begin
            if (bist_accept) begin
                bist_done_flag <= 1'b0;
            end else if (bist_done && bist_run) begin
                bist_done_flag <= 1'b1;
            end
            if (bist_request && !bist_accept) begin
                bist_refused <= 1'b1;
            end else if (written(ADDR_BIST_STATUS) && data[2]) begin
                bist_refused <= 1'b0;
            end
        end
    end

    // A start is refused while BIST runs, so no accept meets the end of a run
    always_ff @(posedge clk_status or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail_held <= '0;
        end else if (bist_done && bist_run) begin
            bist_fail_held <= bist_fail;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt status
    // ------------------------------------------------------------------------
    logic [6:1] irq_sticky;
    logic [6:1] irq_event;
    logic [7:0] irq_status;

    assign irq_event[1] = report_overflow;
    assign irq_event[2] = stopped_rise[0];
    assign irq_event[3] = base_touch;
    assign irq_event[4] = bist_done & bist_run;
    assign irq_event[5] = |{framing_error, overflow_error, stopped_rise};
    assign irq_event[6] = frame_done;

    always_ff @(posedge clk_flag or negedge rst_n) begin
        if (!rst_n) begin
            irq_sticky <= 6'd0;
        end else if (written(ADDR_IRQ_STATUS)) begin
            irq_sticky <= (irq_sticky & ~data[6:1]) | irq_event;
        end else begin
            irq_sticky <= irq_sticky | irq_event;
        end
    end

    assign irq_status = {1'b0, irq_sticky, ~fifo_empty};

    // Every load of the registers behind clk_flag: an access (writes, report
    // pops, the core reset request), a link error or a change of a link's
    // stopped flag, an interrupt event, a report push, and the core reset pulse.
    assign flag_activity = access_valid | (|framing_error) | (|overflow_error)
                         | (|(clock_stopped ^ stopped_previous)) | (|irq_event) | fifo_push | core_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_irq <= 1'b0;
        end else begin
            host_irq <= |(irq_status & irq_mask);
        end
    end

    // ------------------------------------------------------------------------
    // Doze touch node
    // ------------------------------------------------------------------------
    logic [10:0] doze_node;

    always_ff @(posedge clk_status or negedge rst_n) begin
        if (!rst_n) begin
            doze_node <= 11'd0;
        end else if (base_touch) begin
            doze_node <= base_touch_node;
        end
    end

    // ------------------------------------------------------------------------
    // Performance counters
    // ------------------------------------------------------------------------
    logic [15:0] perf_image_last;
    logic [15:0] perf_image_max;
    logic [15:0] perf_frames;
    logic [15:0] perf_rescans;
    logic [15:0] perf_hops;
    logic [15:0] perf_dropped;
    logic [2:0]  dropped_now;
    logic [159:0] perf_live;
    logic [159:0] perf_snapshot;

    assign perf_clear  = written(ADDR_CTRL) & data[5];
    assign dropped_now = 3'(sample_dropped[0]) + 3'(sample_dropped[1])
                       + 3'(sample_dropped[2]) + 3'(sample_dropped[3]);

    // perf_work and perf_sample come combinationally from the merger, and the
    // counters' carries do not fit behind them in one cycle, so both are
    // counted a cycle late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            perf_work_held   <= 1'b0;
            perf_sample_held <= 1'b0;
        end else begin
            perf_work_held   <= perf_work;
            perf_sample_held <= perf_sample;
        end
    end

    // sample and work counts, low byte
    always_ff @(posedge clk_perf or negedge rst_n) begin
        if (!rst_n) begin
            perf_samples[7:0]     <= 8'd0;
            perf_work_cycles[7:0] <= 8'd0;
        end else if (perf_clear) begin
            perf_samples[7:0]     <= 8'd0;
            perf_work_cycles[7:0] <= 8'd0;
        end else begin
            perf_samples[7:0]     <= perf_samples[7:0] + 8'(perf_sample_held);
            perf_work_cycles[7:0] <= perf_work_cycles[7:0] + 8'(perf_work_held);
        end
    end

    // sample and work counts, upper bits, on a carry out of the low byte
    always_ff @(posedge clk_perf_high or negedge rst_n) begin
        if (!rst_n) begin
            perf_samples[31:8]     <= 24'd0;
            perf_work_cycles[31:8] <= 24'd0;
        end else if (perf_clear) begin
            perf_samples[31:8]     <= 24'd0;
            perf_work_cycles[31:8] <= 24'd0;
        end else begin
            perf_samples[31:8]     <= perf_samples[31:8] + 24'(perf_sample_held & (&perf_samples[7:0]));
            perf_work_cycles[31:8] <= perf_work_cycles[31:8] + 24'(perf_work_held & (&perf_work_cycles[7:0]));
        end
    end

    // frame, rescan, hop, drop and image counters
    always_ff @(posedge clk_perf_event or negedge rst_n) begin
        if (!rst_n) begin
            perf_image_last  <= 16'd0;
            perf_image_max   <= 16'd0;
            perf_frames      <= 16'd0;
            perf_rescans     <= 16'd0;
            perf_hops        <= 16'd0;
            perf_dropped     <= 16'd0;
        end else if (perf_clear) begin
            perf_image_last  <= 16'd0;
            perf_image_max   <= 16'd0;
            perf_frames      <= 16'd0;
            perf_rescans     <= 16'd0;
            perf_hops        <= 16'd0;
            perf_dropped     <= 16'd0;
        end else begin
            perf_frames      <= perf_frames + 16'(frame_done);
            perf_rescans     <= perf_rescans + 16'(rescan_event);
            perf_hops        <= perf_hops + 16'(hop_event);
            perf_dropped     <= perf_dropped + 16'(dropped_now);
            if (image_done) begin
                perf_image_last <= image_cycles;
                if (image_cycles > perf_image_max) begin
                    perf_image_max <= image_cycles;
                end
            end
        end
    end

    assign perf_live = {perf_dropped, perf_hops, perf_rescans, perf_frames,
                        perf_image_max, perf_image_last, perf_work_cycles, perf_samples};

    always_ff @(posedge clk_access or negedge rst_n) begin
        if (!rst_n) begin
            perf_snapshot <= 160'd0;
        end else if (read_strobe && (access_address == ADDR_PERF)) begin
            perf_snapshot <= perf_live;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [7:0]  read_value;
    logic [15:0] table_entry;
    logic [4:0]  table_index;
    logic [2:0]  report_byte;
    logic [4:0]  perf_byte;
    logic [15:0] bist_fail_word;

    assign table_index    = 5'((access_address - ADDR_FREQ_INC) >> 1);
    assign report_byte    = 3'(access_address - ADDR_REPORT_DATA);
    assign perf_byte      = 5'(access_address - ADDR_PERF);
    assign bist_fail_word = 16'(bist_fail_held);

    always_comb begin
        table_entry = 16'd0;
        for (int f = 0; f < NUM_FREQ; f++) begin
            if (table_index == 5'(f)) begin
                table_entry = shadow_table[f];
            end
        end
    end

    always_comb begin
        read_value = 8'd0;
        if ((access_address >= ADDR_FREQ_INC) && (access_address <= ADDR_FREQ_INC_LAST)) begin
            read_value = access_address[0] ? table_entry[15:8] : table_entry[7:0];
        end else if (access_address == ADDR_REPORT_DATA) begin
            read_value = report_view[7:0];
        end else if ((access_address > ADDR_REPORT_DATA) && (access_address <= ADDR_REPORT_LAST)) begin
            read_value = report_hold[8*report_byte+:8];
        end else if (access_address == ADDR_PERF) begin
            read_value = perf_live[7:0];
        end else if ((access_address > ADDR_PERF) && (access_address <= ADDR_PERF_LAST)) begin
            read_value = perf_snapshot[8*perf_byte+:8];
        end else begin
            case (access_address)
                ADDR_ID:              read_value = CHIP_ID;
                ADDR_VERSION:         read_value = {4'(NUM_LANES), REVISION};
                ADDR_CTRL:            read_value = {5'd0, control};
                ADDR_SLOT_SETS:       read_value = {3'd0, slot_sets};
                ADDR_LINK_CTRL:       read_value = link_control;
                ADDR_LINK_ERR:        read_value = {overflow_sticky, framing_sticky};
                ADDR_LINK_CLOCK:      read_value = {stopped_sticky, clock_stopped};
                ADDR_IRQ_STATUS:      read_value = irq_status;
                ADDR_IRQ_MASK:        read_value = irq_mask;
                ADDR_STATUS:          read_value = {drive_frequency, image_busy, seeding,
                                                    bist_run, ~scheduler_idle};
                ADDR_DRV_FREQ:        read_value = {4'd0, drive_stored};
                ADDR_DOZE_GROUP:      read_value = {4'd0, doze_stored};
                ADDR_TOUCH_LOW:       read_value = touch_threshold[7:0];
                ADDR_TOUCH_HIGH:      read_value = touch_threshold[15:8];
                ADDR_SHIFTS:          read_value = {base_shift, raw_shift};
                ADDR_NOISE_SHIFT:     read_value = {5'd0, noise_shift};
                ADDR_NOISE_THRESHOLD: read_value = noise_threshold;
                ADDR_NOISY_COUNT:     read_value = noisy_count;
                ADDR_HOP_LOW:         read_value = hop_margin[7:0];
                ADDR_HOP_HIGH:        read_value = hop_margin[15:8];
                ADDR_DISTANCE_LOW:    read_value = track_distance[7:0];
                ADDR_DISTANCE_HIGH:   read_value = track_distance[15:8];
                ADDR_Z_SHIFT:         read_value = {4'd0, z_shift};
                ADDR_RESCAN_LIMIT:    read_value = {6'd0, rescan_limit};
                ADDR_BIST_STATUS:     read_value = {4'd0, |bist_fail_held, bist_refused,
                                                    bist_run, bist_done_flag};
                ADDR_BIST_FAIL_LOW:   read_value = bist_fail_word[7:0];
                ADDR_BIST_FAIL_HIGH:  read_value = bist_fail_word[15:8];
                ADDR_REJECT_LOW:      read_value = frame_reject[7:0];
                ADDR_REJECT_HIGH:     read_value = {6'd0, frame_reject[9:8]};
                ADDR_DOZE_NODE_LOW:   read_value = doze_node[7:0];
                ADDR_DOZE_NODE_HIGH:  read_value = {5'd0, doze_node[10:8]};
                ADDR_REPORT_COUNT:    read_value = {3'd0, report_count};
                default:              read_value = 8'd0;
            endcase
        end
    end

    always_ff @(posedge clk_access or negedge rst_n) begin
        if (!rst_n) begin
            access_read_data <= 8'd0;
        end else if (read_strobe) begin
            access_read_data <= read_value;
        end
    end

endmodule
