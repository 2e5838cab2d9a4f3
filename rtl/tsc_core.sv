// ============================================================================
// tsc_core.sv : clock gates, resets and unit wiring
// ============================================================================

module tsc_core #(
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
    // The flow stitches the scan chains and connects scan_in and scan_out to them
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0] scan_out,
    input  logic       scan_en,
    input  logic       test_mode
);

    localparam int NUM_FREQ   = 2 * NUM_LANES;
    localparam int NUM_MACROS = 2 * NUM_LANES + 4;

    // Scan outputs until the chains are stitched
    assign scan_out = 4'd0;

    // ========================================================================
    // Signals
    // ========================================================================

    // clocks and resets
    logic                    clk_root;
    logic                    clk_link;
    logic                    clk_noise;
    logic                    clk_base;
    logic                    clk_image;
    logic                    clk_frame;
    logic                    clk_bist;
    logic [NUM_LANES-1:0]    clk_lane;
    logic [3:0]              afe_clk;
    logic                    spi_clock;
    logic                    always_rst_n;
    logic                    datapath_rst_n;
    logic [3:0]              link_rst_n;
    logic [3:0]              afe_rst_n;
    logic                    datapath_rst_in_n;
    logic [3:0]              link_rst_in_n;

    // pins by link
    logic [3:0]              link_clock_pin;
    logic [3:0]              link_data_pin [4];
    logic [3:0]              link_frame_pin;

    // clock enables
    logic                    clock_enable_link;
    logic [NUM_LANES-1:0]    clock_enable_lane;
    logic                    clock_enable_noise;
    logic                    clock_enable_base;
    logic                    clock_enable_image;
    logic                    clock_enable_frame;
    logic                    image_enable;
    logic                    root_enable;
    logic [NUM_FREQ-1:0]     frequency_enable;

    // registers
    logic [1:0]              mode;
    logic                    sync;
    logic [4:0]              slot_sets;
    logic [3:0]              link_enable;
    logic [3:0]              link_reset;
    logic [3:0]              doze_group;
    logic [15:0]             touch_threshold;
    logic [3:0]              raw_shift;
    logic [3:0]              base_shift;
    logic [2:0]              noise_shift;
    logic [7:0]              noise_threshold;
    logic [7:0]              noisy_count;
    logic [15:0]             hop_margin;
    logic [15:0]             track_distance;
    logic [3:0]              z_shift;
    logic [1:0]              rescan_limit;
    logic                    frequency_write;
    logic [3:0]              drive_request;
    logic [16*NUM_FREQ-1:0]  increment;
    logic                    table_load;
    logic                    core_reset;

    // SPI request port
    logic                    access_valid;
    logic                    access_write;
    logic [6:0]              access_address;
    logic [7:0]              access_write_data;
    logic                    access_pop;
    logic [7:0]              access_read_data;

    // scheduler status
    logic                    scheduler_idle;
    logic [3:0]              drive_frequency;
    logic                    frame_done;
    logic [9:0]              frame_reject;
    logic                    seeding;
    logic                    rescan_event;
    logic                    hop_event;

    // links and driver control
    logic [1:0]              collect_sequence;
    logic [4:0]              collect_sets;
    logic                    collect_open;
    logic                    slot_advance;
    logic                    slot_timeout;
    logic [3:0]              link_done;
    logic [3:0]              link_bad;
    logic [3:0]              link_busy;
    // Only link 0 times the driver control, so the other links' mid_set has no load
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0]              mid_set;
    // verilator lint_on UNUSEDSIGNAL
    logic [2:0]              slot_tag;
    logic                    descriptor_valid;
    logic [3:0]              descriptor_group;
    logic [3:0]              descriptor_frequency;
    logic [4:0]              descriptor_sets;
    logic [1:0]              descriptor_sequence;
    logic                    descriptor_accept;
    logic                    slot_started;
    logic [3:0]              framing_error;
    logic [3:0]              overflow_error;
    logic [3:0]              sample_dropped;
    logic [3:0]              clock_stopped;

    // links to merger
    logic [3:0]              link_valid;
    logic [63:0]             link_data;
    logic [31:0]             link_channel;
    logic [39:0]             link_index;
    logic [3:0]              link_first;
    logic [3:0]              link_ready;
    logic                    merge_hold;
    logic                    merge_idle;
    logic                    perf_sample;
    logic                    perf_work;

    // sample bus
    logic                    sample_valid;
    logic [15:0]             sample_data;
    logic [7:0]              sample_channel;
    logic [9:0]              sample_index;
    logic                    sample_first;

    // lanes
    logic                    readout_start;
    logic [NUM_LANES-1:0]    lane_busy;
    logic [NUM_LANES-1:0]    readout_busy;
    logic [NUM_LANES-1:0]    readout_valid;
    // Every lane reads out in step, so lane 0 alone gives the channel and bit to the noise estimator
    // verilator lint_off UNUSEDSIGNAL
    logic [8*NUM_LANES-1:0]  readout_channel;
    logic [NUM_LANES-1:0]    readout_bit;
    // verilator lint_on UNUSEDSIGNAL
    logic [8*NUM_LANES-1:0]  readout_power;
    logic [16*NUM_LANES-1:0] readout_raw;

    // noise estimator
    logic                    noise_start;
    logic                    noise_listen;
    logic [3:0]              noise_drive;
    logic                    noise_seed;
    logic                    noise_update;
    logic                    noise_done;
    logic                    noise_noisy;
    logic                    noise_hop;
    logic [3:0]              noise_frequency;

    // baseline tracker
    logic                    base_start;
    logic [3:0]              base_group;
    logic [3:0]              base_drive;
    logic [3:0]              base_seed;
    logic                    base_carry;
    logic                    carry_start;
    logic [39:0]             carry_links;
    logic                    carry_previous;
    logic                    carry_reuse;
    logic [3:0]              base_links;
    logic                    base_doze;
    logic [1:0]              base_pass;
    logic [3:0]              base_pass_links;
    logic                    base_pass_start;
    logic                    base_busy;
    logic                    base_touch;
    logic [10:0]             base_touch_node;
    logic                    frame_current;

    // delta frame port
    logic                    frame_enable;
    logic                    frame_write;
    logic                    frame_select;
    logic [8:0]              frame_address;
    logic [63:0]             frame_write_data;
    logic [63:0]             frame_read_data;

    // image engine
    logic                    image_start;
    logic                    image_busy;
    logic [15:0]             image_cycles;
    logic                    image_done;
    logic [4:0]              report_space;
    logic                    report_push;
    logic [47:0]             report_data;
    logic                    report_overflow;
    logic                    tracks_clear;

    // memory BIST
    logic                    bist_start;
    logic                    bist_run;
    logic                    bist_finished;
    logic                    bist_done;
    logic                    bist_enable;
    logic                    bist_write;
    logic                    bist_read;
    logic [8:0]              bist_address;
    logic                    bist_data;
    logic                    bist_compare;
    logic                    bist_clear;
    logic [NUM_LANES-1:0]    bist_fail_i;
    logic [NUM_LANES-1:0]    bist_fail_q;
    logic                    bist_fail_noise;
    logic                    bist_fail_base;
    logic [1:0]              bist_fail_image;
    logic [NUM_MACROS-1:0]   bist_fail;

    assign link_clock_pin = {lnk3_clk, lnk2_clk, lnk1_clk, lnk0_clk};
    assign link_data_pin  = '{lnk0_d, lnk1_d, lnk2_d, lnk3_d};
    assign link_frame_pin = {lnk3_frm, lnk2_frm, lnk1_frm, lnk0_frm};

    // ========================================================================
    // Test clock muxes
    // ========================================================================
    for (genvar i = 0; i < 4; i++) begin : g_afe_clock
        tsc_clkmux u_mux (
            .clk_functional (link_clock_pin[i]),
            .clk_test       (clk),
            .test_mode      (test_mode),
            .clk_out        (afe_clk[i])
        );
    end

    tsc_clkmux u_spi_clock_mux (
        .clk_functional (spi_sck),
        .clk_test       (clk),
        .test_mode      (test_mode),
        .clk_out        (spi_clock)
    );

    // ========================================================================
    // Resets
    // ========================================================================
    assign datapath_rst_in_n = rst_n & ~core_reset;

    tsc_rstsync u_always_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (always_rst_n)
    );

    tsc_rstsync u_datapath_reset (
        .clk       (clk),
        .rst_in_n  (datapath_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (datapath_rst_n)
    );

    for (genvar i = 0; i < 4; i++) begin : g_link_reset
        assign link_rst_in_n[i] = datapath_rst_in_n & ~link_reset[i];

        tsc_rstsync u_back_reset (
            .clk       (clk),
            .rst_in_n  (link_rst_in_n[i]),
            .test_mode (test_mode),
            .rst_out_n (link_rst_n[i])
        );

        tsc_rstsync u_front_reset (
            .clk       (afe_clk[i]),
            .rst_in_n  (link_rst_in_n[i]),
            .test_mode (test_mode),
            .rst_out_n (afe_rst_n[i])
        );
    end

    // ========================================================================
    // Clock gates
    // ========================================================================
    // The baseline tracker reaches the delta frames through the image engine's frame port, so
    // the frame clock also runs with the baseline clock. The image engine's own clock opens for
    // its runs and for the tracks_clear pulse, which follows a BIST run after every gate has closed.
    assign clock_enable_frame = clock_enable_image | clock_enable_base | bist_run;
    assign image_enable       = clock_enable_image | tracks_clear | bist_run;
    assign root_enable        = clock_enable_link | (|clock_enable_lane) | clock_enable_noise
                                | clock_enable_base | image_enable | bist_run;

    tsc_clkgate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_root)
    );

    tsc_clkgate u_link_gate (
        .clk         (clk_root),
        .enable      (clock_enable_link | bist_run),
        .test_enable (scan_en),
        .gated_clk   (clk_link)
    );

    tsc_clkgate u_noise_gate (
        .clk         (clk_root),
        .enable      (clock_enable_noise | bist_run),
        .test_enable (scan_en),
        .gated_clk   (clk_noise)
    );

    tsc_clkgate u_base_gate (
        .clk         (clk_root),
        .enable      (clock_enable_base | bist_run),
        .test_enable (scan_en),
        .gated_clk   (clk_base)
    );

    tsc_clkgate u_image_gate (
        .clk         (clk_root),
        .enable      (image_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_image)
    );

    tsc_clkgate u_frame_gate (
        .clk         (clk_root),
        .enable      (clock_enable_frame),
        .test_enable (scan_en),
        .gated_clk   (clk_frame)
    );

    tsc_clkgate u_bist_gate (
        .clk         (clk_root),
        .enable      (bist_run),
        .test_enable (scan_en),
        .gated_clk   (clk_bist)
    );

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_gate
        tsc_clkgate u_gate (
            .clk         (clk_root),
            .enable      (clock_enable_lane[l] | bist_run),
            .test_enable (scan_en),
            .gated_clk   (clk_lane[l])
        );
    end

    // ========================================================================
    // Link receivers
    // ========================================================================
    for (genvar i = 0; i < 4; i++) begin : g_link
        tsc_link_rx #(
            .INDEX (i)
        ) u_link (
            .afe_clk          (afe_clk[i]),
            .afe_rst_n        (afe_rst_n[i]),
            .lnk_d            (link_data_pin[i]),
            .lnk_frm          (link_frame_pin[i]),
            .slot_tag         (slot_tag),
            .mid_set          (mid_set[i]),
            .clk              (clk_link),
            .clk_always       (clk),
            .rst_n            (link_rst_n[i]),
            .collect_sequence (collect_sequence),
            .collect_sets     (collect_sets),
            .collect_open     (collect_open),
            .slot_advance     (slot_advance),
            .slot_timeout     (slot_timeout),
            .link_enable      (link_enable[i]),
            .link_done        (link_done[i]),
            .link_bad         (link_bad[i]),
            .link_busy        (link_busy[i]),
            .merge_valid      (link_valid[i]),
            .merge_data       (link_data[16*i+:16]),
            .merge_channel    (link_channel[8*i+:8]),
            .merge_index      (link_index[10*i+:10]),
            .merge_first      (link_first[i]),
            .merge_ready      (link_ready[i]),
            .framing_error    (framing_error[i]),
            .overflow_error   (overflow_error[i]),
            .sample_dropped   (sample_dropped[i]),
            .clock_stopped    (clock_stopped[i]),
            .scan_en          (scan_en)
        );
    end

    // ========================================================================
    // Driver control
    // ========================================================================
    tsc_drvctl u_drive (
        .clk                  (clk),
        .rst_n                (link_rst_n[0]),
        .descriptor_valid     (descriptor_valid),
        .descriptor_group     (descriptor_group),
        .descriptor_frequency (descriptor_frequency),
        .descriptor_sets      (descriptor_sets),
        .descriptor_sequence  (descriptor_sequence),
        .descriptor_accept    (descriptor_accept),
        .slot_started         (slot_started),
        .afe_clk              (afe_clk[0]),
        .afe_rst_n            (afe_rst_n[0]),
        .mid_set              (mid_set[0]),
        .drv_slot             (drv_slot),
        .drv_grp              (drv_grp),
        .drv_freq             (drv_freq),
        .slot_tag             (slot_tag)
    );

    // ========================================================================
    // Sample merger
    // ========================================================================
    tsc_merge u_merge (
        .clk            (clk_link),
        .rst_n          (datapath_rst_n),
        .link_valid     (link_valid),
        .link_data      (link_data),
        .link_channel   (link_channel),
        .link_index     (link_index),
        .link_first     (link_first),
        .link_ready     (link_ready),
        .merge_hold     (merge_hold),
        .merge_idle     (merge_idle),
        .sample_valid   (sample_valid),
        .sample_data    (sample_data),
        .sample_channel (sample_channel),
        .sample_index   (sample_index),
        .sample_first   (sample_first),
        .perf_sample    (perf_sample),
        .perf_work      (perf_work)
    );

    // ========================================================================
    // Demodulator lanes
    // ========================================================================
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
        tsc_lane #(
            .NUM_LANES (NUM_LANES),
            .INDEX     (l)
        ) u_lane (
            .clk              (clk_lane[l]),
            .rst_n            (datapath_rst_n),
            .scan_en          (scan_en),
            .sample_valid     (sample_valid),
            .sample_data      (sample_data),
            .sample_channel   (sample_channel),
            .sample_index     (sample_index),
            .sample_first     (sample_first),
            .increment0       (increment[32*l+:16]),
            .increment1       (increment[32*l+16+:16]),
            .frequency_enable (frequency_enable[2*l+:2]),
            .raw_shift        (raw_shift),
            .readout_start    (readout_start),
            .lane_busy        (lane_busy[l]),
            .readout_busy     (readout_busy[l]),
            .readout_valid    (readout_valid[l]),
            .readout_channel  (readout_channel[8*l+:8]),
            .readout_bit      (readout_bit[l]),
            .readout_power    (readout_power[8*l+:8]),
            .readout_raw      (readout_raw[16*l+:16]),
            .bist_enable      (bist_enable),
            .bist_write       (bist_write),
            .bist_read        (bist_read),
            .bist_address     (bist_address),
            .bist_data        (bist_data),
            .bist_compare     (bist_compare),
            .bist_clear       (bist_clear),
            .bist_fail_i      (bist_fail_i[l]),
            .bist_fail_q      (bist_fail_q[l])
        );
    end

    // ========================================================================
    // Noise estimator
    // ========================================================================
    tsc_noise #(
        .NUM_LANES (NUM_LANES)
    ) u_noise (
        .clk             (clk_noise),
        .rst_n           (datapath_rst_n),
        .scan_en         (scan_en),
        .readout_valid   (readout_valid[0]),
        .readout_channel (readout_channel[7:0]),
        .readout_bit     (readout_bit[0]),
        .readout_power   (readout_power),
        .noise_start     (noise_start),
        .noise_listen    (noise_listen),
        .noise_drive     (noise_drive),
        .noise_seed      (noise_seed),
        .noise_update    (noise_update),
        .noise_links     (base_links),
        .noise_shift     (noise_shift),
        .noise_threshold (noise_threshold),
        .noisy_count     (noisy_count),
        .hop_margin      (hop_margin),
        .noise_done      (noise_done),
        .noise_noisy     (noise_noisy),
        .noise_hop       (noise_hop),
        .noise_frequency (noise_frequency),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_compare    (bist_compare),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail_noise)
    );

    // ========================================================================
    // Baseline tracker
    // ========================================================================
    tsc_base #(
        .NUM_LANES (NUM_LANES)
    ) u_base (
        .clk              (clk_base),
        .rst_n            (datapath_rst_n),
        .scan_en          (scan_en),
        .readout_valid    (readout_valid),
        .readout_raw      (readout_raw),
        .base_start       (base_start),
        .base_group       (base_group),
        .base_drive       (base_drive),
        .base_seed        (base_seed),
        .base_carry       (base_carry),
        .base_links       (base_links),
        .base_doze        (base_doze),
        .base_pass        (base_pass),
        .base_pass_links  (base_pass_links),
        .base_pass_start  (base_pass_start),
        .carry_start      (carry_start),
        .carry_links      (carry_links),
        .carry_previous   (carry_previous),
        .carry_reuse      (carry_reuse),
        .base_busy        (base_busy),
        .base_touch       (base_touch),
        .base_touch_node  (base_touch_node),
        .frame_current    (frame_current),
        .frame_enable     (frame_enable),
        .frame_write      (frame_write),
        .frame_select     (frame_select),
        .frame_address    (frame_address),
        .frame_write_data (frame_write_data),
        .frame_read_data  (frame_read_data),
        .touch_threshold  (touch_threshold),
        .base_shift       (base_shift),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail_base)
    );

    // ========================================================================
    // Image engine
    // ========================================================================
    tsc_image u_image (
        .clk              (clk_image),
        .clk_frame        (clk_frame),
        .rst_n            (datapath_rst_n),
        .scan_en          (scan_en),
        .frame_enable     (frame_enable),
        .frame_write      (frame_write),
        .frame_select     (frame_select),
        .frame_address    (frame_address),
        .frame_write_data (frame_write_data),
        .frame_read_data  (frame_read_data),
        .frame_current    (frame_current),
        .image_start      (image_start),
        .image_busy       (image_busy),
        .image_cycles     (image_cycles),
        .image_done       (image_done),
        .report_space     (report_space),
        .report_push      (report_push),
        .report_data      (report_data),
        .report_overflow  (report_overflow),
        .tracks_clear     (tracks_clear),
        .touch_threshold  (touch_threshold[14:0]),
        .track_distance   (track_distance),
        .z_shift          (z_shift),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail_image)
    );

    // ========================================================================
    // Scheduler
    // ========================================================================
    tsc_sched #(
        .NUM_LANES (NUM_LANES)
    ) u_sched (
        .clk                  (clk),
        .rst_n                (datapath_rst_n),
        .scan_en              (scan_en),
        .pnl_vsync            (pnl_vsync),
        .pnl_hsync            (pnl_hsync),
        .mode                 (mode),
        .sync                 (sync),
        .slot_sets            (slot_sets),
        .doze_group           (doze_group),
        .rescan_limit         (rescan_limit),
        .link_enable          (link_enable),
        .link_reset           (link_reset),
        .frequency_write      (frequency_write),
        .drive_request        (drive_request),
        .drive_frequency      (drive_frequency),
        .table_load           (table_load),
        .scheduler_idle       (scheduler_idle),
        .bist_run             (bist_run),
        .bist_finished        (bist_finished),
        .frame_done           (frame_done),
        .frame_reject         (frame_reject),
        .seeding              (seeding),
        .rescan_event         (rescan_event),
        .hop_event            (hop_event),
        .collect_sequence     (collect_sequence),
        .collect_sets         (collect_sets),
        .collect_open         (collect_open),
        .slot_advance         (slot_advance),
        .slot_timeout         (slot_timeout),
        .link_done            (link_done),
        .link_bad             (link_bad),
        .merge_hold           (merge_hold),
        .merge_idle           (merge_idle),
        .descriptor_valid     (descriptor_valid),
        .descriptor_group     (descriptor_group),
        .descriptor_frequency (descriptor_frequency),
        .descriptor_sets      (descriptor_sets),
        .descriptor_sequence  (descriptor_sequence),
        .descriptor_accept    (descriptor_accept),
        .slot_started         (slot_started),
        .readout_start        (readout_start),
        .lane_busy            (lane_busy),
        .readout_busy         (readout_busy),
        .noise_start          (noise_start),
        .noise_listen         (noise_listen),
        .noise_drive          (noise_drive),
        .noise_seed           (noise_seed),
        .noise_update         (noise_update),
        .noise_done           (noise_done),
        .noise_noisy          (noise_noisy),
        .noise_hop            (noise_hop),
        .noise_frequency      (noise_frequency),
        .base_start           (base_start),
        .base_group           (base_group),
        .base_drive           (base_drive),
        .base_seed            (base_seed),
        .base_carry           (base_carry),
        .base_links           (base_links),
        .base_doze            (base_doze),
        .base_pass            (base_pass),
        .base_pass_links      (base_pass_links),
        .base_pass_start      (base_pass_start),
        .carry_start          (carry_start),
        .carry_links          (carry_links),
        .carry_previous       (carry_previous),
        .carry_reuse          (carry_reuse),
        .base_busy            (base_busy),
        .frame_current        (frame_current),
        .image_start          (image_start),
        .image_busy           (image_busy),
        .tracks_clear         (tracks_clear),
        .link_busy            (link_busy),
        .clock_enable_link    (clock_enable_link),
        .clock_enable_lane    (clock_enable_lane),
        .clock_enable_noise   (clock_enable_noise),
        .clock_enable_base    (clock_enable_base),
        .clock_enable_image   (clock_enable_image),
        .frequency_enable     (frequency_enable)
    );

    // ========================================================================
    // SPI port and register file
    // ========================================================================
    tsc_spi u_spi (
        .spi_sck           (spi_clock),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .chip_rst_n        (rst_n),
        .test_mode         (test_mode),
        .clk               (clk),
        .rst_n             (always_rst_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_pop        (access_pop),
        .access_read_data  (access_read_data)
    );

    tsc_regs #(
        .NUM_LANES (NUM_LANES)
    ) u_regs (
        .clk               (clk),
        .rst_n             (always_rst_n),
        .core_rst_n        (datapath_rst_n),
        .scan_en           (scan_en),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_pop        (access_pop),
        .access_read_data  (access_read_data),
        .mode              (mode),
        .sync              (sync),
        .slot_sets         (slot_sets),
        .link_enable       (link_enable),
        .link_reset        (link_reset),
        .doze_group        (doze_group),
        .touch_threshold   (touch_threshold),
        .raw_shift         (raw_shift),
        .base_shift        (base_shift),
        .noise_shift       (noise_shift),
        .noise_threshold   (noise_threshold),
        .noisy_count       (noisy_count),
        .hop_margin        (hop_margin),
        .track_distance    (track_distance),
        .z_shift           (z_shift),
        .rescan_limit      (rescan_limit),
        .frequency_write   (frequency_write),
        .drive_request     (drive_request),
        .increment         (increment),
        .table_load        (table_load),
        .core_reset        (core_reset),
        .scheduler_idle    (scheduler_idle),
        .drive_frequency   (drive_frequency),
        .frame_done        (frame_done),
        .frame_reject      (frame_reject),
        .seeding           (seeding),
        .rescan_event      (rescan_event),
        .hop_event         (hop_event),
        .framing_error     (framing_error),
        .overflow_error    (overflow_error),
        .clock_stopped     (clock_stopped),
        .sample_dropped    (sample_dropped),
        .perf_sample       (perf_sample),
        .perf_work         (perf_work),
        .image_busy        (image_busy),
        .image_done        (image_done),
        .image_cycles      (image_cycles),
        .report_push       (report_push),
        .report_data       (report_data),
        .report_overflow   (report_overflow),
        .report_space      (report_space),
        .base_touch        (base_touch),
        .base_touch_node   (base_touch_node),
        .bist_start        (bist_start),
        .bist_run          (bist_run),
        .bist_finished     (bist_finished),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .host_irq          (host_irq)
    );

    // ========================================================================
    // Memory BIST
    // ========================================================================
    tsc_mbist #(
        .NUM_LANES (NUM_LANES)
    ) u_mbist (
        .clk             (clk_bist),
        .rst_n           (datapath_rst_n),
        .start           (bist_start),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_compare    (bist_compare),
        .bist_clear      (bist_clear),
        .bist_fail_i     (bist_fail_i),
        .bist_fail_q     (bist_fail_q),
        .bist_fail_noise (bist_fail_noise),
        .bist_fail_base  (bist_fail_base),
        .bist_fail_image (bist_fail_image),
        .bist_fail       (bist_fail),
        .done            (bist_done)
    );

endmodule
