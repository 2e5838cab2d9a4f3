// ============================================================================
// tsc_mbist.sv : March C- controller for every macro
// ============================================================================

module tsc_mbist #(
    parameter int NUM_LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   start,

    output logic                   bist_enable,
    output logic                   bist_write,
    output logic                   bist_read,
    output logic [8:0]             bist_address,
    output logic                   bist_data,
    output logic                   bist_compare,
    output logic                   bist_clear,

    input  logic [NUM_LANES-1:0]   bist_fail_i,
    input  logic [NUM_LANES-1:0]   bist_fail_q,
    input  logic                   bist_fail_noise,
    input  logic                   bist_fail_base,
    input  logic [1:0]             bist_fail_image,
    output logic [2*NUM_LANES+3:0] bist_fail,
    output logic                   done
);

    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [8:0] TOP_ADDRESS  = 9'd511;

    // ------------------------------------------------------------------------
    // March elements
    // ------------------------------------------------------------------------
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    logic       active;
    logic [2:0] element;
    logic       write_phase;
    logic [8:0] address;
    logic [1:0] drain;

    logic       element_reads;
    logic       element_writes;
    logic       descending;
    logic       read_value;
    logic       write_value;
    logic       step_read;
    logic       step_write;
    logic       last_address;
    logic       address_done;

    assign element_reads  = (element != 3'd0);
    assign element_writes = (element != LAST_ELEMENT);
    assign descending     = (element == 3'd3) || (element == 3'd4);
    assign read_value     = (element == 3'd2) || (element == 3'd4);
    assign write_value    = (element == 3'd1) || (element == 3'd3);
    assign last_address   = descending ? (address == 9'd0) : (address == TOP_ADDRESS);

    assign step_read    = active && (drain == 2'd0) && element_reads && !write_phase;
    assign step_write   = active && (drain == 2'd0) && element_writes
                          && (write_phase || !element_reads);
    assign address_done = step_write || (step_read && !element_writes);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    // Two idle cycles close every element, so the last read is compared against its own
    // background before the next element changes bist_data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            element     <= 3'd0;
            write_phase <= 1'b0;
            address     <= 9'd0;
            drain       <= 2'd0;
        end else if (!active) begin
            if (start) begin
                active      <= 1'b1;
                element     <= 3'd0;
                write_phase <= 1'b0;
                address     <= 9'd0;
                drain       <= 2'd0;
            end
        end else if (drain != 2'd0) begin
            if (drain == 2'd2) begin
                if (element == LAST_ELEMENT) begin
                    active <= 1'b0;
                end else begin
                    element <= element + 3'd1;
                    address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : 9'd0;
                end
                drain <= 2'd0;
            end else begin
                drain <= drain + 2'd1;
            end
        end else begin
            if (step_read && element_writes) begin
                write_phase <= 1'b1;
            end
            if (address_done) begin
                write_phase <= 1'b0;
                if (last_address) begin
                    drain <= 2'd1;
                end else if (descending) begin
                    address <= address - 9'd1;
                end else begin
                    address <= address + 9'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // BIST bus
    // ------------------------------------------------------------------------
    logic read_delay;
    logic finishing;
    logic finish_delay;

    assign finishing = active && (drain == 2'd2) && (element == LAST_ELEMENT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable  <= 1'b0;
            bist_write   <= 1'b0;
            bist_read    <= 1'b0;
            bist_address <= 9'd0;
            bist_data    <= 1'b0;
            bist_clear   <= 1'b0;
            read_delay   <= 1'b0;
            bist_compare <= 1'b0;
            finish_delay <= 1'b0;
            done         <= 1'b0;
        end else begin
            bist_enable  <= (active && !finishing) || start;
            bist_write   <= step_write;
            bist_read    <= step_read;
            bist_address <= address;
            bist_data    <= step_write ? write_value : read_value;
            bist_clear   <= start && !active;
            read_delay   <= bist_read;
            bist_compare <= read_delay;
            finish_delay <= finishing;
            done         <= finish_delay;
        end
    end

    // ------------------------------------------------------------------------
    // Fail vector
    // ------------------------------------------------------------------------
    assign bist_fail = {bist_fail_image, bist_fail_base, bist_fail_noise, bist_fail_q, bist_fail_i};

endmodule
