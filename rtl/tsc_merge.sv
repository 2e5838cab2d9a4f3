// ============================================================================
// tsc_merge.sv : round-robin sample merger for the lanes
// ============================================================================

module tsc_merge (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  link_valid,
    input  logic [63:0] link_data,
    input  logic [31:0] link_channel,
    input  logic [39:0] link_index,
    input  logic [3:0]  link_first,
    output logic [3:0]  link_ready,

    input  logic        merge_hold,
    output logic        merge_idle,

    output logic        sample_valid,
    output logic [15:0] sample_data,
    output logic [7:0]  sample_channel,
    output logic [9:0]  sample_index,
    output logic        sample_first,

    output logic        perf_sample,
    output logic        perf_work
);

    logic [1:0] last;
    logic [1:0] chosen;
    logic [1:0] candidate;
    logic       issue;

    // round robin, starting after the last link served
    always_comb begin
        chosen = last;
        for (int offset = 4; offset >= 1; offset--) begin
            candidate = last + 2'(offset);
            if (link_valid[candidate]) begin
                chosen = candidate;
            end
        end
    end

    // The cycle after an issue is the lanes' second frequency, so no sample
    // is issued in it.
    assign issue = (|link_valid) & ~merge_hold & ~sample_valid;

    always_comb begin
        link_ready = '0;
        link_ready[chosen] = issue;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last           <= '0;
            sample_valid   <= 1'b0;
            sample_data    <= '0;
            sample_channel <= '0;
            sample_index   <= '0;
            sample_first   <= 1'b0;
        end else begin
            sample_valid <= issue;

            if (issue) begin
                last           <= chosen;
                sample_data    <= link_data[16*chosen +: 16];
                sample_channel <= link_channel[8*chosen +: 8];
                sample_index   <= link_index[10*chosen +: 10];
                sample_first   <= link_first[chosen];
            end
        end
    end

    assign merge_idle = ~sample_valid;

    // An issued sample counts two work cycles even when merge_hold rises in
    // its second cycle, so back-to-back issue measures exactly half the clock.
    assign perf_sample = sample_valid;
    assign perf_work   = sample_valid | ((|link_valid) & ~merge_hold);

endmodule
