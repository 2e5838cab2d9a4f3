// ============================================================================
// tsc_link_rx.sv : sample link receiver, FIFO and back end
// ============================================================================

module tsc_link_rx #(
    parameter int INDEX = 0
) (
    input  logic        afe_clk,
    input  logic        afe_rst_n,
    input  logic [3:0]  lnk_d,
    input  logic        lnk_frm,
    input  logic [2:0]  slot_tag,
    output logic        mid_set,

    input  logic        clk,
    input  logic        clk_always,
    input  logic        rst_n,
    input  logic [1:0]  collect_sequence,
    input  logic [4:0]  collect_sets,
    input  logic        collect_open,
    input  logic        slot_advance,
    input  logic        slot_timeout,
    input  logic        link_enable,
    output logic        link_done,
    output logic        link_bad,
    output logic        link_busy,

    output logic        merge_valid,
    output logic [15:0] merge_data,
    output logic [7:0]  merge_channel,
    output logic [9:0]  merge_index,
    output logic        merge_first,
    input  logic        merge_ready,

    output logic        framing_error,
    output logic        overflow_error,
    output logic        sample_dropped,
    output logic        clock_stopped,

    input  logic        scan_en
);

    localparam logic [7:0] CHANNEL_BASE = 8'(36 * INDEX);
    localparam logic [7:0] LAST_NIBBLE  = 8'd143;
    localparam logic [7:0] MID_NIBBLE   = 8'd72;
    localparam logic [5:0] LAST_CHANNEL = 6'd35;

    localparam logic [1:0] KIND_SAMPLE = 2'd0;

    // FIFO entry: kind, first, sequence, data
    localparam int ENTRY_WIDTH = 21;

    logic                   fifo_write;
    logic [ENTRY_WIDTH-1:0] fifo_write_data;
    logic                   fifo_full;
    logic                   fifo_read;
    logic [ENTRY_WIDTH-1:0] fifo_read_data;
    logic                   fifo_empty;

    logic alive;
    logic drop_toggle;
    logic writing;

    // ========================================================================
    // Front end (afe_clk)
    // ========================================================================

    // pin capture
    logic [3:0] nibble;
    logic       strobe;

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            nibble <= '0;
            strobe <= 1'b0;
            alive  <= 1'b0;
        end else begin
            nibble <= lnk_d;
            strobe <= lnk_frm;
            alive  <= ~alive;
        end
    end

    // set tag from the driver control
    logic [2:0] tag_synced;

    tsc_sync #(.WIDTH(3)) u_tag_sync (
        .clk   (afe_clk),
        .rst_n (afe_rst_n),
        .d     (slot_tag),
        .q     (tag_synced)
    );

    // ------------------------------------------------------------------------
    // Nibble count and framing
    // ------------------------------------------------------------------------

    logic [7:0]  count;
    logic        synced;
    logic        dropping;
    logic [2:0]  set_tag;
    logic [11:0] shift;

    logic [7:0]  nibble_index;
    logic        expected_start;
    logic        misplaced;
    logic        missing;

    logic        sample_complete;
    logic [15:0] sample_word;
    logic        sample_first;
    logic [2:0]  sample_tag;
    logic        sample_drop;
    logic        framing_event;
    logic [1:0]  framing_sequence;

    // The count gives the position expected for the captured nibble. After a
    // missing strobe it keeps running, so mid_set stays regular for link 0.
    assign nibble_index   = strobe ? 8'd0 : count;
    assign expected_start = synced & (count == 8'd0);
    assign misplaced      = strobe & synced & ~dropping & (count != 8'd0);
    assign missing        = ~strobe & expected_start & ~dropping;

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            count            <= '0;
            synced           <= 1'b0;
            dropping         <= 1'b0;
            set_tag          <= '0;
            mid_set          <= 1'b0;
            sample_complete  <= 1'b0;
            sample_first     <= 1'b0;
            sample_tag       <= '0;
            sample_drop      <= 1'b0;
            framing_event    <= 1'b0;
            framing_sequence <= '0;
        end else begin
            if (strobe || synced) begin
                count <= (nibble_index == LAST_NIBBLE) ? 8'd0 : nibble_index + 8'd1;
            end

            if (strobe) begin
                synced <= 1'b1;
            end

            if (strobe) begin
                dropping <= 1'b0;
            end else if (missing) begin
                dropping <= 1'b1;
            end

            // tag latched where a set starts, or should have started
            if (strobe || expected_start) begin
                set_tag <= tag_synced;
            end

            mid_set <= synced & ~strobe & (count == MID_NIBBLE);

            // sample framing; the word itself is assembled behind clk_front
            sample_complete <= synced & ~strobe & (count[1:0] == 2'd3);
            sample_first    <= ~strobe & (count == 8'd3);
            sample_tag      <= set_tag;
            sample_drop     <= dropping;

            // errors count only for sets inside a slot
            framing_event    <= (misplaced & set_tag[2]) | (missing & tag_synced[2]);
            framing_sequence <= misplaced ? set_tag[1:0] : tag_synced[1:0];
        end
    end

    // ------------------------------------------------------------------------
    // FIFO write
    // ------------------------------------------------------------------------

    logic       sample_keep;
    logic       sample_push;
    logic       sample_lost;
    logic       overflow_event;
    logic       error_pending;
    logic       error_push;
    logic       pending_framing;
    logic       pending_overflow;
    logic [1:0] pending_sequence;
    logic [1:0] event_sequence;

    assign sample_keep    = sample_complete & sample_tag[2];
    assign sample_push    = sample_keep & ~sample_drop & ~fifo_full;
    assign sample_lost    = sample_keep & (sample_drop | fifo_full);
    assign overflow_event = sample_keep & ~sample_drop & fifo_full;
    assign error_pending  = pending_framing | pending_overflow;
    assign error_push     = error_pending & ~fifo_full & ~sample_push;
    assign event_sequence = framing_event ? framing_sequence : sample_tag[1:0];

    assign fifo_write      = sample_push | error_push;
    assign fifo_write_data = sample_push
                           ? {KIND_SAMPLE, sample_first, sample_tag[1:0], sample_word}
                           : {pending_overflow, pending_framing, 1'b0, pending_sequence, 16'd0};

    // An error waits for a free entry and keeps the sequence of its first event
    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            pending_framing  <= 1'b0;
            pending_overflow <= 1'b0;
            pending_sequence <= '0;
            drop_toggle      <= 1'b0;
            writing          <= 1'b0;
        end else begin
            if (error_push) begin
                pending_framing  <= framing_event;
                pending_overflow <= overflow_event;
                pending_sequence <= event_sequence;
            end else begin
                pending_framing  <= pending_framing | framing_event;
                pending_overflow <= pending_overflow | overflow_event;
                if (!error_pending) begin
                    pending_sequence <= event_sequence;
                end
            end

            if (sample_lost) begin
                drop_toggle <= ~drop_toggle;
            end

            writing <= set_tag[2] | sample_tag[2] | error_pending;
        end
    end

    // ------------------------------------------------------------------------
    // Sample assembly and FIFO entries behind the front-end gate
    // ------------------------------------------------------------------------
    // Only sets whose tag marks a slot are written into the FIFO, so the
    // nibble shift, the sample word and the FIFO entries need no clock between
    // slots. The gate is open while the synchronised tag, the latched set tag
    // or the sample's tag marks a slot, while an error waits for its entry,
    // and in reset. A kept set latches its tag from tag_synced at its first
    // nibble, so the gate is open from that nibble on; a kept sample's word
    // and its FIFO write both fall on edges where set_tag or sample_tag opens
    // it.
    logic clk_front;
    logic front_enable;

    assign front_enable = tag_synced[2] | set_tag[2] | sample_tag[2] | pending_framing | pending_overflow
                        | ~afe_rst_n;

    tsc_clkgate u_front_gate (
        .clk         (afe_clk),
        .enable      (front_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_front)
    );

    always_ff @(posedge clk_front or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            shift       <= '0;
            sample_word <= '0;
        end else begin
            shift       <= {shift[7:0], nibble};
            // most significant nibble first
            sample_word <= {shift, nibble};
        end
    end

    tsc_fifo_async #(.WIDTH(ENTRY_WIDTH)) u_fifo (
        .write_clk    (afe_clk),
        .entry_clk    (clk_front),
        .write_rst_n  (afe_rst_n),
        .write_enable (fifo_write),
        .write_data   (fifo_write_data),
        .write_full   (fifo_full),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_enable  (fifo_read),
        .read_data    (fifo_read_data),
        .read_empty   (fifo_empty),
        .scan_en      (scan_en)
    );

    // ========================================================================
    // Back end (clk)
    // ========================================================================

    logic [1:0]  head_kind;
    logic        head_first;
    logic [1:0]  head_sequence;
    logic [15:0] head_data;

    assign {head_kind, head_first, head_sequence, head_data} = fifo_read_data;

    logic       done;
    logic       bad;
    logic [5:0] channel_count;
    logic [4:0] set_count;
    logic [9:0] index_count;

    logic head_valid;
    logic head_error;
    logic head_current;
    logic head_next;
    logic head_aligned;
    logic head_hold;
    logic head_usable;
    logic forward;
    logic discard;
    logic last_sample;
    logic finished;
    logic failure;

    // head classification
    // Entries of the next slot wait only while a slot is open. With none open,
    // every entry is left over from a slot that has ended, and is discarded.
    assign head_valid   = ~fifo_empty;
    assign head_error   = head_kind != KIND_SAMPLE;
    assign head_current = head_sequence == collect_sequence;
    assign head_next    = head_sequence == collect_sequence + 2'd1;
    assign head_aligned = head_first == (channel_count == 6'd0);
    assign head_hold    = head_next & link_enable & collect_open;
    assign head_usable  = ~head_error & head_current & head_aligned & collect_open & ~done & link_enable;

    // A forwarded sample waits in the output register, so a new one is taken
    // only when it is empty; the merger never takes a link twice in a row.
    // Nothing is popped in the slot_advance cycle, so that the next slot's
    // first sample survives whichever cycle collect_sequence changes in.
    assign forward   = head_valid & head_usable & ~merge_valid & ~slot_timeout & ~slot_advance;
    assign discard   = head_valid & ~head_hold & ~head_usable & ~slot_advance;
    assign fifo_read = forward | discard;

    assign last_sample = (set_count == collect_sets - 5'd1) & (channel_count == LAST_CHANNEL);
    assign finished    = done & ~merge_valid;

    // short, misaligned or flagged slot, timeout or stopped clock
    assign failure = (collect_open & ~done & head_valid & head_error & head_current)
                   | (collect_open & ~done & head_valid & head_next)
                   | (collect_open & ~done & head_valid & ~head_error & head_current & ~head_aligned)
                   | (collect_open & ~done & clock_stopped)
                   | (slot_timeout & ~finished);

    // The counts and the sample fields towards the merger are clocked only
    // when a sample is forwarded or the slot advances, and in reset.
    logic clk_forward;

    tsc_clkgate u_forward_gate (
        .clk         (clk),
        .enable      (forward | slot_advance | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_forward)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            bad  <= 1'b0;
        end else if (slot_advance) begin
            done <= 1'b0;
            bad  <= 1'b0;
        end else if (link_enable && failure) begin
            done <= 1'b1;
            bad  <= 1'b1;
        end else if (forward && last_sample) begin
            done <= 1'b1;
        end
    end

    always_ff @(posedge clk_forward or negedge rst_n) begin
        if (!rst_n) begin
            channel_count <= '0;
            set_count     <= '0;
            index_count   <= '0;
        end else if (slot_advance) begin
            channel_count <= '0;
            set_count     <= '0;
            index_count   <= '0;
        end else if (forward) begin
            channel_count <= (channel_count == LAST_CHANNEL) ? 6'd0 : channel_count + 6'd1;
            set_count     <= set_count + {4'd0, channel_count == LAST_CHANNEL};
            index_count   <= index_count + 10'd1;
        end
    end

    // output register towards the merger
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else if (slot_advance || slot_timeout) begin
            merge_valid <= 1'b0;
        end else if (forward) begin
            merge_valid <= 1'b1;
        end else if (merge_ready) begin
            merge_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_forward or negedge rst_n) begin
        if (!rst_n) begin
            merge_data    <= '0;
            merge_channel <= '0;
            merge_index   <= '0;
            merge_first   <= 1'b0;
        end else if (forward) begin
            merge_data    <= head_data;
            merge_channel <= CHANNEL_BASE + {2'd0, channel_count};
            merge_index   <= index_count;
            merge_first   <= set_count == 5'd0;
        end
    end

    assign link_done = ~link_enable | finished;
    assign link_bad  = link_enable & bad;

    // error reports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_error  <= 1'b0;
            overflow_error <= 1'b0;
        end else begin
            framing_error  <= discard & head_error & head_kind[0] & link_enable;
            overflow_error <= discard & head_error & head_kind[1] & link_enable;
        end
    end

    // ========================================================================
    // Clock monitor and drop count (clk_always)
    // ========================================================================

    logic       alive_synced;
    logic       alive_last;
    logic       drop_synced;
    logic       drop_last;
    logic       writing_synced;
    logic [6:0] quiet_cycles;

    tsc_sync #(.WIDTH(1)) u_alive_sync (
        .clk   (clk_always),
        .rst_n (rst_n),
        .d     (alive),
        .q     (alive_synced)
    );

    tsc_sync #(.WIDTH(1)) u_drop_sync (
        .clk   (clk_always),
        .rst_n (rst_n),
        .d     (drop_toggle),
        .q     (drop_synced)
    );

    // Bit 6 of the count is the stopped flag, so the count saturates at 64
    always_ff @(posedge clk_always or negedge rst_n) begin
        if (!rst_n) begin
            alive_last     <= 1'b0;
            drop_last      <= 1'b0;
            quiet_cycles   <= '0;
            sample_dropped <= 1'b0;
        end else begin
            alive_last     <= alive_synced;
            drop_last      <= drop_synced;
            sample_dropped <= (drop_synced != drop_last) & link_enable;

            if (alive_synced != alive_last) begin
                quiet_cycles <= '0;
            end else if (!quiet_cycles[6]) begin
                quiet_cycles <= quiet_cycles + 7'd1;
            end
        end
    end

    assign clock_stopped = quiet_cycles[6];

    // back-end clock request
    // The receiver keeps writing the sets of a slot that has already ended for
    // the back end (a link 0 reset, an error, then a stop), so the back end
    // runs until the receiver is quiet and the FIFO is empty. A stopped link
    // clock freezes the receiver and no longer counts.
    tsc_sync #(.WIDTH(1)) u_writing_sync (
        .clk   (clk_always),
        .rst_n (rst_n),
        .d     (writing),
        .q     (writing_synced)
    );

    assign link_busy = (writing_synced & ~clock_stopped) | ~fifo_empty;

endmodule
