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
    // The port side is reset by the chip reset alone, which the host releases while spi_sck is still.
    // spi_cs_n resets only the bit count, the frame flag and spi_miso, so that its release reaches
    // few loads before the first rising edge. The other frame registers take their start values at
    // that edge.
    logic port_rst_n;
    logic frame_rst_n;

    assign port_rst_n  = chip_rst_n | test_mode;
    assign frame_rst_n = (chip_rst_n & ~spi_cs_n) | test_mode;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    // spi_mosi has only a few ns to its first flop, so it feeds mosi_sample with no logic in front.
    // Everything else takes the bit from there one edge later, so a byte is complete in flops at the
    // first edge of the next byte.
    logic       mosi_sample;
    logic [2:0] bit_count;
    logic       frame_active;
    logic [6:0] shift_in;
    logic [1:0] stage;
    logic       read_frame;
    logic [6:0] address;
    logic [7:0] shift_out;
    logic       byte_complete;
    logic       byte_ready;
    logic [7:0] byte_value;
    logic       acknowledged;

    logic       request_toggle;
    logic       request_seen;
    logic       acknowledge_synced;

    assign byte_complete = (bit_count == 3'd7);
    assign byte_ready    = frame_active & (bit_count == 3'd0);
    assign byte_value    = {shift_in, mosi_sample};
    assign acknowledged  = (acknowledge_synced == request_toggle);

    always_ff @(posedge spi_sck or negedge port_rst_n) begin
        if (!port_rst_n) begin
            mosi_sample <= 1'b0;
        end else begin
            mosi_sample <= spi_mosi;
        end
    end

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count    <= 3'd0;
            frame_active <= 1'b0;
        end else begin
            bit_count    <= bit_count + 3'd1;
            frame_active <= 1'b1;
        end
    end

    always_ff @(posedge spi_sck or negedge port_rst_n) begin
        if (!port_rst_n) begin
            shift_in <= 7'd0;
        end else begin
            shift_in <= byte_value[6:0];
        end
    end

    // The command and the address follow one edge after the byte's last bit
    always_ff @(posedge spi_sck or negedge port_rst_n) begin
        if (!port_rst_n) begin
            stage      <= STAGE_COMMAND;
            read_frame <= 1'b0;
            address    <= 7'd0;
        end else if (!frame_active) begin
            stage      <= STAGE_COMMAND;
            read_frame <= 1'b0;
            address    <= 7'd0;
        end else if (byte_ready) begin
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
    always_ff @(posedge spi_sck or negedge port_rst_n) begin
        if (!port_rst_n) begin
            shift_out <= 8'd0;
        end else if (!frame_active) begin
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
    // A read command is fetched at the first edge of the turnaround byte, once its address is
    // complete in flops. Data bytes are issued at their last edge, so that a write takes effect
    // soon after it and the frame may end there. The written byte's last bit is mosi_sample itself,
    // which holds it for a whole spi_sck period, several times what the clk side takes to use it.
    logic       request_write;
    logic [6:0] request_address;
    logic [7:1] request_data;
    logic       request_pop;
    logic       command_fetch;
    logic       byte_request;

    assign command_fetch = byte_ready & (stage == STAGE_COMMAND) & byte_value[7];
    assign byte_request  = byte_complete & (stage != STAGE_COMMAND);

    always_ff @(posedge spi_sck or negedge port_rst_n) begin
        if (!port_rst_n) begin
            request_toggle  <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 7'd0;
            request_data    <= 7'd0;
            request_pop     <= 1'b0;
        end else if (command_fetch) begin
            request_toggle  <= ~request_toggle;
            request_write   <= 1'b0;
            request_address <= byte_value[6:0];
            request_pop     <= 1'b0;
        end else if (byte_request) begin
            request_toggle  <= ~request_toggle;
            request_write   <= ~read_frame;
            request_address <= address;
            request_data    <= byte_value[6:0];
            request_pop     <= read_frame & (stage == STAGE_DATA) & (address == POP_ADDRESS);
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
    assign access_write_data = {request_data, mosi_sample};
    assign access_pop        = request_pop;

endmodule
