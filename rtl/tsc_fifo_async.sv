// ============================================================================
// tsc_fifo_async.sv : 32-entry asynchronous FIFO, Gray pointers
// ============================================================================

module tsc_fifo_async #(
    parameter int WIDTH = 21
) (
    input  logic             write_clk,
    input  logic             entry_clk,    // write_clk, gated off where no write can come
    input  logic             write_rst_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_full,

    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty,

    input  logic             scan_en
);

    localparam int DEPTH = 32;

    logic [WIDTH-1:0] memory [DEPTH];

    logic [5:0] write_binary;
    logic [5:0] write_gray;
    logic [5:0] write_gray_synced;
    logic [5:0] read_binary;
    logic [5:0] read_gray;
    logic [5:0] read_gray_synced;
    logic       read_ready;
    logic       read_ready_synced;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic       write_accept;
    logic [5:0] write_binary_next;
    logic [5:0] write_gray_next;
    logic       full_next;

    assign write_accept      = write_enable & ~write_full;
    assign write_binary_next = write_binary + {5'd0, write_accept};
    assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

    // Full also while the read side has not yet left reset, so that no entry
    // is written that the read side would find after its own release.
    assign full_next = (write_gray_next == {~read_gray_synced[5:4], read_gray_synced[3:0]})
                     | ~read_ready_synced;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
            write_full   <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_gray_next;
            write_full   <= full_next;
        end
    end

    // entry storage, each entry clocked only by its own writes and in reset;
    // entry_clk runs on every edge where write_enable or write_rst_n is active
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_gated_clk;

        tsc_clkgate u_gate (
            .clk         (entry_clk),
            .enable      ((write_accept & (write_binary[4:0] == 5'(entry))) | ~write_rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_gated_clk)
        );

        always_ff @(posedge entry_gated_clk or negedge write_rst_n) begin
            if (!write_rst_n) begin
                memory[entry] <= '0;
            end else begin
                memory[entry] <= write_data;
            end
        end
    end

    tsc_sync #(.WIDTH(6)) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    tsc_sync #(.WIDTH(1)) u_read_ready_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_ready),
        .q     (read_ready_synced)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic       read_accept;
    logic [5:0] read_binary_next;
    logic [5:0] read_gray_next;

    assign read_accept      = read_enable & ~read_empty;
    assign read_binary_next = read_binary + {5'd0, read_accept};
    assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_empty  <= 1'b1;
            read_ready  <= 1'b0;
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= read_gray_next;
            read_empty  <= read_gray_next == write_gray_synced;
            read_ready  <= 1'b1;
        end
    end

    // Entries are read straight from the write-side flops. An entry is
    // visible only after its pointer has crossed, so it is settled by then.
    assign read_data = memory[read_binary[4:0]];

    tsc_sync #(.WIDTH(6)) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

endmodule
