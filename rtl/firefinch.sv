// ============================================================================
// firefinch.sv : chip top, pad ring and core
// ============================================================================

module firefinch #(
    parameter int NUM_LANES = 4
) (
    input  logic       lnk0_clk,
    input  logic [3:0] lnk0_d,
    input  logic       lnk0_frm,
    input  logic       lnk1_clk,
    input  logic [3:0] lnk1_d,
    input  logic       lnk1_frm,
    input  logic       lnk2_clk,
    input  logic [3:0] lnk2_d,
    input  logic       lnk2_frm,
    input  logic       lnk3_clk,
    input  logic [3:0] lnk3_d,
    input  logic       lnk3_frm,
    input  logic       clk,
    input  logic       rst_n,
    output logic [3:0] drv_freq,
    output logic [3:0] drv_grp,
    output logic       drv_slot,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       host_irq,
    input  logic       pnl_vsync,
    input  logic       pnl_hsync,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out,
    input  logic       scan_en,
    input  logic       test_mode
);

    // ------------------------------------------------------------------------
    // Core-side nets
    // ------------------------------------------------------------------------
    logic       core_lnk0_clk;
    logic [3:0] core_lnk0_d;
    logic       core_lnk0_frm;
    logic       core_lnk1_clk;
    logic [3:0] core_lnk1_d;
    logic       core_lnk1_frm;
    logic       core_lnk2_clk;
    logic [3:0] core_lnk2_d;
    logic       core_lnk2_frm;
    logic       core_lnk3_clk;
    logic [3:0] core_lnk3_d;
    logic       core_lnk3_frm;
    logic       core_clk;
    logic       core_rst_n;
    logic [3:0] core_drv_freq;
    logic [3:0] core_drv_grp;
    logic       core_drv_slot;
    logic       core_spi_sck;
    logic       core_spi_cs_n;
    logic       core_spi_mosi;
    logic       core_spi_miso;
    logic       core_host_irq;
    logic       core_pnl_vsync;
    logic       core_pnl_hsync;
    logic [3:0] core_scan_in;
    logic [3:0] core_scan_out;
    logic       core_scan_en;
    logic       core_test_mode;

    // The pad cells' supply pins are left open here and joined to the ring by the flow
    // verilator lint_off PINMISSING

    // ------------------------------------------------------------------------
    // Link pads
    // ------------------------------------------------------------------------
    sg13g2_IOPadIn u_pad_lnk0_clk (
        .pad (lnk0_clk),
        .p2c (core_lnk0_clk)
    );

    sg13g2_IOPadIn u_pad_lnk0_d0 (
        .pad (lnk0_d[0]),
        .p2c (core_lnk0_d[0])
    );

    sg13g2_IOPadIn u_pad_lnk0_d1 (
        .pad (lnk0_d[1]),
        .p2c (core_lnk0_d[1])
    );

    sg13g2_IOPadIn u_pad_lnk0_d2 (
        .pad (lnk0_d[2]),
        .p2c (core_lnk0_d[2])
    );

    sg13g2_IOPadIn u_pad_lnk0_d3 (
        .pad (lnk0_d[3]),
        .p2c (core_lnk0_d[3])
    );

    sg13g2_IOPadIn u_pad_lnk0_frm (
        .pad (lnk0_frm),
        .p2c (core_lnk0_frm)
    );

    sg13g2_IOPadIn u_pad_lnk1_clk (
        .pad (lnk1_clk),
        .p2c (core_lnk1_clk)
    );

    sg13g2_IOPadIn u_pad_lnk1_d0 (
        .pad (lnk1_d[0]),
        .p2c (core_lnk1_d[0])
    );

    sg13g2_IOPadIn u_pad_lnk1_d1 (
        .pad (lnk1_d[1]),
        .p2c (core_lnk1_d[1])
    );

    sg13g2_IOPadIn u_pad_lnk1_d2 (
        .pad (lnk1_d[2]),
        .p2c (core_lnk1_d[2])
    );

    sg13g2_IOPadIn u_pad_lnk1_d3 (
        .pad (lnk1_d[3]),
        .p2c (core_lnk1_d[3])
    );

    sg13g2_IOPadIn u_pad_lnk1_frm (
        .pad (lnk1_frm),
        .p2c (core_lnk1_frm)
    );

    sg13g2_IOPadIn u_pad_lnk2_clk (
        .pad (lnk2_clk),
        .p2c (core_lnk2_clk)
    );

    sg13g2_IOPadIn u_pad_lnk2_d0 (
        .pad (lnk2_d[0]),
        .p2c (core_lnk2_d[0])
    );

    sg13g2_IOPadIn u_pad_lnk2_d1 (
        .pad (lnk2_d[1]),
        .p2c (core_lnk2_d[1])
    );

    sg13g2_IOPadIn u_pad_lnk2_d2 (
        .pad (lnk2_d[2]),
        .p2c (core_lnk2_d[2])
    );

    sg13g2_IOPadIn u_pad_lnk2_d3 (
        .pad (lnk2_d[3]),
        .p2c (core_lnk2_d[3])
    );

    sg13g2_IOPadIn u_pad_lnk2_frm (
        .pad (lnk2_frm),
        .p2c (core_lnk2_frm)
    );

    sg13g2_IOPadIn u_pad_lnk3_clk (
        .pad (lnk3_clk),
        .p2c (core_lnk3_clk)
    );

    sg13g2_IOPadIn u_pad_lnk3_d0 (
        .pad (lnk3_d[0]),
        .p2c (core_lnk3_d[0])
    );

    sg13g2_IOPadIn u_pad_lnk3_d1 (
        .pad (lnk3_d[1]),
        .p2c (core_lnk3_d[1])
    );

    sg13g2_IOPadIn u_pad_lnk3_d2 (
        .pad (lnk3_d[2]),
        .p2c (core_lnk3_d[2])
    );

    sg13g2_IOPadIn u_pad_lnk3_d3 (
        .pad (lnk3_d[3]),
        .p2c (core_lnk3_d[3])
    );

    sg13g2_IOPadIn u_pad_lnk3_frm (
        .pad (lnk3_frm),
        .p2c (core_lnk3_frm)
    );

    // ------------------------------------------------------------------------
    // Clock and reset pads
    // ------------------------------------------------------------------------
    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Driver control pads
    // ------------------------------------------------------------------------
    sg13g2_IOPadOut30mA u_pad_drv_freq0 (
        .pad (drv_freq[0]),
        .c2p (core_drv_freq[0])
    );

    sg13g2_IOPadOut30mA u_pad_drv_freq1 (
        .pad (drv_freq[1]),
        .c2p (core_drv_freq[1])
    );

    sg13g2_IOPadOut30mA u_pad_drv_freq2 (
        .pad (drv_freq[2]),
        .c2p (core_drv_freq[2])
    );

    sg13g2_IOPadOut30mA u_pad_drv_freq3 (
        .pad (drv_freq[3]),
        .c2p (core_drv_freq[3])
    );

    sg13g2_IOPadOut30mA u_pad_drv_grp0 (
        .pad (drv_grp[0]),
        .c2p (core_drv_grp[0])
    );

    sg13g2_IOPadOut30mA u_pad_drv_grp1 (
        .pad (drv_grp[1]),
        .c2p (core_drv_grp[1])
    );

    sg13g2_IOPadOut30mA u_pad_drv_grp2 (
        .pad (drv_grp[2]),
        .c2p (core_drv_grp[2])
    );

    sg13g2_IOPadOut30mA u_pad_drv_grp3 (
        .pad (drv_grp[3]),
        .c2p (core_drv_grp[3])
    );

    sg13g2_IOPadOut30mA u_pad_drv_slot (
        .pad (drv_slot),
        .c2p (core_drv_slot)
    );

    // ------------------------------------------------------------------------
    // Host pads
    // ------------------------------------------------------------------------
    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (core_spi_sck)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (core_spi_mosi)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (core_spi_miso)
    );

    sg13g2_IOPadOut16mA u_pad_host_irq (
        .pad (host_irq),
        .c2p (core_host_irq)
    );

    // ------------------------------------------------------------------------
    // Panel sync pads
    // ------------------------------------------------------------------------
    sg13g2_IOPadIn u_pad_pnl_vsync (
        .pad (pnl_vsync),
        .p2c (core_pnl_vsync)
    );

    sg13g2_IOPadIn u_pad_pnl_hsync (
        .pad (pnl_hsync),
        .p2c (core_pnl_hsync)
    );

    // ------------------------------------------------------------------------
    // Test pads
    // ------------------------------------------------------------------------
    sg13g2_IOPadIn u_pad_scan_in0 (
        .pad (scan_in[0]),
        .p2c (core_scan_in[0])
    );

    sg13g2_IOPadIn u_pad_scan_in1 (
        .pad (scan_in[1]),
        .p2c (core_scan_in[1])
    );

    sg13g2_IOPadIn u_pad_scan_in2 (
        .pad (scan_in[2]),
        .p2c (core_scan_in[2])
    );

    sg13g2_IOPadIn u_pad_scan_in3 (
        .pad (scan_in[3]),
        .p2c (core_scan_in[3])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out0 (
        .pad (scan_out[0]),
        .c2p (core_scan_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out1 (
        .pad (scan_out[1]),
        .c2p (core_scan_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out2 (
        .pad (scan_out[2]),
        .c2p (core_scan_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_scan_out3 (
        .pad (scan_out[3]),
        .c2p (core_scan_out[3])
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd2 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd3 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd4 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss2 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss3 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss4 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();

    // verilator lint_on PINMISSING

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------
    tsc_core #(
        .NUM_LANES (NUM_LANES)
    ) u_core (
        .lnk0_clk  (core_lnk0_clk),
        .lnk0_d    (core_lnk0_d),
        .lnk0_frm  (core_lnk0_frm),
        .lnk1_clk  (core_lnk1_clk),
        .lnk1_d    (core_lnk1_d),
        .lnk1_frm  (core_lnk1_frm),
        .lnk2_clk  (core_lnk2_clk),
        .lnk2_d    (core_lnk2_d),
        .lnk2_frm  (core_lnk2_frm),
        .lnk3_clk  (core_lnk3_clk),
        .lnk3_d    (core_lnk3_d),
        .lnk3_frm  (core_lnk3_frm),
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .drv_freq  (core_drv_freq),
        .drv_grp   (core_drv_grp),
        .drv_slot  (core_drv_slot),
        .spi_sck   (core_spi_sck),
        .spi_cs_n  (core_spi_cs_n),
        .spi_mosi  (core_spi_mosi),
        .spi_miso  (core_spi_miso),
        .host_irq  (core_host_irq),
        .pnl_vsync (core_pnl_vsync),
        .pnl_hsync (core_pnl_hsync),
        .scan_in   (core_scan_in),
        .scan_out  (core_scan_out),
        .scan_en   (core_scan_en),
        .test_mode (core_test_mode)
    );

endmodule
