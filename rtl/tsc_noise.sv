// ============================================================================
// tsc_noise.sv : noise averages, noisy judgement, frequency choice
// ============================================================================

module tsc_noise #(
    parameter int NUM_LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   readout_valid,
    input  logic [7:0]             readout_channel,
    input  logic                   readout_bit,
    input  logic [8*NUM_LANES-1:0] readout_power,

    input  logic                   noise_start,
    input  logic                   noise_listen,
    input  logic [3:0]             noise_drive,
    input  logic                   noise_seed,
    input  logic                   noise_update,
    input  logic [3:0]             noise_links,
    input  logic [2:0]             noise_shift,
    input  logic [7:0]             noise_threshold,
    input  logic [7:0]             noisy_count,
    input  logic [15:0]            hop_margin,

    output logic                   noise_done,
    output logic                   noise_noisy,
    output logic                   noise_hop,
    output logic [3:0]             noise_frequency,

    input  logic                   bist_enable,
    input  logic                   bist_write,
    input  logic                   bist_read,
    input  logic [8:0]             bist_address,
    input  logic                   bist_data,
    input  logic                   bist_compare,
    input  logic                   bist_clear,
    output logic                   bist_fail
);

    localparam int FREQS     = 2 * NUM_LANES;
    localparam int WIDTH     = (64 / FREQS < 8) ? 64 / FREQS : 8;
    localparam int DROP      = 8 - WIDTH;
    localparam int LAST      = 143;
    localparam int CANDIDATE = (FREQS > 8) ? 16 : 8;
    localparam int QUARTERS  = CANDIDATE / 4;

    // ------------------------------------------------------------------------
    // Slot kind
    // ------------------------------------------------------------------------
    logic       slot_listen;
    logic [3:0] slot_drive;
    logic       slot_seed;
    logic       slot_update;
    logic [3:0] slot_links;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_listen <= 1'b0;
            slot_drive  <= '0;
            slot_seed   <= 1'b0;
            slot_update <= 1'b0;
            slot_links  <= '0;
        end else if (noise_start) begin
            slot_listen <= noise_listen;
            slot_drive  <= noise_drive;
            slot_seed   <= noise_seed;
            slot_update <= noise_update;
            slot_links  <= noise_links;
        end
    end

    // ------------------------------------------------------------------------
    // Channel gather and word read
    // ------------------------------------------------------------------------
    logic                   even_take;
    logic                   odd_take;
    logic [8*NUM_LANES-1:0] even_power;
    logic [7:0]             fetch_channel;
    logic                   fetch;
    logic [8*FREQS-1:0]     power;
    logic [7:0]             compute_channel;
    logic                   wait_data;
    logic                   compute;
    logic [63:0]            word;

    assign even_take = readout_valid & ~readout_bit;
    assign odd_take  = readout_valid & readout_bit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_power    <= '0;
            fetch_channel <= '0;
            fetch         <= 1'b0;
        end else begin
            fetch <= even_take;
            if (even_take) begin
                even_power    <= readout_power;
                fetch_channel <= readout_channel;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power           <= '0;
            compute_channel <= '0;
            wait_data       <= 1'b0;
            compute         <= 1'b0;
        end else begin
            wait_data <= fetch;
            compute   <= wait_data;
            if (fetch) begin
                compute_channel <= fetch_channel;
            end
            if (odd_take) begin
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    power[16*lane +: 8]     <= even_power[8*lane +: 8];
                    power[16*lane + 8 +: 8] <= readout_power[8*lane +: 8];
                end
            end
        end
    end

    // The macro output is captured in every cycle, because it must reach a
    // register with no logic in front of it.
    logic [63:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else begin
            word <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Average update
    // ------------------------------------------------------------------------
    logic [63:0]           new_word;
    logic signed [WIDTH:0] difference [FREQS];
    logic [1:0]            compute_link;
    logic                  compute_enabled;

    // Channels of a disabled link keep their averages and are not counted
    always_comb begin
        if (compute_channel < 8'd36) begin
            compute_link = 2'd0;
        end else if (compute_channel < 8'd72) begin
            compute_link = 2'd1;
        end else if (compute_channel < 8'd108) begin
            compute_link = 2'd2;
        end else begin
            compute_link = 2'd3;
        end
    end

    assign compute_enabled = slot_links[compute_link];

    always_comb begin
        new_word = '0;
        for (int f = 0; f < FREQS; f++) begin
            logic [WIDTH-1:0] average;
            logic [WIDTH-1:0] level;
            average       = word[WIDTH*f +: WIDTH];
            level         = power[8*f + DROP +: WIDTH];
            difference[f] = $signed({1'b0, level}) - $signed({1'b0, average});
            if (!compute_enabled) begin
                new_word[WIDTH*f +: WIDTH] = average;
            end else if (slot_update && slot_seed && slot_listen) begin
                new_word[WIDTH*f +: WIDTH] = level;
            end else if (!slot_update || slot_seed || (!slot_listen && (f == int'(slot_drive)))) begin
                new_word[WIDTH*f +: WIDTH] = average;
            end else begin
                new_word[WIDTH*f +: WIDTH] = average + WIDTH'(difference[f] >>> noise_shift);
            end
        end
    end

    // The excess exceeds the threshold exactly when one of its terms does, so
    // each term is compared on its own and no maximum is formed.
    logic [FREQS-1:0] over;

    always_comb begin
        for (int f = 0; f < FREQS; f++) begin
            logic signed [9:0] excess;
            excess  = 10'(difference[f]) <<< DROP;
            over[f] = (f != int'(slot_drive)) && (excess > $signed({2'b00, noise_threshold}));
        end
    end

    logic        store;
    logic        store_enabled;
    logic [7:0]  store_channel;
    logic [63:0] store_word;
    logic        judge;
    logic        store_last;
    logic        channel_noisy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store         <= 1'b0;
            store_enabled <= 1'b0;
            store_channel <= '0;
            store_word    <= '0;
            judge         <= 1'b0;
            store_last    <= 1'b0;
            channel_noisy <= 1'b0;
        end else begin
            store      <= compute;
            judge      <= compute & ~slot_listen & ~slot_seed;
            store_last <= compute & (compute_channel == 8'(LAST));
            if (compute) begin
                store_enabled <= compute_enabled;
                store_channel <= compute_channel;
                store_word    <= new_word;
                channel_noisy <= compute_enabled && (|over);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    logic       memory_enable;
    logic       memory_write;
    logic [8:0] memory_address;

    assign memory_write   = store & slot_update;
    assign memory_enable  = fetch | memory_write;
    assign memory_address = memory_write ? {1'b0, store_channel} : {1'b0, fetch_channel};

    tsc_sram_1p512x64 u_averages (
        .clk          (clk),
        .enable       (memory_enable),
        .write        (memory_write),
        .address      (memory_address),
        .write_data   (store_word),
        .read_data    (read_data),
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

    // ------------------------------------------------------------------------
    // Noisy count
    // ------------------------------------------------------------------------
    logic [7:0] noisy_channels;
    logic       count_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noisy_channels <= '0;
            count_last     <= 1'b0;
        end else begin
            count_last <= store_last;
            if (noise_start) begin
                noisy_channels <= '0;
            end else if (judge && channel_noisy) begin
                noisy_channels <= noisy_channels + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frequency sums
    // ------------------------------------------------------------------------
    logic [15:0] sum [FREQS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int f = 0; f < FREQS; f++) begin
                sum[f] <= '0;
            end
        end else if (noise_start) begin
            for (int f = 0; f < FREQS; f++) begin
                sum[f] <= '0;
            end
        end else if (store && store_enabled && slot_listen) begin
            for (int f = 0; f < FREQS; f++) begin
                sum[f] <= sum[f] + (16'(store_word[WIDTH*f +: WIDTH]) << DROP);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Choice, first half of the minimum tree
    // ------------------------------------------------------------------------
    logic [15:0] leaf_sum   [CANDIDATE];
    logic [3:0]  leaf_index [CANDIDATE];
    logic [15:0] pair_sum   [CANDIDATE/2];
    logic [3:0]  pair_index [CANDIDATE/2];
    logic [15:0] quad_sum   [QUARTERS];
    logic [3:0]  quad_index [QUARTERS];

    always_comb begin
        for (int f = 0; f < CANDIDATE; f++) begin
            leaf_sum[f]   = (f < FREQS) ? sum[f] : 16'hFFFF;
            leaf_index[f] = 4'(f);
        end
        for (int p = 0; p < CANDIDATE / 2; p++) begin
            pair_sum[p]   = leaf_sum[2*p];
            pair_index[p] = leaf_index[2*p];
            if (leaf_sum[2*p+1] < leaf_sum[2*p]) begin
                pair_sum[p]   = leaf_sum[2*p+1];
                pair_index[p] = leaf_index[2*p+1];
            end
        end
        for (int q = 0; q < QUARTERS; q++) begin
            quad_sum[q]   = pair_sum[2*q];
            quad_index[q] = pair_index[2*q];
            if (pair_sum[2*q+1] < pair_sum[2*q]) begin
                quad_sum[q]   = pair_sum[2*q+1];
                quad_index[q] = pair_index[2*q+1];
            end
        end
    end

    logic [15:0] quarter_sum   [QUARTERS];
    logic [3:0]  quarter_index [QUARTERS];
    logic [15:0] drive_sum;
    logic        choose_one;
    logic        choose_two;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int q = 0; q < QUARTERS; q++) begin
                quarter_sum[q]   <= '0;
                quarter_index[q] <= '0;
            end
            drive_sum  <= '0;
            choose_one <= 1'b0;
        end else begin
            choose_one <= count_last;
            if (count_last) begin
                for (int q = 0; q < QUARTERS; q++) begin
                    quarter_sum[q]   <= quad_sum[q];
                    quarter_index[q] <= quad_index[q];
                end
                drive_sum <= leaf_sum[slot_drive[$clog2(CANDIDATE)-1:0]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Choice, second half and hop test
    // ------------------------------------------------------------------------
    // The quarters are scanned in order, so a tie keeps the lower index.
    logic [15:0] best_sum;
    logic [3:0]  best_index;

    always_comb begin
        best_sum   = quarter_sum[0];
        best_index = quarter_index[0];
        for (int q = 1; q < QUARTERS; q++) begin
            if (quarter_sum[q] < best_sum) begin
                best_sum   = quarter_sum[q];
                best_index = quarter_index[q];
            end
        end
    end

    logic [15:0] chosen_sum;
    logic [3:0]  chosen_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chosen_sum   <= '0;
            chosen_index <= '0;
            choose_two   <= 1'b0;
        end else begin
            choose_two <= choose_one;
            if (choose_one) begin
                chosen_sum   <= best_sum;
                chosen_index <= best_index;
            end
        end
    end

    logic [16:0] hop_level;

    assign hop_level = {1'b0, chosen_sum} + {1'b0, hop_margin};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_done      <= 1'b0;
            noise_noisy     <= 1'b0;
            noise_hop       <= 1'b0;
            noise_frequency <= '0;
        end else begin
            noise_done <= choose_two;
            if (choose_two) begin
                noise_noisy     <= ~slot_listen & (noisy_channels > noisy_count);
                noise_hop       <= slot_listen & (chosen_index != slot_drive) & (hop_level < {1'b0, drive_sum});
                noise_frequency <= chosen_index;
            end
        end
    end

endmodule
