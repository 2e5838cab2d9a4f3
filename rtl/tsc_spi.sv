// ============================================================================
// tsc_spi.sv : SPI mode 0 slave and request port
// ============================================================================

module tsc_spi (
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    input  logic       chip_rst_n,
    input  logic       test_mode,

    input  logic       clk,
    input  logic       rst_n,
    output logic       access_valid,
    output logic       access_write,
    output logic [6:0] access_address,
    output logic [7:0] access_write_data,
    output logic       access_pop,
    input  logic [7:0] access_read_data
);

    localparam logic [1:0] STAGE_COMMAND = 2'd0;
    localparam logic [1:0] STAGE_SECOND  = 2'd1;
    localparam logic [1:0] STAGE_DATA    = 2'd2;

    // Read requests run one byte ahead of the data shifted out, so the byte of REPORT_DATA (0x41)
    // is complete when the request for 0x43 leaves
    localparam logic [6:0] POP_ADDRESS   = 7'h43;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The port side is reset by the chip reset alone, which the host releases while spi_sck is still
    logic port_rst_n;
    logic frame_rst_n;

    assign port_rst_n  = chip_rst_n | test_mode;
    assign frame_rst_n = (chip_rst_n & ~spi_cs_n) | test_mode;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    logic [2:0] bit_count;
    logic [6:0] shift_in;
    logic [1:0] stage;
    logic       read_frame;
    logic [6:0] address;
    logic [7:0] shift_out;
    logic       byte_complete;
    logic [7:0] byte_value;
    logic       acknowledged;

    logic       request_toggle;
    logic       request_seen;
    logic       acknowledge_synced;

    assign byte_complete = (bit_count == 3'd7);
    assign byte_value    = {shift_in, spi_mosi};
    assign acknowledged  = (acknowledge_synced == request_toggle);

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 3'd0;
            shift_in  <= 7'd0;
        end else begin
            bit_count <= bit_count + 3'd1;
            shift_in  <= byte_value[6:0];
        end
    end

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            stage      <= STAGE_COMMAND;
            read_frame <= 1'b0;
            address    <= 7'd0;
        end else if (byte_complete) begin
            if (stage == STAGE_COMMAND) begin
                read_frame <= byte_value[7];
                address    <= byte_value[6:0] + {6'd0, byte_value[7]};
                stage      <= STAGE_SECOND;
            end else begin
                address    <= address + 7'd1;
                stage      <= STAGE_DATA;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data out
    // ------------------------------------------------------------------------
    // Read data is taken at the byte's last rising edge, before the request issued on that
    // edge can reach the clk side and replace it
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= 8'd0;
        end else if (byte_complete) begin
            if (read_frame && (stage != STAGE_COMMAND) && acknowledged) begin
                shift_out <= access_read_data;
            end else begin
                shift_out <= 8'd0;
            end
        end else begin
            shift_out <= {shift_out[6:0], 1'b0};
        end
    end

    always_ff @(negedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= shift_out[7];
        end
    end

    // ------------------------------------------------------------------------
    // Request port, spi_sck side
    // ------------------------------------------------------------------------
    logic       request_write;
    logic [6:0] request_address;
    logic [7:0] request_data;
    logic       request_pop;
    logic       request_issue;

    assign request_issue = byte_complete & (byte_value[7] | (stage != STAGE_COMMAND));

    always_ff @(posedge spi_sck or negedge port_rst_n) begin
        if (!port_rst_n) begin
            request_toggle  <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 7'd0;
            request_data    <= 8'd0;
            request_pop     <= 1'b0;
        end else if (request_issue) begin
            request_toggle <= ~request_toggle;
            request_data   <= byte_value;
            if (stage == STAGE_COMMAND) begin
                request_write   <= 1'b0;
                request_address <= byte_value[6:0];
                request_pop     <= 1'b0;
            end else begin
                request_write   <= ~read_frame;
                request_address <= address;
                request_pop     <= read_frame & (stage == STAGE_DATA) & (address == POP_ADDRESS);
            end
        end
    end

    tsc_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (spi_sck),
        .rst_n (port_rst_n),
        .d     (request_seen),
        .q     (acknowledge_synced)
    );

    // ------------------------------------------------------------------------
    // Request port, clk side
    // ------------------------------------------------------------------------
    logic request_synced;

    tsc_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_synced;
        end
    end

    assign access_valid      = request_synced ^ request_seen;
    assign access_write      = request_write;
    assign access_address    = request_address;
    assign access_write_data = request_data;
    assign access_pop        = request_pop;

endmodule
