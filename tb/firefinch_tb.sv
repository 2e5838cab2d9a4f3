// ============================================================================
// firefinch_tb.sv : self-checking top-level testbench of firefinch
// ============================================================================

`timescale 1ns/1ps

module firefinch_tb;

  // ==========================================================================
  // Sizes, register map and bench settings
  // ==========================================================================

  localparam int  CHANNELS     = 144;
  localparam int  NODES        = 1440;
  localparam int  GROUPS       = 10;
  localparam int  WIDTH        = 48;
  localparam int  HEIGHT       = 30;
  localparam int  TRACKS       = 10;
  localparam int  MAX_FREQ     = 10;
  localparam int  RING         = 8;
  localparam int  SET_NIBBLES  = 144;
  localparam int  FIFO_DEPTH   = 16;
  localparam real PI           = 3.14159265358979;
  localparam real LINK_HALF    = 17.36;
  localparam real FAST_HALF    = 4.34;
  localparam real SPI_HALF     = 50.0;

  localparam int REG_ID              = 'h00;
  localparam int REG_VERSION         = 'h01;
  localparam int REG_CTRL            = 'h02;
  localparam int REG_SLOT_SETS       = 'h03;
  localparam int REG_LINK_CTRL       = 'h04;
  localparam int REG_LINK_ERR        = 'h05;
  localparam int REG_LINK_CLOCK      = 'h06;
  localparam int REG_IRQ_STATUS      = 'h07;
  localparam int REG_IRQ_MASK        = 'h08;
  localparam int REG_STATUS          = 'h09;
  localparam int REG_DRV_FREQ        = 'h0A;
  localparam int REG_DOZE_GROUP      = 'h0B;
  localparam int REG_TOUCH_THRESHOLD = 'h0C;
  localparam int REG_SHIFTS          = 'h0E;
  localparam int REG_NOISE_SHIFT     = 'h0F;
  localparam int REG_NOISE_THRESHOLD = 'h10;
  localparam int REG_NOISY_COUNT     = 'h11;
  localparam int REG_HOP_MARGIN      = 'h12;
  localparam int REG_TRACK_DISTANCE  = 'h14;
  localparam int REG_Z_SHIFT         = 'h16;
  localparam int REG_RESCAN_LIMIT    = 'h17;
  localparam int REG_BIST_CTRL       = 'h18;
  localparam int REG_BIST_STATUS     = 'h19;
  localparam int REG_BIST_FAIL       = 'h1A;
  localparam int REG_FRAME_REJECT    = 'h1C;
  localparam int REG_DOZE_NODE       = 'h1E;
  localparam int REG_FREQ_INC        = 'h20;
  localparam int REG_REPORT_COUNT    = 'h40;
  localparam int REG_REPORT_DATA     = 'h41;
  localparam int REG_PERF            = 'h48;

  localparam int IRQ_REPORT     = 'h01;
  localparam int IRQ_OVERFLOW   = 'h02;
  localparam int IRQ_LINK0_STOP = 'h04;
  localparam int IRQ_DOZE       = 'h08;
  localparam int IRQ_BIST       = 'h10;
  localparam int IRQ_LINK_ERROR = 'h20;
  localparam int IRQ_FRAME      = 'h40;

  localparam int EVENT_DOWN = 1;
  localparam int EVENT_MOVE = 2;
  localparam int EVENT_UP   = 3;

  // interference kinds of a slot
  localparam int NONE  = 0;
  localparam int HUM   = 1;
  localparam int DC    = 2;
  localparam int BURST = 3;
  localparam int TONE  = 4;

  // link error plans
  localparam int GLITCH  = 1;
  localparam int STOP    = 2;
  localparam int FAST    = 3;
  localparam int MISSING = 4;

  // reset table of the chip
  localparam int RESET_INC [MAX_FREQ] = '{9216, 11264, 13312, 15360, 1024, 3072, 5120, 7168, 12800, 3584};

  // drive table: 0 to 3 cancel the double-frequency term at N = 2, 4 to 7 do not
  localparam int BENCH_INC [MAX_FREQ] = '{455, 1365, 2276, 3186, 910, 1820, 2731, 3641, 4096, 5006};

  // ==========================================================================
  // Pads and design
  // ==========================================================================

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] link_clk = 4'b0;
  logic [3:0] link_data [4];
  logic [3:0] link_frm = 4'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       pnl_vsync = 1'b0;
  logic       pnl_hsync = 1'b0;
  logic [3:0] scan_in = 4'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  wire  [3:0] drv_freq;
  wire  [3:0] drv_grp;
  wire        drv_slot;
  wire        spi_miso;
  wire        host_irq;
  wire  [3:0] scan_out;

  firefinch dut (
    .lnk0_clk  (link_clk[0]),
    .lnk0_d    (link_data[0]),
    .lnk0_frm  (link_frm[0]),
    .lnk1_clk  (link_clk[1]),
    .lnk1_d    (link_data[1]),
    .lnk1_frm  (link_frm[1]),
    .lnk2_clk  (link_clk[2]),
    .lnk2_d    (link_data[2]),
    .lnk2_frm  (link_frm[2]),
    .lnk3_clk  (link_clk[3]),
    .lnk3_d    (link_data[3]),
    .lnk3_frm  (link_frm[3]),
    .clk       (clk),
    .rst_n     (rst_n),
    .drv_freq  (drv_freq),
    .drv_grp   (drv_grp),
    .drv_slot  (drv_slot),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .host_irq  (host_irq),
    .pnl_vsync (pnl_vsync),
    .pnl_hsync (pnl_hsync),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Bookkeeping and failures
  // ==========================================================================

  string   test_name = "workload";
  bit      trace = 0;
  real     period_ns = 8.68;
  longint  cycle = 0;
  int      errors = 0;
  int      num_lanes = 4;
  int      num_freq = 8;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Core clock
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Configuration mirror
  // ==========================================================================

  int cfg_mode;
  int cfg_slot_sets;
  int cfg_link_enable;
  int cfg_link_reset;
  int cfg_drv_freq;
  int cfg_doze_group;
  int cfg_touch_threshold;
  int cfg_raw_shift;
  int cfg_base_shift;
  int cfg_noise_shift;
  int cfg_noise_threshold;
  int cfg_noisy_count;
  int cfg_hop_margin;
  int cfg_track_distance;
  int cfg_z_shift;
  int cfg_rescan_limit;
  int cfg_inc [MAX_FREQ];

  function automatic void mirror_reset();
    cfg_mode            = 0;
    cfg_slot_sets       = 2;
    cfg_link_enable     = 'hF;
    cfg_link_reset      = 0;
    cfg_drv_freq        = 0;
    cfg_doze_group      = 0;
    cfg_touch_threshold = 'h0100;
    cfg_raw_shift       = 0;
    cfg_base_shift      = 4;
    cfg_noise_shift     = 2;
    cfg_noise_threshold = 'h10;
    cfg_noisy_count     = 8;
    cfg_hop_margin      = 'h0100;
    cfg_track_distance  = 'h0030;
    cfg_z_shift         = 4;
    cfg_rescan_limit    = 2;
    for (int f = 0; f < MAX_FREQ; f++)
      cfg_inc[f] = (f < num_freq) ? RESET_INC[f] : 0;
  endfunction

  function automatic int threshold();
    return cfg_touch_threshold & 'h7FFF;
  endfunction

  // ==========================================================================
  // Panel stimulus: amplitude, phase and touches
  // ==========================================================================

  real amplitude [CHANNELS];
  real phase [CHANNELS];
  real touch [NODES];
  real response [MAX_FREQ];
  real channel_gain [MAX_FREQ][CHANNELS];
  real sensitivity [NODES];
  real finger_x [12];
  real finger_y [12];
  real finger_strength [12];
  bit  finger_on [12];
  int  noise_amplitude = 6;
  real dc_amplitude = 8000.0;
  int unsigned noise_state = 32'h1234_5678;

  function automatic int noise_value();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state % (2 * noise_amplitude + 1)) - noise_amplitude;
  endfunction

  function automatic void stimulus_init();
    for (int c = 0; c < CHANNELS; c++) begin
      amplitude[c] = 1400.0 + real'((c * 73) % 200);
      phase[c] = 2.0 * PI * real'((c * 47) % 144) / 144.0;
    end
    for (int n = 0; n < NODES; n++) begin
      touch[n] = 0.0;
      sensitivity[n] = 1.0;
    end
    for (int k = 0; k < 12; k++)
      finger_on[k] = 0;
    for (int f = 0; f < MAX_FREQ; f++) begin
      response[f] = 1.0;
      for (int c = 0; c < CHANNELS; c++)
        channel_gain[f][c] = 1.0;
    end
  endfunction

  // Fingers are cones of radius 1.6 nodes; touch[] is rebuilt on every change.
  function automatic void fingers_apply();
    for (int n = 0; n < NODES; n++) begin
      real sum = 0.0;
      for (int k = 0; k < 12; k++) begin
        if (finger_on[k]) begin
          real dx = real'(n % WIDTH) - finger_x[k];
          real dy = real'(n / WIDTH) - finger_y[k];
          real d2 = dx * dx + dy * dy;
          if (d2 < 2.56)
            sum += finger_strength[k] * (1.0 - d2 / 2.56);
        end
      end
      touch[n] = sum;
    end
  endfunction

  function automatic void finger_set(int k, real x, real y, real strength);
    finger_x[k] = x;
    finger_y[k] = y;
    finger_strength[k] = strength;
    finger_on[k] = 1;
    fingers_apply();
  endfunction

  function automatic void finger_lift(int k);
    finger_on[k] = 0;
    fingers_apply();
  endfunction

  // finger closest to a position in 1/16 of a node
  function automatic int finger_nearest(int cx, int cy);
    int best = -1;
    real best_distance = 0.0;
    for (int k = 0; k < 12; k++) begin
      real distance = ((16.0 * finger_x[k] > cx) ? 16.0 * finger_x[k] - cx : cx - 16.0 * finger_x[k])
                    + ((16.0 * finger_y[k] > cy) ? 16.0 * finger_y[k] - cy : cy - 16.0 * finger_y[k]);
      if (finger_on[k] && (best < 0 || distance < best_distance)) begin
        best = k;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Reference table of the chip
  // ==========================================================================

  int quarter_wave [256];

  function automatic void reference_init();
    for (int i = 0; i < 256; i++)
      quarter_wave[i] = int'($floor(2047.0 * $sin(real'(2 * i + 1) * PI / 1024.0) + 0.5));
  endfunction

  function automatic int sine_value(int phase_word);
    int quadrant = (phase_word >> 14) & 3;
    int address = (phase_word >> 6) & 255;
    case (quadrant)
      0: return quarter_wave[address];
      1: return quarter_wave[255 - address];
      2: return -quarter_wave[address];
      default: return -quarter_wave[255 - address];
    endcase
  endfunction

  // ==========================================================================
  // Slot records, filled by the link drivers
  // ==========================================================================

  int     slot_count = 0;
  int     slot_processed = 0;
  int     listen_count = 0;
  int     slot_group [RING];
  int     slot_freq [RING];
  int     slot_sets [RING];
  int     slot_mode [RING];
  int     slot_doze_group [RING];
  int     slot_interference [RING];
  int     slot_bad [RING];
  int     slot_suspect [RING];
  int     slot_seen [RING][4];
  int     slot_links [RING];
  longint slot_last_cycle [RING];
  longint acc_i [RING][MAX_FREQ][CHANNELS];
  longint acc_q [RING][MAX_FREQ][CHANNELS];
  longint samples_sent = 0;
  longint slot_rise_cycle = 0;
  longint slot_fall_cycle = 0;
  bit     slot_back_to_back = 0;
  int     reset_at_rise = 0;

  // interference plan
  int     hum_listen = -1;
  int     dc_listen = -1;
  bit     dc_every = 0;
  int     listen_slots [$];
  int     burst_group = -1;
  int     burst_frame = -1;
  int     tone_frame = -1;
  int     tone_freq = 4;
  real    tone_amplitude = 5000.0;
  int     suspect_rises = 0;
  bit     link_reset_window = 0;

  always @(posedge drv_slot) begin
    int r;
    slot_count++;
    slot_back_to_back = (cycle - slot_fall_cycle < 16);
    slot_rise_cycle = cycle;
    r = slot_count % RING;
    slot_group[r] = drv_grp;
    slot_freq[r] = drv_freq;
    slot_sets[r] = cfg_slot_sets;
    slot_mode[r] = cfg_mode;
    slot_doze_group[r] = (cfg_doze_group > 9) ? 9 : cfg_doze_group;

    // A slot that follows back to back was issued early in the one before,
    // so its links in reset are taken from that slot's start.
    slot_links[r] = cfg_link_enable & ~(slot_back_to_back ? reset_at_rise : cfg_link_reset) & 'hF;
    reset_at_rise = cfg_link_reset;
    slot_bad[r] = 0;
    slot_suspect[r] = 0;
    slot_last_cycle[r] = 0;
    slot_interference[r] = NONE;
    for (int l = 0; l < 4; l++)
      slot_seen[r][l] = 0;
    for (int f = 0; f < MAX_FREQ; f++)
      for (int c = 0; c < CHANNELS; c++) begin
        acc_i[r][f][c] = 0;
        acc_q[r][f][c] = 0;
      end
    if (trace)
      $display("TRACE %0.1f ns: slot %0d rises, group %0d frequency %0d, link 0 nibble %0d", $realtime,
               slot_count, drv_grp, drv_freq, link_pos[0]);
    if (drv_grp == 15) begin
      listen_count++;
      listen_slots.push_back(slot_count);
      if (listen_count == hum_listen)
        slot_interference[r] = HUM;
      if (listen_count == dc_listen || dc_every)
        slot_interference[r] = DC;
    end else if (drv_grp == burst_group && listen_count == burst_frame) begin
      slot_interference[r] = BURST;
      burst_group = -1;
    end else if (listen_count == tone_frame) begin
      slot_interference[r] = TONE;
    end
    if (valid_next && drv_grp < GROUPS) begin
      valid_groups |= 1 << drv_grp;
      valid_next = 0;
    end
    if (link_reset_window || suspect_rises > 0) begin
      slot_suspect[r] = 'hF;
      if (suspect_rises > 0)
        suspect_rises--;
    end
  end

  always @(negedge drv_slot)
    slot_fall_cycle = cycle;

  // ==========================================================================
  // Link drivers
  // ==========================================================================

  real    link_phase [4] = '{3.1, 11.9, 20.3, 28.7};
  // Each link's data changes 9.8 to 10.4 ns after its clock rises, inside
  // the input delay of 2 to 15 ns and on a clk falling edge, which saves the
  // simulator a time step per nibble and link.
  real    link_delay [4] = '{9.92, 9.8, 10.08, 10.36};
  int     link_skew  [4] = '{0, 2, 5, 7};
  real    link_half [4];
  bit     link_stop [4];
  int     link_pos [4];
  int     link_set_slot [4];
  int     link_set_index [4];
  int     link_last_slot [4];
  int     link_finished [4];
  int     link_samples [4][36];
  int     error_kind [4];
  int     error_group [4];
  int     error_count [4];
  int     suspect_next [4];

  function automatic int make_sample(int link, int j);
    int  id = link_set_slot[link];
    int  c = 36 * link + j;
    real x = 0.0;
    int  value;
    if (id > 0) begin
      int r = id % RING;
      int group = slot_group[r];
      int f = slot_freq[r];
      int k = 36 * link_set_index[link] + j;
      real angle = 2.0 * PI * real'(cfg_inc[f]) * real'(k) / 65536.0 + phase[c];
      if (group < GROUPS) begin
        int n = CHANNELS * group + c;
        x = response[f] * channel_gain[f][c] * (amplitude[c] * sensitivity[n] + touch[n]) * $cos(angle);
      end
      case (slot_interference[r])
        HUM:   x += amplitude[c] * $cos(angle);
        DC:    x += (c % 2 == 1) ? dc_amplitude : -dc_amplitude;
        BURST: x += (c % 2 == 1) ? 2.0 * dc_amplitude : -2.0 * dc_amplitude;
        TONE:  x += tone_amplitude * $cos(2.0 * PI * real'(cfg_inc[tone_freq]) * real'(k) / 65536.0);
        default: ;
      endcase
    end
    x += real'(noise_value());
    value = (x >= 0.0) ? int'($floor(x + 0.5)) : -int'($floor(-x + 0.5));
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value;
  endfunction

  function automatic void accumulate(int link);
    int id = link_set_slot[link];
    int r = id % RING;
    int s = link_set_index[link];
    for (int j = 0; j < 36; j++) begin
      int c = 36 * link + j;
      int k = 36 * s + j;
      longint x = longint'(link_samples[link][j]);
      for (int f = 0; f < num_freq; f++) begin
        int p = (k * cfg_inc[f]) & 'hFFFF;
        acc_i[r][f][c] += x * longint'(sine_value((p + 16384) & 'hFFFF));
        acc_q[r][f][c] += x * longint'(sine_value(p));
      end
    end
    slot_seen[r][link]++;
    samples_sent += 36;
  endfunction

  function automatic void start_set(int link);
    if (drv_slot) begin
      if (slot_count != link_last_slot[link]) begin
        link_last_slot[link] = slot_count;
        link_set_index[link] = 0;
      end else begin
        link_set_index[link]++;
      end
      link_set_slot[link] = slot_count;
      link_finished[link] = slot_count - 1;
    end else begin
      link_set_slot[link] = 0;
      link_finished[link] = slot_count;
    end

    // error plans fire at the first set of a slot of the chosen group
    if (link_set_slot[link] > 0 && link_set_index[link] == 0) begin
      int r = link_set_slot[link] % RING;
      if (suspect_next[link] > 0) begin
        slot_suspect[r] |= 1 << link;
        suspect_next[link]--;
      end
      if (error_kind[link] != 0 && slot_group[r] == error_group[link]) begin
        slot_bad[r] |= 1 << link;
        error_count[link] = 0;
        if (error_kind[link] != GLITCH && error_kind[link] != MISSING)
          suspect_next[link] = 1;
      end
    end

    for (int j = 0; j < 36; j++)
      link_samples[link][j] = make_sample(link, j);
    if (link_set_slot[link] > 0 && link_set_index[link] < slot_sets[link_set_slot[link] % RING])
      accumulate(link);
    model_advance();
  endfunction

  function automatic void link_advance(int link);
    int word;
    link_pos[link] = (link_pos[link] + 1) % SET_NIBBLES;
    if (link_pos[link] == 0)
      start_set(link);

    // error plans
    link_frm[link] = (link_pos[link] == 0);
    if (error_count[link] >= 0) begin
      error_count[link]++;
      case (error_kind[link])
        GLITCH: begin
          if (error_count[link] == 50)
            link_frm[link] = 1'b1;
          if (error_count[link] > 50)
            error_count[link] = -1;
        end
        STOP: begin
          link_stop[link] = (error_count[link] >= 40);
          if (error_count[link] >= 200) begin
            link_stop[link] = 0;
            error_count[link] = -1;
          end
        end
        FAST: begin
          link_half[link] = FAST_HALF;
          if (error_count[link] >= 192) begin
            link_half[link] = LINK_HALF;
            error_count[link] = -1;
          end
        end
        MISSING: begin
          if (error_count[link] == 1)
            link_frm[link] = 1'b0;
          error_count[link] = -1;
        end
        default: error_count[link] = -1;
      endcase
      if (error_count[link] < 0)
        error_kind[link] = 0;
    end

    word = link_samples[link][link_pos[link] / 4] & 'hFFFF;
    link_data[link] = 4'((word >> (12 - 4 * (link_pos[link] % 4))) & 15);
  endfunction

  // Each link runs on a virtual nibble schedule, so a stopped clock loses
  // nibbles but keeps the link's alignment to the others.
  task automatic run_link(int link);
    real launch;
    real half;
    #(link_phase[link]);
    forever begin
      half = link_half[link];
      if (!link_stop[link])
        link_clk[link] = 1'b1;
      if (link_set_slot[link] > 0 && link_pos[link] == SET_NIBBLES - 1) begin
        int r = link_set_slot[link] % RING;
        if (link_set_index[link] == slot_sets[r] - 1 && cycle > slot_last_cycle[r])
          slot_last_cycle[r] = cycle;
      end
      if (link_stop[link] && link_set_slot[link] > 0)
        slot_bad[link_set_slot[link] % RING] |= 1 << link;
      launch = (half < LINK_HALF) ? 2.0 : link_delay[link];
      #(launch);
      link_advance(link);
      #(half - launch);
      link_clk[link] = 1'b0;
      #(half);
    end
  endtask

  initial begin
    for (int l = 0; l < 4; l++) begin
      link_half[l] = LINK_HALF;
      link_stop[l] = 0;
      link_pos[l] = (SET_NIBBLES - link_skew[l]) % SET_NIBBLES;
      link_set_slot[l] = 0;
      link_set_index[l] = 0;
      link_last_slot[l] = 0;
      link_finished[l] = 0;
      error_kind[l] = 0;
      error_group[l] = 0;
      error_count[l] = -1;
      suspect_next[l] = 0;
      link_data[l] = 4'h0;
      for (int j = 0; j < 36; j++)
        link_samples[l][j] = 0;
    end
    fork
      run_link(0);
      run_link(1);
      run_link(2);
      run_link(3);
    join_none
  end

  // ==========================================================================
  // Driver control rules and hop latency at the pads
  // ==========================================================================

  bit     drive_exempt = 1;
  bit     drive_previous_valid = 0;
  logic [8:0] drive_previous;
  int     hops_measured = 0;
  int     hop_worst = 0;
  bit     hop_measure = 1;

  always @(posedge link_clk[0]) begin
    logic [8:0] drive_now;
    #1;
    drive_now = {drv_slot, drv_grp, drv_freq};
    if (drive_exempt) begin
      drive_previous_valid = 0;
    end else begin
      if (drive_previous_valid && drive_now[7:0] != drive_previous[7:0] && (drive_now[8] || drive_previous[8]))
        fail($sformatf("drv_grp/drv_freq changed with drv_slot high: %03h -> %03h", drive_previous, drive_now));
      if (drive_previous_valid && drive_now[8] != drive_previous[8] && (link_pos[0] < 40 || link_pos[0] > 110))
        fail($sformatf("drv_slot changed at link 0 nibble %0d, too close to a set start", link_pos[0]));
      if (trace && drive_previous_valid && drive_now != drive_previous)
        $display("TRACE %0.1f ns: drv_* %03h -> %03h at link 0 nibble %0d", $realtime, drive_previous, drive_now, link_pos[0]);
      if (drive_previous_valid && drive_now[3:0] != drive_previous[3:0] && !drive_now[8] && hop_measure) begin
        int r;
        int latency;
        r = slot_count % RING;
        if (slot_group[r] == 15 && slot_last_cycle[r] > 0) begin
          latency = int'(cycle - slot_last_cycle[r]);
          hops_measured++;
          if (latency > hop_worst)
            hop_worst = latency;
          $display("FIGURE hop_cycles %0d", latency);
          if (latency > 384)
            fail($sformatf("hop took %0d clk cycles, limit 384", latency));
        end
      end
      drive_previous = drive_now;
      drive_previous_valid = 1;
    end
  end

  // ==========================================================================
  // Reference model: state
  // ==========================================================================

  typedef struct {
    int event_code;
    int track;
    int cx;
    int cy;
    int z;
    int last_z;
    bit loose;
  } report_t;

  int      base_line [NODES];
  int      delta_now [NODES];
  int      delta_prev [NODES];
  bit      prev_valid;
  bit      seed_link [GROUPS][4];
  bit      carry_pending [GROUPS];
  int      carry_links [GROUPS];
  int      carry_mantissa [CHANNELS];
  int      carry_exponent [CHANNELS];
  bit      carry_scaled [CHANNELS];
  bit      scales_kept;
  int      scales_fourfold;
  int      carry_restarted;
  int      carry_kept_low;
  int      clipped_channels;
  int      clipped_partly;
  int      clipped_baselines;
  bit      frame_carried;
  int      model_links;
  bit      last_judged_noisy;
  int      noise_avg [CHANNELS][MAX_FREQ];
  bit      noise_seed;
  int      drive_freq;
  int      forced_freq;
  int      forced_after;
  bit      model_loose;
  bit      abandon_allowed;

  // frame under construction
  bit      frame_open;
  int      frame_drive_slots;
  int      attempts [GROUPS];
  bit      group_final [GROUPS];
  bit      attempt_good [GROUPS];
  bit      attempt_noisy [GROUPS];
  int      attempt_bad [GROUPS];
  bit      attempt_suspect [GROUPS];
  int      attempt_links [GROUPS];
  int      attempt_raw [GROUPS][CHANNELS];
  int      frame_rescans;
  int      valid_groups = 0;
  bit      valid_next = 0;
  string   rescan_list;

  // tracks and reports
  bit      track_active [TRACKS];
  int      track_cx [TRACKS];
  int      track_cy [TRACKS];
  int      track_z [TRACKS];
  bit      host_seen [TRACKS];
  report_t expected_q [$];
  report_t popped_q [$];
  report_t last_of_track [TRACKS];
  report_t last_report;
  int      model_fifo;
  int      model_credit = 0;
  int      reports_popped = 0;
  int      reports_compared = 0;
  int      events_read [4] = '{0, 0, 0, 0};

  // results
  int      frames_done;
  int      frames_abandoned;
  int      model_rescans;
  int      model_hops;
  int      model_overflows;
  int      model_peak_pairs;
  int      model_reject;
  int      doze_node_expected;
  int      doze_slots;
  int      doze_quadrature_ratio;
  int      lp_work [CHANNELS][MAX_FREQ];
  int      raw_work [CHANNELS];
  int      listen_plan [MAX_FREQ];
  bit      listen_plan_valid = 0;

  function automatic void model_forget_tracks();
    for (int t = 0; t < TRACKS; t++) begin
      track_active[t] = 0;
      host_seen[t] = 0;
    end
  endfunction

  // rst_n, core reset and BIST all seed every group and the noise averages
  function automatic void model_seed_all(bit clear_fifo);
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < 4; l++)
        seed_link[g][l] = 1;
      carry_pending[g] = 0;
      carry_links[g] = 0;
    end
    scales_kept = 0;
    scales_fourfold = 0;
    carry_restarted = 0;
    carry_kept_low = 0;
    noise_seed = 1;
    prev_valid = 0;
    frame_open = 0;
    model_forget_tracks();
    if (clear_fifo) begin
      expected_q.delete();
      popped_q.delete();
      model_fifo = 0;
    end
  endfunction

  // STATUS bit 2
  function automatic bit model_seeding();
    int links = channel_links();
    bit pending = noise_seed;
    for (int g = 0; g < GROUPS; g++) begin
      pending |= carry_pending[g];
      for (int l = 0; l < 4; l++)
        pending |= seed_link[g][l] && ((links >> l) & 1);
    end
    return pending;
  endfunction

  function automatic void model_init();
    for (int n = 0; n < NODES; n++) begin
      base_line[n] = 0;
      delta_now[n] = 0;
      delta_prev[n] = 0;
    end
    drive_freq = 0;
    forced_freq = -1;
    model_loose = 0;
    abandon_allowed = 0;
    frames_done = 0;
    frames_abandoned = 0;
    model_rescans = 0;
    model_hops = 0;
    model_overflows = 0;
    model_peak_pairs = 0;
    model_reject = 0;
    doze_node_expected = -1;
    doze_slots = 0;
    model_seed_all(1);
  endfunction

  // ==========================================================================
  // Reference model: readout arithmetic
  // ==========================================================================

  function automatic int bit_length(longint unsigned value);
    int length = 0;
    while (value != 0) begin
      length++;
      value >>= 1;
    end
    return length;
  endfunction

  function automatic int leading_one(longint unsigned value);
    return (value == 0) ? 0 : bit_length(value) - 1;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int log_power(longint in_phase, longint quadrature);
    longint unsigned a = longint'(magnitude(in_phase));
    longint unsigned b = longint'(magnitude(quadrature));
    longint unsigned m = (a > b) ? a : b;
    longint unsigned power;
    int shift = bit_length(m) - 12;
    int exponent;
    int fraction;
    int result;
    if (shift < 0)
      shift = 0;
    power = (a >> shift) * (a >> shift) + (b >> shift) * (b >> shift);
    if (power == 0)
      return 0;
    exponent = bit_length(power) - 1;
    fraction = int'(((power << 2) >> exponent) & 3);
    result = 4 * exponent + fraction + 8 * shift;
    return (result > 255) ? 255 : result;
  endfunction

  function automatic int raw_value(longint in_phase, longint quadrature);
    longint a = magnitude(in_phase);
    longint b = magnitude(quadrature);
    longint larger = (a > b) ? a : b;
    longint smaller = (a > b) ? b : a;
    longint result = (larger + (smaller >> 1)) >>> cfg_raw_shift;
    return (result > 65535) ? 65535 : int'(result);
  endfunction

  function automatic int saturate(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // frequency sums after a noiseless DC listen slot, when every average is
  // that slot's own log power (NOISE_SHIFT 0 or seeding)
  function automatic void dc_listen_sums(output int sums [MAX_FREQ]);
    int links = channel_links();
    for (int f = 0; f < MAX_FREQ; f++)
      sums[f] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      longint x = (c % 2 == 1) ? longint'(dc_amplitude) : -longint'(dc_amplitude);
      if (((links >> (c / 36)) & 1) == 0)
        continue;
      for (int f = 0; f < num_freq; f++) begin
        longint in_phase = 0;
        longint quadrature = 0;
        for (int s = 0; s < cfg_slot_sets; s++) begin
          int p = ((36 * s + c % 36) * cfg_inc[f]) & 'hFFFF;
          in_phase += x * longint'(sine_value((p + 16384) & 'hFFFF));
          quadrature += x * longint'(sine_value(p));
        end
        sums[f] += log_power(in_phase, quadrature);
      end
    end
  endfunction

  // ==========================================================================
  // Reference model: slots
  // ==========================================================================

  function automatic void model_advance();
    int done = link_finished[0];
    for (int l = 1; l < 4; l++)
      if (link_finished[l] < done)
        done = link_finished[l];
    while (slot_processed < done) begin
      slot_processed++;
      model_slot(slot_processed);
    end
  endfunction

  function automatic int channel_links();
    return cfg_link_enable & ~cfg_link_reset & 'hF;
  endfunction

  function automatic void model_slot(int id);
    int r = id % RING;
    int f_drive = slot_freq[r];

    // a slot cut short by a reset leaves no result
    if ((slot_seen[r][0] < slot_sets[r] && (slot_bad[r] & 1) == 0) || (slot_bad[r] & 'h10) != 0)
      return;

    if (trace)
      $display("TRACE %0.1f ns: model takes slot %0d, group %0d, sets %0d/%0d/%0d/%0d, bad %0h, suspect %0h", $realtime,
               id, slot_group[r], slot_seen[r][0], slot_seen[r][1], slot_seen[r][2], slot_seen[r][3], slot_bad[r],
               slot_suspect[r]);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < num_freq; f++)
        lp_work[c][f] = log_power(acc_i[r][f][c], acc_q[r][f][c]);
      raw_work[c] = raw_value(acc_i[r][f_drive][c], acc_q[r][f_drive][c]);
    end
    model_links = slot_links[r] & channel_links();

    if (slot_mode[r] == 2)
      model_doze(id);
    else if (slot_group[r] == 15)
      model_listen(id);
    else if (slot_group[r] < GROUPS)
      model_drive(id);
    else
      fail($sformatf("slot %0d has drv_grp %0d", id, slot_group[r]));
  endfunction

  function automatic void noise_update(int skip);
    int links = model_links;
    for (int c = 0; c < CHANNELS; c++) begin
      if (((links >> (c / 36)) & 1) == 0)
        continue;
      for (int f = 0; f < num_freq; f++) begin
        if (f == skip)
          continue;
        if (noise_seed)
          noise_avg[c][f] = lp_work[c][f];
        else
          noise_avg[c][f] = noise_avg[c][f] + ((lp_work[c][f] - noise_avg[c][f]) >>> cfg_noise_shift);
      end
    end
  endfunction

  function automatic void model_listen(int id);
    int r = id % RING;
    bit valid = ((slot_bad[r] & 'hF) == 0);
    int sums [MAX_FREQ];
    int chosen;
    int links = model_links;

    if (frame_open)
      frame_close();
    valid_groups = 0;
    frame_open = 1;
    frame_drive_slots = 0;
    frame_rescans = 0;
    rescan_list = "";
    for (int g = 0; g < GROUPS; g++) begin
      attempts[g] = 0;
      group_final[g] = 0;
    end

    if (forced_freq >= 0 && id > forced_after) begin
      drive_freq = forced_freq;
      forced_freq = -1;
      model_hops++;
      scales_kept = 0;
      for (int g = 0; g < GROUPS; g++)
        carry_pending[g] = 1;
    end

    if (!valid || slot_suspect[r] != 0)
      return;
    noise_update(-1);
    noise_seed = 0;
    for (int f = 0; f < num_freq; f++) begin
      sums[f] = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (((links >> (c / 36)) & 1) != 0)
          sums[f] += noise_avg[c][f];
      if (listen_plan_valid && sums[f] != listen_plan[f])
        fail($sformatf("frequency %0d sums to %0d after a DC listen slot, planned %0d", f, sums[f], listen_plan[f]));
    end
    chosen = 0;
    for (int f = 1; f < num_freq; f++)
      if (sums[f] < sums[chosen])
        chosen = f;
    if (chosen != drive_freq && sums[chosen] + cfg_hop_margin < sums[drive_freq]) begin
      note($sformatf("model: hop from frequency %0d (sum %0d) to %0d (sum %0d)", drive_freq,
                     sums[drive_freq], chosen, sums[chosen]));
      drive_freq = chosen;
      model_hops++;
      scales_kept = 0;
      for (int g = 0; g < GROUPS; g++)
        carry_pending[g] = 1;
    end
  endfunction

  function automatic void model_drive(int id);
    int r = id % RING;
    int g = slot_group[r];
    bit valid = ((slot_bad[r] & 'hF) == 0);
    bit noisy = 0;
    int links = model_links;

    if (!frame_open) begin
      if (!abandon_allowed && !model_loose)
        fail($sformatf("drive slot of group %0d outside a frame", g));
      return;
    end
    if (slot_freq[r] != drive_freq) begin
      if (model_loose || slot_suspect[r] != 0) begin
        drive_freq = slot_freq[r];
      end else begin
        fail($sformatf("drive slot of group %0d at frequency %0d, expected %0d", g, slot_freq[r], drive_freq));
        drive_freq = slot_freq[r];
      end
    end

    // slot order
    if (frame_drive_slots < GROUPS) begin
      if (g != frame_drive_slots)
        fail($sformatf("drive slot %0d of the frame is group %0d", frame_drive_slots, g));
    end else begin
      if (group_final[g] && !model_loose)
        fail($sformatf("group %0d scanned again after it was settled", g));
      if (((valid_groups >> g) & 1) != 0)
        fail($sformatf("group %0d rescanned, although its slot began after the link reset ended", g));
      model_rescans++;
      frame_rescans++;
      rescan_list = $sformatf("%s %0d", rescan_list, g);
    end
    frame_drive_slots++;
    attempts[g]++;

    // noise judgement
    if (valid && !noise_seed) begin
      int count = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int excess = -1000;
        if (((links >> (c / 36)) & 1) == 0)
          continue;
        for (int f = 0; f < num_freq; f++)
          if (f != slot_freq[r] && lp_work[c][f] - noise_avg[c][f] > excess)
            excess = lp_work[c][f] - noise_avg[c][f];
        if (excess > cfg_noise_threshold)
          count++;
      end
      noisy = (count > cfg_noisy_count);
      last_judged_noisy = noisy;
      if (trace) begin
        int histogram [8];
        for (int k = 0; k < 8; k++)
          histogram[k] = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          int excess = -1000;
          for (int f = 0; f < num_freq; f++)
            if (f != slot_freq[r] && lp_work[c][f] - noise_avg[c][f] > excess)
              excess = lp_work[c][f] - noise_avg[c][f];
          histogram[saturate(excess / 4 + 2, 0, 7)]++;
        end
        $display("TRACE %0.1f ns: model judges group %0d: %0d channels above %0d, noisy %0d, excess histogram %p",
                 $realtime, g, count, cfg_noise_threshold, noisy, histogram);
      end
      noise_update(slot_freq[r]);
    end

    for (int c = 0; c < CHANNELS; c++)
      attempt_raw[g][c] = raw_work[c];
    attempt_good[g] = valid && !noisy;
    attempt_noisy[g] = noisy;
    attempt_bad[g] = slot_bad[r] & 'hF;
    attempt_suspect[g] = (slot_suspect[r] != 0);
    attempt_links[g] = links;
    if (attempt_good[g] && !attempt_suspect[g])
      group_final[g] = 1;
    else if (!attempt_suspect[g] && attempts[g] >= 1 + cfg_rescan_limit)
      group_final[g] = 1;
    else
      group_final[g] = 0;

    if (frame_drive_slots >= GROUPS) begin
      bit complete = 1;
      for (int k = 0; k < GROUPS; k++)
        if (!group_final[k])
          complete = 0;
      if (complete)
        frame_finish();
    end
  endfunction

  // A new listen slot closes the frame: groups whose last attempt was
  // uncertain are taken as the chip left them (accepted unless out of attempts).
  function automatic void frame_close();
    bit scanned = (frame_drive_slots >= GROUPS);
    bit waiting = 0;
    for (int g = 0; g < GROUPS; g++)
      if (!group_final[g] && !attempt_suspect[g])
        waiting = 1;
    if (scanned && !waiting) begin
      frame_finish();
      return;
    end
    if (!abandon_allowed && !model_loose) begin
      if (scanned)
        fail("frame ended without the expected rescans");
      else
        fail($sformatf("frame abandoned after %0d drive slots", frame_drive_slots));
    end
    frames_abandoned++;
    frame_open = 0;
    for (int g = 0; g < GROUPS; g++)
      carry_links[g] = 0;
  endfunction

  // Seeding is per link. The accepted slot of a group marked to carry after a
  // hop is recorded for the frame's carry pass.
  function automatic void group_accept(int g, bit doze);
    int th = threshold();
    int links = attempt_links[g];
    bit carry = carry_pending[g];
    int carried = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int n = CHANNELS * g + c;
      int l = c / 36;
      int raw = attempt_raw[g][c];
      if (((links >> l) & 1) == 0) begin
        delta_now[n] = 0;
      end else if (seed_link[g][l] || (carry && doze)) begin
        delta_now[n] = 0;
        base_line[n] = raw;
      end else if (carry) begin
        carried |= 1 << l;
      end else begin
        delta_now[n] = saturate(raw - base_line[n], -32768, 32767);
        if (delta_now[n] <= th)
          base_line[n] = saturate(base_line[n] + (delta_now[n] >>> cfg_base_shift), 0, 65535);
      end
    end
    for (int l = 0; l < 4; l++)
      if (((links >> l) & 1) != 0)
        seed_link[g][l] = 0;
    if (carried == 0)
      carry_pending[g] = 0;
    carry_links[g] = carried;
  endfunction

  // A rejected carry slot clears all 144 deltas of its group.
  function automatic void group_reject(int g);
    for (int c = 0; c < CHANNELS; c++) begin
      int n = CHANNELS * g + c;
      int l = c / 36;
      if (attempt_noisy[g] || carry_pending[g] || ((attempt_bad[g] >> l) & 1) != 0 || ((attempt_links[g] >> l) & 1) == 0 ||
          seed_link[g][l])
        delta_now[n] = 0;
      else
        delta_now[n] = saturate(attempt_raw[g][c] - base_line[n], -32768, 32767);
    end
  endfunction

  // channel scale for the trace
  function automatic string scale_text(int c);
    if (!carry_scaled[c])
      return "none";
    return $sformatf("%0d x 2^%0d", carry_mantissa[c], carry_exponent[c]);
  endfunction

  // Each channel's scale is the ratio of raw value to baseline over the
  // recorded groups' nodes, held as m x 2^e / 256 with e = L(R) - L(B) - 1
  // from the sums' leading ones, limited to -8 to 18. Nodes touched in the
  // previous frame and saturated raw values or baselines stay out of the
  // sums, and a channel with no baseline left has no scale. The first pass
  // after a hop keeps its scales for the later passes of that hop.
  function automatic void carry_pass();
    int th = threshold();
    bit recorded = 0;
    for (int g = 0; g < GROUPS; g++)
      if (carry_links[g] != 0) begin
        recorded = 1;
        carry_pending[g] = 0;
      end
    frame_carried = recorded;
    if (!recorded)
      return;

    // scales
    if (!scales_kept) begin
      scales_fourfold = 0;
      carry_restarted = 0;
      carry_kept_low = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        longint raw_sum = 0;
        longint base_sum = 0;
        int e;
        for (int g = 0; g < GROUPS; g++) begin
          int n = CHANNELS * g + c;
          if (((carry_links[g] >> (c / 36)) & 1) == 0 || (prev_valid && delta_prev[n] > th))
            continue;
          if (attempt_raw[g][c] == 65535 || base_line[n] == 65535)
            continue;
          raw_sum += attempt_raw[g][c];
          base_sum += base_line[n];
        end
        carry_scaled[c] = (base_sum != 0);
        if (base_sum == 0) begin
          carry_mantissa[c] = 0;
          carry_exponent[c] = 0;
        end else begin
          e = leading_one(raw_sum) - leading_one(base_sum) - 1;
          e = (e < -8) ? -8 : (e > 18) ? 18 : e;
          carry_exponent[c] = e;
          carry_mantissa[c] = int'((e < 0) ? (256 * raw_sum << -e) / base_sum : 256 * raw_sum / (base_sum << e));
        end
        if (carry_scaled[c] && carry_exponent[c] >= 0 && (carry_mantissa[c] << carry_exponent[c]) >= 1024)
          scales_fourfold++;
      end
      scales_kept = 1;
    end

    // clipped raw values and old baselines over each channel's carried nodes
    clipped_channels = 0;
    clipped_partly = 0;
    clipped_baselines = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int carried = 0;
      int clipped = 0;
      for (int g = 0; g < GROUPS; g++)
        if (((carry_links[g] >> (c / 36)) & 1) != 0) begin
          carried++;
          clipped += (attempt_raw[g][c] == 65535);
          clipped_baselines += (base_line[CHANNELS * g + c] == 65535);
        end
      if (clipped > 0 && clipped == carried)
        clipped_channels++;
      else if (clipped > 0)
        clipped_partly++;
    end

    // carried nodes
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int n = CHANNELS * g + c;
        int e = carry_exponent[c];
        longint product = longint'(base_line[n]) * carry_mantissa[c];
        // delta_now already holds this pass's results for earlier groups
        bit touched = prev_valid && delta_prev[n] > th;
        int carried;
        int excess;
        if (((carry_links[g] >> (c / 36)) & 1) == 0)
          continue;
        product = (e < 0) ? product >> (8 - e) : (product << e) >> 8;
        carried = (product > 65535) ? 65535 : int'(product);
        excess = attempt_raw[g][c] - carried;
        if (carry_scaled[c] && excess > th && !touched && base_line[n] <= th)
          carry_restarted++;
        if (carry_scaled[c] && excess > th && base_line[n] < 65535 && (touched || base_line[n] > th)) begin
          if (base_line[n] <= th)
            carry_kept_low++;
          delta_now[n] = saturate(excess, 0, 32767);
          base_line[n] = carried;
        end else begin
          delta_now[n] = 0;
          base_line[n] = attempt_raw[g][c];
        end
      end
      carry_links[g] = 0;
    end
    if (trace)
      $display("TRACE %0.1f ns: model carry pass, scales of channels 0 and 143: %s and %s, %0d of 4 or more, %0d low baselines restarted, %0d kept, %0d channels clipped, %0d partly, %0d old baselines at 65535",
               $realtime, scale_text(0), scale_text(CHANNELS - 1), scales_fourfold, carry_restarted, carry_kept_low,
               clipped_channels, clipped_partly, clipped_baselines);
  endfunction

  function automatic void frame_finish();
    model_reject = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (attempt_good[g] || attempt_suspect[g]) begin
        group_accept(g, 0);
      end else begin
        group_reject(g);
        model_reject |= 1 << g;
      end
    end
    if (frame_rescans > 0)
      note($sformatf("model: frame %0d rescanned groups%s, rejected %03h", frames_done + 1, rescan_list, model_reject));
    carry_pass();
    image_engine();
    for (int n = 0; n < NODES; n++)
      delta_prev[n] = delta_now[n];
    prev_valid = 1;
    frames_done++;
    frame_open = 0;
  endfunction

  function automatic void model_doze(int id);
    int r = id % RING;
    int g = slot_group[r];
    int expected_group = slot_doze_group[r];
    int th = threshold();
    if (slot_group[r] == 15) begin
      fail("listen slot in doze");
      return;
    end
    if (g != expected_group)
      fail($sformatf("doze slot of group %0d, expected %0d", g, expected_group));
    doze_slots++;
    model_reject = (slot_bad[r] != 0) ? 1 << g : 0;
    if (slot_bad[r] != 0)
      return;
    for (int c = 0; c < CHANNELS; c++)
      attempt_raw[g][c] = raw_work[c];
    attempt_links[g] = model_links;
    group_accept(g, 1);
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      int n = CHANNELS * g + c;
      if (delta_now[n] > th) begin
        doze_node_expected = n;
        doze_quadrature_ratio = (magnitude(acc_i[r][slot_freq[r]][c]) == 0) ? 1000 :
                                int'(magnitude(acc_q[r][slot_freq[r]][c]) / magnitude(acc_i[r][slot_freq[r]][c]));
        note($sformatf("model: doze touch at node %0d, delta %0d, |Q|/|I| %0d", n, delta_now[n],
                       doze_quadrature_ratio));
      end
    end
  endfunction

  // ==========================================================================
  // Reference model: image engine, tracking and reports
  // ==========================================================================

  function automatic void image_engine();
    int th = threshold();
    int peak_node [TRACKS];
    int peak_cx [TRACKS];
    int peak_cy [TRACKS];
    int peak_z [TRACKS];
    bit assigned [TRACKS];
    int peaks = 0;
    report_t frame_reports [$];

    // peaks in raster order
    for (int n = 0; n < NODES && peaks < TRACKS; n++) begin
      int d = delta_now[n];
      bit peak = (d > th);
      int x = n % WIDTH;
      int y = n / WIDTH;
      for (int dy = -1; dy <= 1 && peak; dy++)
        for (int dx = -1; dx <= 1; dx++) begin
          int m;
          if ((dx == 0 && dy == 0) || x + dx < 0 || x + dx >= WIDTH || y + dy < 0 || y + dy >= HEIGHT)
            continue;
          m = n + dy * WIDTH + dx;
          if (m < n && !(d > delta_now[m]))
            peak = 0;
          if (m > n && d < delta_now[m])
            peak = 0;
        end
      if (peak) begin
        if (peaks > 0 && peak_node[peaks - 1] / 4 == n / 4)
          model_peak_pairs++;
        peak_node[peaks] = n;
        peaks++;
      end
    end

    // centroids
    for (int p = 0; p < peaks; p++) begin
      int n = peak_node[p];
      int x = n % WIDTH;
      int y = n / WIDTH;
      int total = 0;
      int moment_x = 0;
      int moment_y = 0;
      for (int dy = -1; dy <= 1; dy++)
        for (int dx = -1; dx <= 1; dx++) begin
          int w;
          if (x + dx < 0 || x + dx >= WIDTH || y + dy < 0 || y + dy >= HEIGHT)
            continue;
          w = delta_now[n + dy * WIDTH + dx];
          if (w < 0)
            w = 0;
          total += w;
          moment_x += dx * w;
          moment_y += dy * w;
        end
      peak_cx[p] = 16 * x + ((moment_x >= 0) ? (16 * moment_x) / total : -((16 * -moment_x) / total));
      peak_cy[p] = 16 * y + ((moment_y >= 0) ? (16 * moment_y) / total : -((16 * -moment_y) / total));
      peak_z[p] = delta_now[n] >>> cfg_z_shift;
      if (peak_z[p] > 255)
        peak_z[p] = 255;
      assigned[p] = 0;
    end

    // matching in track order
    for (int t = 0; t < TRACKS; t++) begin
      int best = -1;
      int best_distance = 0;
      if (!track_active[t])
        continue;
      for (int p = 0; p < peaks; p++) begin
        int distance;
        if (assigned[p])
          continue;
        distance = ((peak_cx[p] > track_cx[t]) ? peak_cx[p] - track_cx[t] : track_cx[t] - peak_cx[p]) +
                   ((peak_cy[p] > track_cy[t]) ? peak_cy[p] - track_cy[t] : track_cy[t] - peak_cy[p]);
        if (best < 0 || distance < best_distance) begin
          best = p;
          best_distance = distance;
        end
      end
      if (best >= 0 && best_distance <= cfg_track_distance) begin
        assigned[best] = 1;
        track_cx[t] = peak_cx[best];
        track_cy[t] = peak_cy[best];
        track_z[t] = peak_z[best];
      end else begin
        track_active[t] = 0;
      end
    end

    // new tracks take numbers the host has seen go up
    for (int p = 0; p < peaks; p++) begin
      if (assigned[p])
        continue;
      for (int t = 0; t < TRACKS; t++)
        if (!track_active[t] && !host_seen[t]) begin
          track_active[t] = 1;
          track_cx[t] = peak_cx[p];
          track_cy[t] = peak_cy[p];
          track_z[t] = peak_z[p];
          assigned[p] = 1;
          break;
        end
    end

    // one report per track that is active or that the host still sees
    for (int t = 0; t < TRACKS; t++) begin
      report_t report;
      if (!track_active[t] && !host_seen[t])
        continue;
      report.event_code = !track_active[t] ? EVENT_UP : host_seen[t] ? EVENT_MOVE : EVENT_DOWN;
      report.track = t;
      report.cx = track_cx[t];
      report.cy = track_cy[t];
      report.z = track_z[t];
      report.last_z = track_z[t];
      report.loose = model_loose;
      frame_reports.push_back(report);
    end

    if (trace)
      foreach (frame_reports[k])
        $display("TRACE %0.1f ns: model frame %0d, %s", $realtime, frames_done + 1, report_text(frame_reports[k]));
    if (frame_reports.size() > FIFO_DEPTH - model_fifo + model_credit) begin
      model_overflows++;
      note($sformatf("model: frame %0d drops %0d reports (fifo holds %0d)", frames_done + 1,
                     frame_reports.size(), model_fifo));
    end else begin
      foreach (frame_reports[k])
        expected_q.push_back(frame_reports[k]);
      model_fifo += frame_reports.size();
      for (int t = 0; t < TRACKS; t++)
        host_seen[t] = track_active[t];
    end
    reports_match();
  endfunction

  function automatic string report_text(report_t report);
    return $sformatf("event %0d track %0d cx %0d cy %0d z %0d", report.event_code, report.track,
                     report.cx, report.cy, report.z);
  endfunction

  function automatic int distance_of(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic void reports_match();
    while (expected_q.size() > 0 && popped_q.size() > 0) begin
      report_t expected = expected_q.pop_front();
      report_t seen = popped_q.pop_front();
      int tolerance = expected.loose ? 3 : 0;
      bit same = (expected.event_code == seen.event_code) && (expected.track == seen.track) &&
                 distance_of(expected.cx, seen.cx) <= tolerance && distance_of(expected.cy, seen.cy) <= tolerance;
      if (expected.event_code == EVENT_UP)
        same = same && (seen.z == expected.last_z || seen.z == 0 || expected.loose);
      else
        same = same && distance_of(expected.z, seen.z) <= tolerance;
      reports_compared++;
      if (!same)
        fail($sformatf("report %0d: expected %s, read %s", reports_compared, report_text(expected), report_text(seen)));
    end
  endfunction

  // ==========================================================================
  // SPI master and register access
  // ==========================================================================

  // One process drives the pins, so that the frame sequence exists once.
  // spi_mosi takes its next bit on the falling edge of spi_sck, which saves
  // the simulator a time step per bit.
  byte unsigned spi_transmit [$];
  byte unsigned spi_receive [$];
  int           spi_cut = 0;
  real          spi_lead = SPI_HALF;
  bit           spi_busy = 0;

  initial begin
    forever begin
      wait (spi_busy);
      spi_receive = {};
      spi_cs_n = 1'b0;
      #(spi_lead);
      spi_mosi = spi_transmit[0][7];
      #(SPI_HALF - 10.0);
      foreach (spi_transmit[b]) begin
        byte unsigned value;
        int last_bit;
        value = 0;
        last_bit = (b == spi_transmit.size() - 1 && spi_cut > 0) ? 8 - spi_cut : 0;
        for (int position = 7; position >= last_bit; position--) begin
          spi_sck = 1'b1;
          value[position] = spi_miso;
          #(SPI_HALF);
          spi_sck = 1'b0;
          if (position > last_bit)
            spi_mosi = spi_transmit[b][position - 1];
          else if (b < spi_transmit.size() - 1)
            spi_mosi = spi_transmit[b + 1][7];
          #(SPI_HALF);
        end
        spi_receive.push_back(value);
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      if (trace)
        $display("TRACE %0.1f ns: SPI frame of %0d bytes, last byte cut to %0d bits", $realtime, spi_transmit.size(), spi_cut);
      #(SPI_HALF);
      spi_busy = 0;
    end
  end

  task automatic spi_frame(input byte unsigned transmit [$], output byte unsigned receive [$],
                           input int cut_bits = 0, input real lead = SPI_HALF);
    spi_transmit = transmit;
    spi_cut = cut_bits;
    spi_lead = lead;
    spi_busy = 1;
    wait (!spi_busy);
    receive = spi_receive;
  endtask

  function automatic void mirror_byte(int address, int value);
    case (address)
      REG_CTRL:                cfg_mode = value & 3;
      REG_SLOT_SETS:           cfg_slot_sets = saturate(value & 31, 2, 16);
      REG_LINK_CTRL: begin
        cfg_link_enable = value & 15;
        cfg_link_reset = (value >> 4) & 15;
        for (int l = 0; l < 4; l++)
          if (((channel_links() >> l) & 1) == 0)
            for (int g = 0; g < GROUPS; g++)
              seed_link[g][l] = 1;
      end
      REG_DRV_FREQ: begin
        cfg_drv_freq = saturate(value & 15, 0, num_freq - 1);
        forced_freq = cfg_drv_freq;
        forced_after = slot_count;
      end
      REG_DOZE_GROUP:          cfg_doze_group = value & 15;
      REG_TOUCH_THRESHOLD:     cfg_touch_threshold = (cfg_touch_threshold & 'hFF00) | value;
      REG_TOUCH_THRESHOLD + 1: cfg_touch_threshold = (cfg_touch_threshold & 'h00FF) | (value << 8);
      REG_SHIFTS: begin
        cfg_raw_shift = value & 15;
        cfg_base_shift = (value >> 4) & 15;
      end
      REG_NOISE_SHIFT:         cfg_noise_shift = value & 7;
      REG_NOISE_THRESHOLD:     cfg_noise_threshold = value;
      REG_NOISY_COUNT:         cfg_noisy_count = value;
      REG_HOP_MARGIN:          cfg_hop_margin = (cfg_hop_margin & 'hFF00) | value;
      REG_HOP_MARGIN + 1:      cfg_hop_margin = (cfg_hop_margin & 'h00FF) | (value << 8);
      REG_TRACK_DISTANCE:      cfg_track_distance = (cfg_track_distance & 'hFF00) | value;
      REG_TRACK_DISTANCE + 1:  cfg_track_distance = (cfg_track_distance & 'h00FF) | (value << 8);
      REG_Z_SHIFT:             cfg_z_shift = value & 15;
      REG_RESCAN_LIMIT:        cfg_rescan_limit = value & 3;
      default: begin
        if (address >= REG_FREQ_INC && address < REG_FREQ_INC + 2 * num_freq) begin
          int f = (address - REG_FREQ_INC) / 2;
          if ((address - REG_FREQ_INC) % 2 == 0)
            cfg_inc[f] = (cfg_inc[f] & 'hFF00) | value;
          else
            cfg_inc[f] = (cfg_inc[f] & 'h00FF) | (value << 8);
        end
      end
    endcase
  endfunction

  task automatic write_bytes(input int address, input byte unsigned data [$]);
    byte unsigned transmit [$];
    byte unsigned receive [$];
    transmit.push_back(byte'(address & 'h7F));
    foreach (data[k])
      transmit.push_back(data[k]);
    spi_frame(transmit, receive);
    foreach (data[k])
      mirror_byte((address + k) & 'h7F, data[k]);
  endtask

  task automatic write8(input int address, input int value);
    write_bytes(address, '{byte'(value)});
  endtask

  task automatic write16(input int address, input int value);
    write_bytes(address, '{byte'(value), byte'(value >> 8)});
  endtask

  task automatic read_bytes(input int address, input int count, output byte unsigned data [$]);
    byte unsigned transmit [$];
    byte unsigned receive [$];
    transmit.push_back(byte'('h80 | (address & 'h7F)));
    transmit.push_back(8'h00);
    repeat (count)
      transmit.push_back(8'h00);
    spi_frame(transmit, receive);
    if (receive[1] != 0)
      fail($sformatf("turnaround byte of a read of %02h is %02h", address, receive[1]));
    data = receive[2:$];
    for (int k = 0; k < count; k++)
      if (((address + k) & 'h7F) == REG_REPORT_DATA)
        reports_popped++;
  endtask

  task automatic read8(input int address, output int value);
    byte unsigned data [$];
    read_bytes(address, 1, data);
    value = data[0];
  endtask

  task automatic read16(input int address, output int value);
    byte unsigned data [$];
    read_bytes(address, 2, data);
    value = data[0] | (data[1] << 8);
  endtask

  task automatic expect8(input int address, input int expected, input string what);
    int value;
    read8(address, value);
    if (value != expected)
      fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, expected));
  endtask

  task automatic expect16(input int address, input int expected, input string what);
    int value;
    read16(address, value);
    if (value != expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  // ==========================================================================
  // Host procedures
  // ==========================================================================

  task automatic pop_report();
    byte unsigned data [$];
    read_bytes(REG_REPORT_DATA, 6, data);
    take_report(data);
  endtask

  function automatic void take_report(byte unsigned data [$]);
    report_t report;
    report.event_code = data[0] >> 6;
    report.track = data[0] & 15;
    report.cx = data[1] | ((data[2] & 3) << 8);
    report.cy = data[3] | ((data[4] & 1) << 8);
    report.z = data[5];
    report.last_z = data[5];
    report.loose = 0;
    if (report.event_code == 0) begin
      fail("report FIFO read empty while REPORT_COUNT was not zero");
      return;
    end
    if (trace)
      $display("TRACE %0.1f ns: report read, %s", $realtime, report_text(report));
    popped_q.push_back(report);
    if (report.track < TRACKS)
      last_of_track[report.track] = report;
    last_report = report;
    events_read[report.event_code]++;
    model_fifo--;
    reports_match();
  endfunction

  task automatic drain_reports();
    int count;
    read8(REG_REPORT_COUNT, count);
    if (count > FIFO_DEPTH)
      fail($sformatf("REPORT_COUNT reads %0d", count));
    repeat (count)
      pop_report();
  endtask

  task automatic wait_irq(input int limit, input string what);
    int count = 0;
    while (host_irq !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("no host_irq for %s within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  int frames_seen = 0;

  // host_irq edge times, to place host accesses against report FIFO events
  real irq_rise_ns = 0.0;
  real irq_fall_ns = 0.0;

  always @(posedge host_irq)
    irq_rise_ns = $realtime;

  always @(negedge host_irq)
    irq_fall_ns = $realtime;

  // frame_done is taken from host_irq, then the image engine is let finish
  task automatic wait_frame(input bit drain, input bit clear = 1);
    wait_irq(80000, "frame_done");
    frame_settle(drain, clear);
  endtask

  task automatic frame_settle(input bit drain, input bit clear = 1);
    int status;
    int count = 0;
    read8(REG_IRQ_STATUS, status);
    if ((status & IRQ_FRAME) == 0)
      fail($sformatf("host_irq high but IRQ_STATUS is %02h", status));
    if (clear)
      write8(REG_IRQ_STATUS, IRQ_FRAME);
    frames_seen++;

    // A carry pass runs ahead of the image engine, with STATUS bit 3 low.
    if (frame_carried) begin
      do begin
        read8(REG_STATUS, status);
        count++;
      end while ((status & 'h08) == 0 && count < 20);
      count = 0;
    end
    do begin
      read8(REG_STATUS, status);
      count++;
    end while ((status & 'h08) != 0 && count < 20);
    if (!model_loose && frames_done > 0) begin
      read16(REG_FRAME_REJECT, status);
      if (status != model_reject)
        fail($sformatf("FRAME_REJECT %03h after frame %0d, expected %03h", status, frames_done, model_reject));
    end
    if (drain)
      drain_reports();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_listen(input int index);
    wait (listen_count >= index);
  endtask

  // listen slot number index has been taken by the model, and the chip has
  // made its choice well within the hop latency
  task automatic wait_listen_decided(input int index);
    wait (listen_count >= index);
    wait (slot_processed >= listen_slots[index - 1]);
    wait_cycles(600);
  endtask

  task automatic wait_group(input int group);
    do
      @(posedge drv_slot);
    while (drv_grp != group);
  endtask

  // stop mode, and wait until every slot has been sent and the chip is idle
  task automatic stop_and_idle();
    int status;
    int count = 0;
    write8(REG_CTRL, 0);
    if (trace)
      $display("TRACE %0.1f ns: stop written, %0d slots risen, %0d samples sent", $realtime, slot_count, samples_sent);
    abandon_allowed = 1;
    do begin
      wait_cycles(500);
      read8(REG_STATUS, status);
      count++;
    end while (((status & 'h0B) != 0 || drv_slot || slot_processed < slot_count) && count < 200);
    if (count >= 200)
      fail($sformatf("chip not idle after stop, STATUS %02h", status));
    if (frame_open)
      frame_close();
  endtask

  task automatic chip_reset();
    for (int e = 0; e < 4; e++)
      events_read[e] = 0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    drive_exempt = 1;
    wait_cycles(20);
    rst_n = 1'b1;
    mirror_reset();
    model_init();
    wait_cycles(20);
    drive_exempt = 0;
  endtask

  task automatic configure(input bit bench_table = 1);
    byte unsigned table_bytes [$];
    int version;
    read8(REG_VERSION, version);
    num_lanes = version >> 4;
    if (num_lanes < 3 || num_lanes > 5) begin
      fail($sformatf("VERSION reads %02h", version));
      num_lanes = 4;
    end
    num_freq = 2 * num_lanes;
    mirror_reset();
    if (bench_table) begin
      for (int f = 0; f < num_freq; f++) begin
        table_bytes.push_back(byte'(BENCH_INC[f]));
        table_bytes.push_back(byte'(BENCH_INC[f] >> 8));
      end
      write_bytes(REG_FREQ_INC, table_bytes);
    end

    // threshold, shifts, noise, hop margin, tracking, rescans
    write_bytes(REG_TOUCH_THRESHOLD, '{8'hD0, 8'h07, 8'h47, 8'h02, 8'hFF, 8'h08, 8'h00, 8'h10, 8'h30, 8'h00, 8'h07, 8'h02});
    write8(REG_IRQ_MASK, IRQ_FRAME);
  endtask

  task automatic start_scan();
    write8(REG_CTRL, 'h21);
    abandon_allowed = 0;
  endtask

  task automatic read_perf(output longint values [8]);
    byte unsigned data [$];
    read_bytes(REG_PERF, 20, data);
    values[0] = longint'(data[0]) | (longint'(data[1]) << 8) | (longint'(data[2]) << 16) | (longint'(data[3]) << 24);
    values[1] = longint'(data[4]) | (longint'(data[5]) << 8) | (longint'(data[6]) << 16) | (longint'(data[7]) << 24);
    for (int k = 0; k < 6; k++)
      values[2 + k] = longint'(data[8 + 2 * k]) | (longint'(data[9 + 2 * k]) << 8);
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================

  task automatic finish_run();
    if (frame_open && frame_drive_slots >= GROUPS && !abandon_allowed)
      frame_close();
    reports_match();
    if (expected_q.size() > 0)
      fail($sformatf("%0d expected reports were never read, first: %s", expected_q.size(), report_text(expected_q[0])));
    if (popped_q.size() > 0)
      fail($sformatf("%0d reports read that the model does not expect, first: %s", popped_q.size(), report_text(popped_q[0])));
    $display("SUMMARY test %s: %0d slots, %0d frames, %0d reports compared, %0d errors, %0.0f us", test_name,
             slot_count, frames_done, reports_compared, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Full load runs from the second to the fifth listen slot's drv_slot, the
  // three frames after the seeding frame.  Power analysis of this run is
  // averaged over that window, so both times are printed as figures.
  realtime load_start_ns = 0.0;
  realtime load_end_ns = 0.0;

  task automatic test_workload();
    int value;
    longint perf [8];
    longint sent;
    int frames;
    real msps;
    chip_reset();
    configure();

    // full-load window
    fork
      begin
        wait_listen(2);
        load_start_ns = $realtime;
        $display("FIGURE load_start_ns %0.1f", load_start_ns);
        wait_listen(5);
        load_end_ns = $realtime;
        $display("FIGURE load_end_ns %0.1f", load_end_ns);
      end
    join_none

    finger_set(0, 8.3, 4.6, 1400.0);
    finger_set(1, 30.5, 12.2, 1200.0);
    finger_set(2, 20.2, 22.7, 1400.0);
    finger_set(3, 40.6, 27.4, 1300.0);
    start_scan();
    read8(REG_STATUS, value);
    check((value & 'h05) == 'h05, $sformatf("STATUS %02h in the first frame, expected busy and seeding pending", value));
    for (int frame = 0; frame < 3; frame++) begin
      wait_frame(1);
      read8(REG_STATUS, value);
      check((value & 'h04) == 0, $sformatf("STATUS %02h, seeding still pending after frame %0d", value, frame + 1));
      for (int k = 0; k < 4; k++)
        finger_x[k] += (k % 2 == 0) ? 0.35 : -0.4;
      fingers_apply();
    end

    // The lanes are empty between a listen slot's readout and the first drive
    // slot. Frame 4's reports are read after that window at listen slot 5.
    while (!(slot_group[slot_count % RING] == 15 && !drv_slot && slot_processed >= slot_count))
      @(posedge clk);
    wait_cycles(750);
    sent = samples_sent;
    frames = frames_done;
    read_perf(perf);
    check(perf[4] == frames, $sformatf("PERF_FRAMES %0d, %0d frames completed at the pads", perf[4], frames));
    msps = (perf[1] == 0) ? 0.0 : 115.2 * real'(perf[0]) / real'(perf[1]);
    check(perf[0] == sent, $sformatf("PERF_SAMPLES %0d, bench sent %0d samples in slots", perf[0], sent));
    wait_frame(1);
    read8(REG_STATUS, value);
    check((value & 'h04) == 0 && frames == 4, $sformatf("STATUS %02h after frame %0d, expected no seeding after frame 4",
                                                       value, frames));
    stop_and_idle();
    drain_reports();
    read_perf(perf);
    $display("FIGURE demod_msps %0.2f", msps);
    $display("FIGURE image_cycles %0d", perf[3]);
    note($sformatf("PERF samples %0d work %0d image last %0d max %0d frames %0d rescans %0d hops %0d dropped %0d",
                   perf[0], perf[1], perf[2], perf[3], perf[4], perf[5], perf[6], perf[7]));
    check(msps >= 57.6, $sformatf("demod_msps %0.2f below 57.6", msps));
    check(perf[3] > 0 && perf[3] <= 1600, $sformatf("PERF_IMAGE_MAX %0d outside 1..1600", perf[3]));
    check(perf[2] > 0 && perf[2] <= perf[3], $sformatf("PERF_IMAGE_LAST %0d above PERF_IMAGE_MAX %0d", perf[2], perf[3]));
    check(perf[4] == frames_done, $sformatf("PERF_FRAMES %0d, model %0d frames", perf[4], frames_done));
    check(perf[5] == model_rescans, $sformatf("PERF_RESCANS %0d, expected %0d", perf[5], model_rescans));
    check(perf[6] == model_hops, $sformatf("PERF_HOPS %0d, expected %0d", perf[6], model_hops));
    check(perf[7] == 0, $sformatf("PERF_DROPPED %0d", perf[7]));
    check(reports_compared >= 12, $sformatf("only %0d reports compared", reports_compared));
    check(load_start_ns > 0.0 && load_end_ns > load_start_ns,
          $sformatf("full-load window %0.1f to %0.1f ns incomplete", load_start_ns, load_end_ns));
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic test_idle();
    longint perf [8];
    int value;
    int rises;
    chip_reset();
    configure();
    start_scan();
    wait_frame(1);
    finger_set(0, 12.4, 7.3, 1400.0);
    finger_set(1, 33.6, 19.5, 1300.0);
    wait_frame(0);
    stop_and_idle();
    read_perf(perf);
    check(perf[0] == samples_sent,
          $sformatf("PERF_SAMPLES %0d after stop, bench sent %0d samples in issued slots", perf[0], samples_sent));

    // reports are read with the root gate closed
    write8(REG_IRQ_MASK, IRQ_REPORT);
    rises = slot_count;
    wait_cycles(1500);
    check(slot_count == rises && !drv_slot, "a slot was issued in stop mode");
    check(host_irq === 1'b1, "host_irq low with reports waiting in idle");
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_REPORT) != 0, $sformatf("IRQ_STATUS %02h without report pending", value));
    read8(REG_REPORT_COUNT, value);
    check(value == model_fifo && value == 2, $sformatf("REPORT_COUNT %0d in idle, expected %0d", value, model_fifo));
    repeat (value)
      pop_report();
    wait_cycles(20);
    check(host_irq === 1'b0, "host_irq still high after the report FIFO was emptied");
    expect8(REG_REPORT_COUNT, 0, "idle");
    expect8(REG_ID, 'hF5, "idle");
    read8(REG_STATUS, value);
    check((value & 'h0B) == 0, $sformatf("STATUS %02h in idle", value));
    wait_cycles(1000);
    check(slot_count == rises, "a slot was issued in stop mode");

    // With CTRL.sync a frame waits for pnl_vsync, and every slot for its own
    // pnl_hsync in the sweeps below.
    write8(REG_IRQ_MASK, IRQ_FRAME);
    write8(REG_CTRL, 'h05);
    wait_cycles(1500);
    check(slot_count == rises, "a slot was issued with CTRL.sync before pnl_vsync");
    hsync_pulse();
    wait_cycles(1500);
    check(slot_count == rises, "a slot was issued on pnl_hsync alone");

    // pnl_hsync close to the end of a drive window
    sync_sweep(2, '{12, 13, 14, 15, 16}, '{20, 21, 22, 23, 24}, 0);
    sync_sweep(3, '{13}, '{22}, 1);
    sync_sweep(8, '{14}, '{21}, 0);
  endtask

  int hsync_count = 0;

  task automatic hsync_pulse();
    pnl_hsync = 1'b1;
    hsync_count++;
    if (trace)
      $display("TRACE %0.1f ns: pnl_hsync %0d", $realtime, hsync_count);
    repeat (3)
      @(posedge clk);
    pnl_hsync = 1'b0;
  endtask

  task automatic sync_frame_start();
    hsync_pulse();
    wait_cycles(20);
    pnl_vsync = 1'b1;
    wait_cycles(3);
    pnl_vsync = 1'b0;
    wait_group(15);
    wait_group(0);
    @(posedge clk);
  endtask

  // Sync mode at N = sets, one pnl_hsync for each drive slot after the
  // first, lead clk cycles before the running slot's drive window ends (its
  // drv_slot rise plus N x 576). A slot that started after a gap ends its
  // drive window at its last mid-set, one that followed back to back 8 cycles
  // after it, so the leads of each kind are given apart. Lead 4 makes a gap
  // and lead 30 a back-to-back start, to reach the kind that is wanted next.
  task automatic sync_sweep(input int sets, input int after_gap [$], input int back_to_back [$],
                            input bit back_to_back_first);
    int rises;
    int waited;
    int lead;
    bit stalled = 0;
    write8(REG_SLOT_SETS, sets);
    write8(REG_CTRL, 'h05);
    abandon_allowed = 0;
    sync_frame_start();
    while ((after_gap.size() > 0 || back_to_back.size() > 0) && !stalled) begin
      bit chained = slot_back_to_back;
      bit placed = 1;
      string start = chained ? "back-to-back" : "first";
      if (chained && back_to_back.size() > 0 && (back_to_back_first || after_gap.size() == 0)) begin
        lead = back_to_back.pop_front();
      end else if (!chained && after_gap.size() > 0 && (!back_to_back_first || back_to_back.size() == 0)) begin
        lead = after_gap.pop_front();
      end else begin
        lead = chained ? 4 : 30;
        placed = 0;
      end
      rises = slot_count;
      while (cycle < slot_rise_cycle + sets * 576 - lead)
        @(posedge clk);
      check(slot_count == rises, $sformatf("a slot rose before its pnl_hsync, N %0d", sets));
      hsync_pulse();
      waited = 0;
      while (slot_count == rises && waited < 2 * 576 + lead) begin
        @(posedge clk);
        waited++;
      end
      if (slot_count == rises) begin
        hsync_pulse();
        waited = 0;
        while (slot_count == rises && waited < 3 * 576) begin
          @(posedge clk);
          waited++;
        end
      end
      if (slot_count == rises) begin
        fail($sformatf("sync mode stalled after group %0d at N %0d, pnl_hsync %0d cycles before the end of its %s drive window",
                       slot_group[rises % RING], sets, lead, start));
        stalled = 1;
      end else if (placed || trace) begin
        note($sformatf("sync N %0d, lead %0d in a %s slot: next slot %0d cycles after pnl_hsync", sets, lead, start,
                       waited));
      end
      @(posedge clk);
      if (!stalled && slot_group[slot_count % RING] == GROUPS - 1) begin
        wait_frame(1);
        rises = slot_count;
        hsync_pulse();
        wait_cycles(1500);
        check(slot_count == rises, "a new frame started on pnl_hsync without pnl_vsync");
        if (after_gap.size() > 0 || back_to_back.size() > 0)
          sync_frame_start();
      end
    end

    // a stalled driver control needs a core reset
    if (stalled) begin
      drive_exempt = 1;
      abandon_allowed = 1;
      write8(REG_CTRL, 'h10);
      void_slots_in_flight();
      model_seed_all(1);
      drive_freq = 0;
      wait_cycles(200);
      drive_exempt = 0;
    end
    stop_and_idle();
    drain_reports();
  endtask

  // ==========================================================================
  // Run: doze
  // ==========================================================================

  task automatic test_doze();
    int value;
    int node = CHANNELS * 4 + 108;
    chip_reset();
    configure();
    write8(REG_SLOT_SETS, 4);
    write8(REG_DOZE_GROUP, 12);
    write8(REG_IRQ_MASK, IRQ_DOZE);
    write8(REG_CTRL, 2);

    // a group above 9 acts as 9, a new group takes effect at the next frame
    repeat (2)
      @(posedge drv_slot);
    write8(REG_DOZE_GROUP, 4);
    repeat (3)
      @(posedge drv_slot);
    wait_cycles(2000);
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_DOZE) == 0 && host_irq === 1'b0, $sformatf("doze_touch before any touch, IRQ_STATUS %02h", value));

    // a single node at 90 degrees of phase
    touch[node] = 1400.0;
    wait_irq(12000, "doze_touch");
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_DOZE) != 0, $sformatf("IRQ_STATUS %02h without doze_touch", value));
    expect16(REG_DOZE_NODE, node, "DOZE_NODE");
    check(doze_node_expected == node, $sformatf("model saw the doze touch at node %0d", doze_node_expected));
    check(doze_quadrature_ratio >= 8, "the doze node is not near 90 degrees, so Q is not exercised");
    write8(REG_IRQ_STATUS, IRQ_DOZE);
    wait_cycles(20);
    check(host_irq === 1'b0, "host_irq high after doze_touch was cleared");
    touch[node] = 0.0;
    stop_and_idle();
    check(doze_slots >= 6, $sformatf("only %0d doze slots", doze_slots));

    // A scan frame whose slots carry a tone at a frequency that doze leaves
    // off is stopped in group 5, so the last slot judged before doze is noisy.
    chip_reset();
    configure();
    write8(REG_DOZE_GROUP, 4);
    write8(REG_NOISE_SHIFT, 7);
    tone_frame = listen_count + 2;
    start_scan();
    wait_frame(1);
    wait_listen(tone_frame);
    write8(REG_NOISE_THRESHOLD, 'h20);
    wait_group(5);
    stop_and_idle();
    tone_frame = -1;
    check(last_judged_noisy, "the last scan slot before doze was not noisy");

    // doze after it accepts its slot, and a finger on the group wakes it
    write8(REG_IRQ_STATUS, 'hFF);
    write8(REG_IRQ_MASK, IRQ_DOZE);
    finger_set(0, 20.4, 13.2, 1400.0);
    write8(REG_CTRL, 2);
    wait_irq(12000, "doze_touch after a noisy scan slot");
    expect16(REG_FRAME_REJECT, 0, "FRAME_REJECT in doze after a noisy scan slot");
    read16(REG_DOZE_NODE, value);
    check(value == doze_node_expected && doze_node_expected >= CHANNELS * 4 && doze_node_expected < CHANNELS * 5,
          $sformatf("DOZE_NODE %0d, model %0d", value, doze_node_expected));
    stop_and_idle();
  endtask

  // ==========================================================================
  // Run: bist
  // ==========================================================================

  task automatic test_bist();
    int value;
    longint started;
    real start_ns;
    real done_ns;
    chip_reset();
    configure();
    start_scan();
    wait_frame(1);
    finger_set(0, 22.3, 9.6, 1400.0);

    // a start during traffic is refused
    wait_group(3);
    write8(REG_BIST_CTRL, 1);
    read8(REG_BIST_STATUS, value);
    check(value == 'h04, $sformatf("BIST_STATUS %02h after a start during traffic, expected 04", value));
    write8(REG_BIST_STATUS, 'h04);
    expect8(REG_BIST_STATUS, 0, "refused cleared");
    wait_frame(1);
    check(reports_compared == 1, "finger not reported before BIST");
    stop_and_idle();

    // March C- over every macro
    write8(REG_IRQ_MASK, IRQ_BIST);
    @(posedge clk);
    start_ns = $realtime;
    fork
      begin
        @(posedge host_irq);
        done_ns = $realtime - start_ns;
      end
    join_none
    write8(REG_BIST_CTRL, 1);
    started = cycle;
    read8(REG_BIST_STATUS, value);
    check((value & 'h02) != 0, $sformatf("BIST_STATUS %02h, BIST not busy after start", value));
    read8(REG_STATUS, value);
    check((value & 'h02) != 0, $sformatf("STATUS %02h, BIST busy bit low", value));
    wait_irq(200000, "bist_done");
    check(cycle - started >= 10 * 512 - 32, $sformatf("BIST done after %0d cycles, March C- needs 5120", cycle - started));
    note($sformatf("BIST took %0d clk cycles", cycle - started));
    read8(REG_BIST_STATUS, value);
    check(value == 'h01, $sformatf("BIST_STATUS %02h after BIST, expected 01", value));
    expect16(REG_BIST_FAIL, 0, "BIST_FAIL");
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_BIST) != 0, $sformatf("IRQ_STATUS %02h without bist_done", value));
    write8(REG_IRQ_STATUS, IRQ_BIST | IRQ_FRAME);
    model_seed_all(0);
    read8(REG_STATUS, value);
    check(value == 'h04 | (drive_freq << 4), $sformatf("STATUS %02h after BIST, expected seeding pending only", value));

    // the seeding frame reports nothing, a new finger afterwards is reported
    write8(REG_IRQ_MASK, IRQ_FRAME);
    start_scan();
    wait_frame(1);
    check(reports_compared == 1 && model_fifo == 0, "reports after BIST in the seeding frame");
    finger_set(1, 36.7, 24.2, 1300.0);
    wait_frame(1);
    check(reports_compared == 2 && events_read[EVENT_DOWN] == 2,
          $sformatf("%0d reports compared, expected the new finger's down as the second", reports_compared));
    stop_and_idle();

    // rst_n in the last cycles of a run, timed from the first run's host_irq,
    // leaves nothing behind: the next start runs a whole March C- (2.2, 4.9)
    for (int attempt = 0; attempt < 3; attempt++) begin
      write8(REG_IRQ_MASK, IRQ_BIST);
      @(posedge clk);
      start_ns = $realtime;
      write8(REG_BIST_CTRL, 1);
      started = cycle;
      read8(REG_BIST_STATUS, value);
      check(value == 'h02, $sformatf("BIST_STATUS %02h right after a start, expected busy only", value));
      if (attempt == 2)
        break;
      #(start_ns + done_ns - (1.5 + real'(attempt)) * period_ns - $realtime);
      chip_reset();
      expect8(REG_BIST_STATUS, 0, "BIST_STATUS after rst_n at the end of a run");
      expect8(REG_IRQ_STATUS, 0, "IRQ_STATUS after rst_n at the end of a run");
    end
    wait_irq(200000, "bist_done");
    check(cycle - started >= 10 * 512 - 32, $sformatf("BIST done after %0d cycles, March C- needs 5120", cycle - started));
    expect8(REG_BIST_STATUS, 'h01, "BIST_STATUS after a run");
  endtask

  // ==========================================================================
  // Run: spi
  // ==========================================================================

  task automatic test_spi();
    byte unsigned data [$];
    byte unsigned table_bytes [$];
    int value;
    int reset_values [128];
    longint perf [8];
    longint last_samples = 0;
    chip_reset();

    // reset values over the whole map, with the address wrapping
    for (int a = 0; a < 128; a++)
      reset_values[a] = 0;
    reset_values[REG_ID] = 'hF5;
    reset_values[REG_SLOT_SETS] = 'h02;
    reset_values[REG_LINK_CTRL] = 'h0F;
    reset_values[REG_TOUCH_THRESHOLD + 1] = 'h01;
    reset_values[REG_SHIFTS] = 'h40;
    reset_values[REG_NOISE_SHIFT] = 'h02;
    reset_values[REG_NOISE_THRESHOLD] = 'h10;
    reset_values[REG_NOISY_COUNT] = 'h08;
    reset_values[REG_HOP_MARGIN + 1] = 'h01;
    reset_values[REG_TRACK_DISTANCE] = 'h30;
    reset_values[REG_Z_SHIFT] = 'h04;
    reset_values[REG_RESCAN_LIMIT] = 'h02;
    read8(REG_VERSION, value);
    check(value == 'h41, $sformatf("VERSION %02h, expected 41", value));
    num_lanes = (value >> 4 >= 3 && value >> 4 <= 5) ? value >> 4 : 4;
    num_freq = 2 * num_lanes;
    reset_values[REG_VERSION] = value;
    for (int f = 0; f < num_freq; f++) begin
      reset_values[REG_FREQ_INC + 2 * f] = RESET_INC[f] & 'hFF;
      reset_values[REG_FREQ_INC + 2 * f + 1] = RESET_INC[f] >> 8;
    end
    read_bytes(REG_STATUS + 1, 128, data);
    for (int k = 0; k < 128; k++) begin
      int a = (REG_STATUS + 1 + k) & 'h7F;
      int mask = (a == REG_STATUS) ? 'hFB : 'hFF;
      if ((data[k] & mask) != (reset_values[a] & mask))
        fail($sformatf("reset value of %02h is %02h, expected %02h", a, data[k], reset_values[a]));
    end

    // read and write of every configuration register
    write_bytes(REG_TOUCH_THRESHOLD, '{8'h5A, 8'h33, 8'hC3, 8'h05, 8'hA5, 8'h3C, 8'h12, 8'h34, 8'h56, 8'h78, 8'h0B, 8'h01});
    read_bytes(REG_TOUCH_THRESHOLD, 12, data);
    check(data[0] == 'h5A && data[1] == 'h33, "TOUCH_THRESHOLD read back");
    check(data[2] == 'hC3, "SHIFTS read back");
    check(data[3] == 'h05, "NOISE_SHIFT read back");
    check(data[4] == 'hA5 && data[5] == 'h3C, "NOISE_THRESHOLD, NOISY_COUNT read back");
    check(data[6] == 'h12 && data[7] == 'h34 && data[8] == 'h56 && data[9] == 'h78, "HOP_MARGIN, TRACK_DISTANCE read back");
    check(data[10] == 'h0B && data[11] == 'h01, "Z_SHIFT, RESCAN_LIMIT read back");
    write8(REG_IRQ_MASK, 'h7E);
    expect8(REG_IRQ_MASK, 'h7E, "IRQ_MASK");
    write8(REG_DOZE_GROUP, 7);
    expect8(REG_DOZE_GROUP, 7, "DOZE_GROUP");

    // clamps
    write8(REG_SLOT_SETS, 1);
    expect8(REG_SLOT_SETS, 2, "SLOT_SETS written 1");
    write8(REG_SLOT_SETS, 0);
    expect8(REG_SLOT_SETS, 2, "SLOT_SETS written 0");
    write8(REG_SLOT_SETS, 17);
    expect8(REG_SLOT_SETS, 16, "SLOT_SETS written 17");
    write8(REG_SLOT_SETS, 31);
    expect8(REG_SLOT_SETS, 16, "SLOT_SETS written 31");
    write8(REG_SLOT_SETS, 9);
    expect8(REG_SLOT_SETS, 9, "SLOT_SETS written 9");
    write8(REG_DRV_FREQ, 12);
    expect8(REG_DRV_FREQ, num_freq - 1, "DRV_FREQ written 12");
    write8(REG_DRV_FREQ, 3);
    expect8(REG_DRV_FREQ, 3, "DRV_FREQ written 3");

    // read-only, unused and absent table entries ignore writes
    write8(REG_ID, 'h00);
    expect8(REG_ID, 'hF5, "ID after a write");
    write8(REG_STATUS, 'hFF);
    read8(REG_STATUS, value);
    check((value & 'h0B) == 0, $sformatf("STATUS %02h after a write", value));
    write16(REG_FREQ_INC + 2 * num_freq, 'h1234);
    expect16(REG_FREQ_INC + 2 * num_freq, 0, "FREQ_INC beyond the lanes");
    write8('h3A, 'h55);
    expect8('h3A, 0, "unused address");
    write8('h7F, 'h55);
    read_bytes('h7F, 3, data);
    check(data[0] == 0 && data[1] == 'hF5 && data[2] == value_of_version(), "address wrap from 7F to 00");
    write8(REG_LINK_ERR, 'hFF);
    expect8(REG_LINK_ERR, 0, "LINK_ERR written 1s without errors");
    write8(REG_LINK_CLOCK, 'hFF);
    expect8(REG_LINK_CLOCK, 0, "LINK_CLOCK written 1s with every clock running");
    write16(REG_FREQ_INC, 'hBEEF);
    expect16(REG_FREQ_INC, 'hBEEF, "FREQ_INC[0]");

    // traffic on a table whose phases reach every quarter-wave entry
    chip_reset();
    configure(0);
    for (int f = 0; f < num_freq; f++) begin
      table_bytes.push_back(byte'(1200 + 460 * f));
      table_bytes.push_back(byte'((1200 + 460 * f) >> 8));
    end
    write_bytes(REG_FREQ_INC, table_bytes);
    start_scan();
    read8(REG_CTRL, value);
    check(value == 'h01, $sformatf("CTRL %02h after writing 21, perf_clear must read 0", value));
    for (int k = 0; k < 6; k++) begin
      longint sent_before = samples_sent;
      read_perf(perf);
      check(perf[0] >= last_samples, $sformatf("PERF_SAMPLES went back from %0d to %0d", last_samples, perf[0]));
      check(perf[0] <= samples_sent && perf[0] + 200 >= sent_before,
            $sformatf("PERF_SAMPLES %0d, bench sent %0d before and %0d after the read", perf[0], sent_before, samples_sent));
      last_samples = perf[0];
      read8(REG_STATUS, value);
      check((value & 'h01) != 0, $sformatf("STATUS %02h, scheduler not busy in scan", value));
      check((value >> 4) == drive_freq, $sformatf("STATUS drive frequency %0d, expected %0d", value >> 4, drive_freq));
      wait_cycles(400);
    end

    // frame_done is sticky until a 1 is written, and drives host_irq
    wait_irq(80000, "frame_done");
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_FRAME) != 0, $sformatf("IRQ_STATUS %02h without frame_done", value));
    write8(REG_IRQ_STATUS, 'h00);
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_FRAME) != 0, "frame_done cleared by writing 0");
    check(host_irq === 1'b1, "host_irq fell without a clear");
    write8(REG_IRQ_STATUS, IRQ_FRAME);
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_FRAME) == 0, "frame_done not cleared by writing 1");
    wait_cycles(10);
    check(host_irq === 1'b0, "host_irq high after frame_done was cleared");
    frames_seen++;

    // perf_clear during traffic
    write8(REG_CTRL, 'h21);
    read_perf(perf);
    check(perf[4] == 0 && perf[0] < 2000, $sformatf("PERF after perf_clear: samples %0d frames %0d", perf[0], perf[4]));
    stop_and_idle();
    drain_reports();
  endtask

  function automatic int value_of_version();
    return (num_lanes << 4) | 1;
  endfunction

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  function automatic void void_slots_in_flight();
    for (int id = slot_processed + 1; id <= slot_count; id++)
      slot_bad[id % RING] |= 'h10;
  endfunction

  longint samples_mark = 0;
  longint sent_mark = 0;

  task automatic link_reset_pulse(input int link, input int lead, input int delay = 500);
    longint perf [8];
    wait_group(2 + 2 * link);
    wait_cycles(delay);
    link_reset_window = 1;
    if (link == 0) begin
      drive_exempt = 1;
      abandon_allowed = 1;
    end
    write8(REG_LINK_CTRL, 'h0F | (16 << link));
    if (link == 0)
      void_slots_in_flight();
    model_loose = 1;
    slot_suspect[slot_count % RING] = 'hF;
    slot_suspect[(slot_count + RING - 1) % RING] = 'hF;
    if (link == 0) begin
      wait_cycles(300);
      check(drv_slot == 1'b0 && drv_grp == 4'd0 && drv_freq == 4'd0,
            $sformatf("drv_* %0d/%0d/%0d while link 0 is in reset", drv_slot, drv_grp, drv_freq));
      wait_cycles(1500);
      check(drv_slot == 1'b0, "drv_slot rose with link 0 in reset");
      read_perf(perf);
      samples_mark = perf[0];
      sent_mark = samples_sent;
    end

    // release early in the slot's last set; the next strobe opens the next
    // slot, which must then be valid for the link
    while (link_pos[link] != lead)
      @(posedge link_clk[link] or posedge link_clk[0]);
    write8(REG_LINK_CTRL, 'h0F);
    link_reset_window = 0;
    suspect_rises = 2;
    if (link != 0)
      valid_next = 1;
    if (link == 0) begin
      drive_exempt = 0;
      @(posedge drv_slot);
      check(drv_grp == 15, $sformatf("first slot after the link 0 reset has drv_grp %0d", drv_grp));
      abandon_allowed = 0;
    end
  endtask

  task automatic test_resets();
    int value;
    int first_slot;
    bit fell;
    longint perf [8];
    byte unsigned data [$];
    byte unsigned receive [$];
    chip_reset();
    configure();
    link0_reset_sweep();
    finger_set(0, 9.4, 6.6, 1400.0);
    wait_frame(0, 0);

    // core reset in mid-frame with a report waiting
    wait_group(4);
    wait_cycles(300);
    drive_exempt = 1;
    abandon_allowed = 1;
    write8(REG_CTRL, 'h11);
    void_slots_in_flight();
    model_seed_all(1);
    drive_freq = 0;
    first_slot = slot_count + 1;
    fell = 0;
    for (int k = 0; k < 200; k++) begin
      @(posedge clk);
      if (!drv_slot)
        fell = 1;
    end
    check(fell, "drv_slot stayed high through a core reset");
    read_bytes(REG_REPORT_DATA, 6, data);
    check(data[0] == 0 && data[1] == 0 && data[5] == 0, "report read right after a core reset is not empty");
    expect8(REG_REPORT_COUNT, 0, "REPORT_COUNT after core reset");
    expect8(REG_CTRL, 'h01, "CTRL after core reset");
    expect16(REG_TOUCH_THRESHOLD, 2000, "TOUCH_THRESHOLD kept through core reset");
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_FRAME) != 0, $sformatf("IRQ_STATUS %02h, sticky frame_done lost in core reset", value));
    write8(REG_IRQ_STATUS, IRQ_FRAME);
    drive_exempt = 0;
    wait (slot_count >= first_slot);
    check(slot_group[first_slot % RING] == 15,
          $sformatf("first slot after core reset has drv_grp %0d", slot_group[first_slot % RING]));
    abandon_allowed = 0;

    // the seeding frame absorbs the finger, a moved finger is then reported
    wait_frame(1);
    check(reports_compared == 0, $sformatf("%0d reports compared after the seeding frame", reports_compared));
    finger_set(0, 30.3, 20.6, 1400.0);
    wait_frame(1);
    check(reports_compared == 1, "moved finger not reported after core reset");

    // SPI frame cut by spi_cs_n, then a frame at once
    spi_frame('{byte'(REG_TOUCH_THRESHOLD), 8'h34, 8'h12}, receive, 3);
    mirror_byte(REG_TOUCH_THRESHOLD, 'h34);
    spi_frame('{byte'('h80 | REG_TOUCH_THRESHOLD), 8'h00, 8'h00, 8'h00}, receive, 0, 10.0);
    check(receive[1] == 0 && receive[2] == 'h34 && receive[3] == 'h07,
          $sformatf("TOUCH_THRESHOLD %02h%02h after a cut frame, expected 0734", receive[3], receive[2]));
    write16(REG_TOUCH_THRESHOLD, 2000);

    // each link reset alone
    finger_lift(0);
    write8(REG_LINK_ERR, 'hFF);
    for (int link = 1; link < 4; link++)
      link_reset_pulse(link, 4 * link);
    link_reset_pulse(0, 10);
    wait_frame(1);

    // Link 0 reset again, now in group 1's readout: its last samples are in
    // about 320 cycles after group 2's drv_slot rises, and the write lands
    // near 470, with group 2's first samples waiting in the link FIFOs. The
    // back ends must drop those, so the listen slot after the reset is whole
    // on every link and every sample sent from then on is retired.
    link_reset_pulse(0, 10, 280);
    wait_frame(1);
    expect8(REG_LINK_ERR, 0, "LINK_ERR after link resets");
    expect8(REG_LINK_CTRL, 'h0F, "LINK_CTRL after link resets");
    stop_and_idle();
    drain_reports();
    read_perf(perf);
    check(perf[0] - samples_mark == samples_sent - sent_mark,
          $sformatf("PERF_SAMPLES grew by %0d after the link 0 reset in a readout, bench sent %0d samples in slots",
                    perf[0] - samples_mark, samples_sent - sent_mark));

    // Link 0 resets in mid drive slot on clean links. Each lands just after
    // the sets of links 1 to 3 begin, when the most of a set is still to come.
    write8(REG_LINK_ERR, 'hFF);
    write8(REG_IRQ_STATUS, 'hFF);
    write8(REG_IRQ_MASK, IRQ_FRAME);
    write8(REG_SLOT_SETS, 3);
    start_scan();
    link0_reset_in_slot(900, 700, 4);
    link0_reset_in_slot(1480, 1400, 5);
    link0_reset_in_slot(930, 1050, 2);
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_LINK_ERROR) == 0, $sformatf("IRQ_STATUS %02h, link_error after link 0 resets on clean links", value));
    stop_and_idle();
    drain_reports();

    // Link 0 reset just as link 1 begins group 1's first set, which follows
    // group 0 back to back while group 0 waits for its readout. With links 2
    // and 3 held in reset, link 1 alone writes the rest of that set for a
    // slot that is no longer open, one sample every 16 clk cycles. The write
    // lands about 48 nibbles after it starts, so 3 nibbles into link 1's set,
    // ahead of group 0's readout about 5 nibbles in.
    write8(REG_LINK_CTRL, 'hCF);
    start_scan();
    read_perf(perf);
    wait_group(1);
    while (link_pos[1] != 99)
      @(posedge link_clk[1]);
    link0_reset_clean(perf, 700, 2, "link 0 reset as link 1 begins the next slot's first set, links 2 and 3 in reset");
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_LINK_ERROR) == 0, $sformatf("IRQ_STATUS %02h, link_error after a link 0 reset with link 1 alone",
                                                   value));
    stop_and_idle();
    write8(REG_LINK_CTRL, 'h0F);
    drain_reports();
  endtask

  // A one-byte write started on a clk rising edge takes effect this many
  // cycles later.
  localparam int WRITE_CYCLES = 187;

  // Link 0 resets at N = 2 over the end of a slot, at offsets in clk cycles
  // from the slot's last sample at the pads. Readouts are launched 23
  // cycles after that sample for group 0's drive slot and 24 cycles after
  // it for a listen slot, so the steps take each launch cycle and the cycles
  // on either side. Each reset is released by the next write, about 200
  // cycles later, and the frame restarts with a listen slot, which a
  // listen step takes. A drive step lets that slot pass and takes group 0's
  // slot after it. The last frame restarted must complete clean.
  task automatic link0_reset_sweep();
    int     offsets [6] = '{22, 23, 23, 24, 24, 25};
    bit     drives [6] = '{1, 0, 1, 0, 1, 0};
    longint earlier [8];
    longint perf [8];
    longint span;
    int     value;
    int     slots;
    write8(REG_LINK_ERR, 'hFF);
    write8(REG_IRQ_STATUS, 'hFF);
    read_perf(earlier);

    // drv_slot rise to the last sample at the pads
    slots = slot_count;
    start_scan();
    wait (slot_count > slots);
    wait (slot_last_cycle[slot_count % RING] > 0);
    wait_cycles(64);
    span = slot_last_cycle[slot_count % RING] - slot_rise_cycle;

    for (int step = 0; step <= 6; step++) begin
      string  what = (step == 0) ? "the sweep's first listen slot"
                   : $sformatf("a link 0 reset %0d cycles after a %s slot's last sample", offsets[step - 1],
                               drives[step - 1] ? "drive" : "listen");
      int     waited = 0;
      longint rise;
      slots = slot_count;
      while (slot_count == slots && waited < 4608) begin
        @(posedge clk);
        waited++;
      end
      if (slot_count == slots) begin
        fail($sformatf("no slot issued within 4,608 clk cycles after %s", what));
        return;
      end
      if (step == 6)
        break;
      check(drv_grp == 15 || step == 0, $sformatf("first slot after %s has drv_grp %0d", what, drv_grp));

      // An overflow in the slot after a reset shows by the end of its sets.
      if (step > 0) begin
        wait_cycles(int'(slot_rise_cycle + span + offsets[step] - WRITE_CYCLES - 320 - cycle));
        read8(REG_LINK_ERR, value);
        if (value != 0) begin
          fail($sformatf("LINK_ERR %02h in the slot after %s", value, what));
          write8(REG_LINK_ERR, 'hFF);
        end
      end
      if (drives[step] && drv_grp == 15) begin
        slots = slot_count;
        wait (slot_count > slots);
      end
      check(drv_grp == (drives[step] ? 0 : 15),
            $sformatf("link 0 reset %0d of the sweep taken by a slot with drv_grp %0d", step, drv_grp));
      rise = slot_rise_cycle;

      wait_cycles(int'(rise + span + offsets[step] - WRITE_CYCLES - cycle));
      if (trace)
        $display("TRACE %0.1f ns: link 0 reset for %0d cycles after the last sample, due at %0.1f ns", $realtime,
                 offsets[step], $realtime + WRITE_CYCLES * period_ns);
      drive_exempt = 1;
      abandon_allowed = 1;
      write8(REG_LINK_CTRL, 'h1F);
      void_slots_in_flight();
      write8(REG_LINK_CTRL, 'h0F);
      drive_exempt = 0;
    end

    // The model sees the last abandoned frame when it takes the listen slot
    // that restarts it.
    wait (slot_processed >= slot_count);
    abandon_allowed = 0;
    wait_frame(1);
    read_perf(perf);
    read8(REG_LINK_ERR, value);
    check(value == 0 && perf[7] == earlier[7] && perf[5] == earlier[5] && perf[4] == earlier[4] + 1,
          $sformatf("link 0 resets over readout launches: LINK_ERR %02h, %0d samples dropped, %0d rescans, %0d frames",
                    value, perf[7] - earlier[7], perf[5] - earlier[5], perf[4] - earlier[4]));
    read16(REG_FRAME_REJECT, value);
    check(value == 0, $sformatf("FRAME_REJECT %03h after link 0 resets over readout launches", value));
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_LINK_ERROR) == 0,
          $sformatf("IRQ_STATUS %02h, link_error after link 0 resets over readout launches", value));
  endtask

  // Delay and hold are clk cycles from the drive slot's drv_slot rise to the
  // reset, and from there to its release, each write taking 200 of them. N
  // changes while link 0 is in reset, when no slot can be issued.
  task automatic link0_reset_in_slot(input int delay, input int hold, input int next_sets);
    longint earlier [8];
    string  what;
    what = $sformatf("link 0 reset %0d cycles into a slot at N %0d, held %0d", delay, cfg_slot_sets, hold);
    read_perf(earlier);
    do
      @(posedge drv_slot);
    while (drv_grp == 15);
    wait_cycles(delay - 200);
    link0_reset_clean(earlier, hold, next_sets, what);
  endtask

  // links held in reset stay held through link 0's reset
  task automatic link0_reset_clean(input longint earlier [8], input int hold, input int next_sets, input string what);
    int value;
    int kept = cfg_link_enable | (cfg_link_reset << 4);
    longint perf [8];
    drive_exempt = 1;
    abandon_allowed = 1;
    write8(REG_LINK_CTRL, kept | 'h10);
    void_slots_in_flight();
    write8(REG_SLOT_SETS, next_sets);
    wait_cycles(hold - 400);
    write8(REG_LINK_CTRL, kept);
    drive_exempt = 0;
    @(posedge drv_slot);
    check(drv_grp == 15, $sformatf("first slot after a link 0 reset has drv_grp %0d", drv_grp));
    abandon_allowed = 0;
    wait_cycles(2000);
    read8(REG_LINK_ERR, value);
    read_perf(perf);
    check(value == 0 && perf[7] == earlier[7] && perf[5] == earlier[5],
          $sformatf("%s: LINK_ERR %02h, %0d samples dropped, %0d rescans", what, value, perf[7] - earlier[7],
                    perf[5] - earlier[5]));
    write8(REG_LINK_ERR, 'hFF);
  endtask

  // ==========================================================================
  // Run: linkerr
  // ==========================================================================

  task automatic test_linkerr();
    int value;
    int listens;
    longint perf [8];
    longint rescans;
    chip_reset();
    configure();
    write8(REG_RESCAN_LIMIT, 1);
    start_scan();
    wait_frame(1);
    finger_set(0, 18.3, 16.4, 1400.0);

    // misplaced strobe, stopped clock and overflow in one frame
    error_kind[1] = GLITCH;
    error_group[1] = 3;
    error_kind[2] = STOP;
    error_group[2] = 6;
    error_kind[3] = FAST;
    error_group[3] = 8;
    wait_group(6);
    wait_cycles(600);
    read8(REG_LINK_CLOCK, value);
    check(value == 'h44, $sformatf("LINK_CLOCK %02h while link 2 is stopped, expected 44", value));

    // Flags are read once group 8's overflow on link 3 has been read out,
    // before the frame ends, so that link 2 can stop again from the next
    // listen slot on.
    wait_group(9);
    wait_cycles(800);
    check(error_kind[1] == 0 && error_kind[2] == 0 && error_kind[3] == 0, "link error plans still running in group 9");
    read8(REG_LINK_ERR, value);
    check((value & 'h02) != 0, $sformatf("LINK_ERR %02h, no framing error on link 1", value));
    check((value & 'h80) != 0, $sformatf("LINK_ERR %02h, no overflow on link 3", value));
    check((value & 'h79) == 0, $sformatf("LINK_ERR %02h flags a link without an error", value));
    read8(REG_LINK_CLOCK, value);
    check(value == 'h40, $sformatf("LINK_CLOCK %02h, expected 40 (link 2 stopped once)", value));
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_LINK_ERROR) != 0, $sformatf("IRQ_STATUS %02h without link_error", value));
    write8(REG_LINK_ERR, 'hFF);
    write8(REG_LINK_CLOCK, 'hF0);
    write8(REG_IRQ_STATUS, IRQ_LINK_ERROR);
    expect8(REG_LINK_ERR, 0, "LINK_ERR cleared");
    expect8(REG_LINK_CLOCK, 0, "LINK_CLOCK cleared");
    listens = listen_count + 1;
    fork
      begin
        wait_listen(listens);
        link_stop[2] = 1;
      end
    join_none
    wait_frame(1);
    model_loose = 1;
    read_perf(perf);
    check(perf[7] > 0, "PERF_DROPPED zero after an overflow");
    check(perf[5] >= 3, $sformatf("PERF_RESCANS %0d after three link errors", perf[5]));

    // link 2 stopped for a whole frame: every group rejected, link 0 still reports
    wait_frame(1);
    read16(REG_FRAME_REJECT, value);
    check(value == 'h3FF, $sformatf("FRAME_REJECT %03h with link 2 stopped, expected 3FF", value));
    read8(REG_LINK_CLOCK, value);
    check(value == 'h44, $sformatf("LINK_CLOCK %02h with link 2 stopped, expected 44", value));
    link_stop[2] = 0;
    suspect_next[2] = 2;

    // a missing strobe on links 0 and 3 costs one rescan each (3.3)
    read_perf(perf);
    rescans = perf[5];
    error_kind[0] = MISSING;
    error_group[0] = 5;
    error_kind[3] = MISSING;
    error_group[3] = 7;
    wait_frame(1);
    read16(REG_FRAME_REJECT, value);
    check(value == 0, $sformatf("FRAME_REJECT %03h after link 2 came back", value));
    check(error_kind[0] == 0 && error_kind[3] == 0, "missing strobe plans not applied");
    read8(REG_LINK_ERR, value);
    check((value & 'h09) == 'h09, $sformatf("LINK_ERR %02h after missing strobes on links 0 and 3", value));
    read_perf(perf);
    check(perf[5] >= rescans + 2, $sformatf("PERF_RESCANS went from %0d to %0d over two missing strobes", rescans, perf[5]));
    check(reports_compared >= 3, $sformatf("only %0d reports compared", reports_compared));
    stop_and_idle();
    drain_reports();

    // a stopped link 0 raises link0_stop
    write8(REG_LINK_CLOCK, 'hF0);
    write8(REG_IRQ_STATUS, 'hFF);
    write8(REG_IRQ_MASK, IRQ_LINK0_STOP);
    drive_exempt = 1;
    link_stop[0] = 1;
    wait_irq(2000, "link0_stop");
    read8(REG_LINK_CLOCK, value);
    check((value & 'h11) == 'h11, $sformatf("LINK_CLOCK %02h with link 0 stopped", value));
    link_stop[0] = 0;
    wait_cycles(200);
    read8(REG_LINK_CLOCK, value);
    check(value == 'h10, $sformatf("LINK_CLOCK %02h after link 0 restarted, expected 10", value));
    write8(REG_LINK_CLOCK, 'hF0);
    write8(REG_IRQ_STATUS, IRQ_LINK0_STOP);
    wait_cycles(20);
    check(host_irq === 1'b0, "host_irq high after link0_stop was cleared");
    drive_exempt = 0;

    // a stop while the slots in flight each lose one strobe on every link
    stop_after_missing(2, 0);
    stop_after_missing(3, 1);
  endtask

  // The strobe plans fire in group 1's slot, and the stop lands as it starts.
  // Then a scan frame at N = 2, or BIST, must find every link clean.
  task automatic stop_after_missing(input int sets, input bit bist);
    int value;
    longint perf [8];
    longint dropped;
    write8(REG_IRQ_MASK, IRQ_FRAME);
    write8(REG_SLOT_SETS, sets);
    for (int l = 0; l < 4; l++) begin
      error_kind[l] = MISSING;
      error_group[l] = 1;
    end
    start_scan();
    wait_group(1);
    stop_and_idle();
    drain_reports();
    wait_cycles(2000);
    read8(REG_LINK_ERR, value);
    check(value == 'h0F, $sformatf("LINK_ERR %02h after missing strobes on every link and a stop at N %0d, expected 0F",
                                   value, sets));
    read_perf(perf);
    dropped = perf[7];
    write8(REG_LINK_ERR, 'hFF);
    write8(REG_IRQ_STATUS, 'hFF);

    if (bist) begin
      write8(REG_IRQ_MASK, IRQ_BIST);
      write8(REG_BIST_CTRL, 1);
      wait_irq(200000, "bist_done");
      model_seed_all(0);
      write8(REG_IRQ_STATUS, IRQ_BIST);
      read_perf(perf);
      check(perf[7] == dropped, $sformatf("PERF_DROPPED went from %0d to %0d in BIST after a stop at N %0d", dropped,
                                          perf[7], sets));
    end else begin
      write8(REG_SLOT_SETS, 2);
      start_scan();
      wait_frame(1);
      stop_and_idle();
      drain_reports();
      read_perf(perf);
      check(perf[7] == 0 && perf[5] == 0, $sformatf("PERF_DROPPED %0d and PERF_RESCANS %0d in a frame after a stop at N %0d",
                                                   perf[7], perf[5], sets));
    end
    read8(REG_LINK_ERR, value);
    check(value == 0, $sformatf("LINK_ERR %02h on clean links after a stop at N %0d", value, sets));
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_LINK_ERROR) == 0, $sformatf("IRQ_STATUS %02h, link_error on clean links after a stop at N %0d",
                                                   value, sets));
  endtask

  // ==========================================================================
  // Run: links
  // ==========================================================================

  task automatic expect_seeding(input string what);
    int value;
    read8(REG_STATUS, value);
    check(((value >> 2) & 1) == model_seeding(), $sformatf("STATUS %02h %s, seeding pending expected %0d", value, what,
                                                           model_seeding()));
  endtask

  task automatic test_links();
    longint perf [8];
    int listens;

    // link 2 disabled from rst_n while every group is seeded, then enabled
    chip_reset();
    configure();
    write8(REG_LINK_CTRL, 'h0B);
    start_scan();
    wait_frame(1);
    expect_seeding("after a frame with link 2 disabled");
    stop_and_idle();

    // Link 3 disabled for a moment after its channels were seeded, while
    // its driver's gain rises by 30%. Its old baselines are stale, so every
    // group must seed it again.
    write8(REG_LINK_CTRL, 'h03);
    for (int c = 108; c < CHANNELS; c++)
      amplitude[c] *= 1.3;
    write8(REG_LINK_CTRL, 'h0B);
    expect_seeding("with link 3 enabled again");
    check(model_seeding(), "model: link 3 not marked for seeding");

    write8(REG_LINK_CTRL, 'h0F);
    expect_seeding("with link 2 enabled again");
    check(model_seeding(), "model: link 2 not marked for seeding");
    start_scan();
    wait_frame(1);
    expect_seeding("after the frame that seeds links 2 and 3");
    wait_frame(1);
    check(reports_compared == 0 && events_read[EVENT_DOWN] == 0,
          $sformatf("%0d touches reported with no finger after links 2 and 3 were enabled", events_read[EVENT_DOWN]));
    stop_and_idle();
    drain_reports();
    for (int c = 108; c < CHANNELS; c++)
      amplitude[c] /= 1.3;

    // Link 1 held in reset from rst_n counts as disabled: every slot is
    // valid, and finger 0 is seen on links 0, 2 and 3 alone. Once released,
    // link 1 is seeded, and its baselines from power-up show nothing.
    chip_reset();
    configure();
    write8(REG_RESCAN_LIMIT, 1);
    write8(REG_LINK_CTRL, 'h2F);
    listens = listen_count;
    fork
      begin
        wait_listen(listens + 2);
        finger_set(0, 35.4, 9.6, 1400.0);
        finger_set(1, 30.4, 21.2, 1300.0);
      end
    join_none
    start_scan();
    wait_frame(1);
    wait_frame(1);
    read_perf(perf);
    check(perf[5] == 0, $sformatf("PERF_RESCANS %0d with link 1 held in reset on clean links", perf[5]));
    expect16(REG_FRAME_REJECT, 0, "FRAME_REJECT with link 1 held in reset");
    check(events_read[EVENT_DOWN] == 2, $sformatf("%0d down reports with link 1 in reset, expected 2",
                                                  events_read[EVENT_DOWN]));
    expect_seeding("with link 1 in reset");
    stop_and_idle();
    finger_lift(0);
    write8(REG_LINK_CTRL, 'h0F);
    expect_seeding("with link 1 out of reset");
    start_scan();
    wait_frame(1);
    expect_seeding("after the frame that seeds link 1");
    check(events_read[EVENT_DOWN] == 2 && events_read[EVENT_UP] == 1,
          $sformatf("after link 1 left reset %0d down and %0d up reports in all, expected 2 and 1", events_read[EVENT_DOWN],
                    events_read[EVENT_UP]));
    read_perf(perf);
    check(perf[5] == 0, $sformatf("PERF_RESCANS %0d after link 1 left reset", perf[5]));
    stop_and_idle();
    drain_reports();
  endtask

  // ==========================================================================
  // Run: hop
  // ==========================================================================

  task automatic test_hop();
    int value;
    longint perf [8];
    int chosen;
    int difference;
    chip_reset();
    configure();
    write8(REG_NOISE_SHIFT, 0);
    write8(REG_RESCAN_LIMIT, 0);
    dc_listen = 2;

    // Group 4 loses a strobe in the hop frame and is rejected, so frame 3
    // carries it with the scales kept from the hop frame, under a finger
    // that landed in the hop frame.
    fork
      begin
        wait_listen(2);
        finger_set(0, 24.5, 13.2, 1400.0);
        error_kind[1] = MISSING;
        error_group[1] = 4;
      end
    join_none
    start_scan();
    wait_frame(1);
    wait_frame(1);
    check(hops_measured == 1, $sformatf("%0d hops measured at the pads, expected 1", hops_measured));
    check(model_reject == 'h010 && events_read[EVENT_DOWN] == 0, "group 4 not rejected in the hop frame");
    check(model_hops == 1, "the model expected no hop, so the interference did not force one");
    read8(REG_STATUS, value);
    check((value >> 4) == drive_freq, $sformatf("STATUS drive frequency %0d, expected %0d", value >> 4, drive_freq));

    // A DRV_FREQ write in frame 3 forces a hop at listen slot 4. From then
    // on every listen slot carries a noiseless DC pattern, and with
    // NOISE_SHIFT 0 each average is that slot's log power, so the sums are
    // known exactly. HOP_MARGIN equal to their difference keeps the forced
    // frequency at listen slot 4, and one less hops at listen slot 5 (4.3).
    hop_measure = 0;
    noise_amplitude = 0;
    dc_every = 1;
    dc_listen_sums(listen_plan);
    listen_plan_valid = 1;
    chosen = 0;
    for (int f = 1; f < num_freq; f++)
      if (listen_plan[f] < listen_plan[chosen])
        chosen = f;
    difference = listen_plan[2] - listen_plan[chosen];
    check(chosen != 2 && difference > 1, $sformatf("DC listen sums %p offer no hop from frequency 2", listen_plan));
    write16(REG_HOP_MARGIN, difference);
    write8(REG_DRV_FREQ, 2);
    fork
      begin
        wait_listen(4);
        finger_lift(0);
      end
    join_none
    wait_frame(1);
    check(events_read[EVENT_DOWN] == 1, "finger not reported in the frame that carries its group");
    wait_listen_decided(4);
    read8(REG_STATUS, value);
    check((value >> 4) == 2 && drive_freq == 2,
          $sformatf("drive frequency %0d (model %0d) after the forced hop, HOP_MARGIN %0d, expected 2",
                    value >> 4, drive_freq, difference));
    read_perf(perf);
    check(perf[6] == model_hops, $sformatf("PERF_HOPS %0d, expected %0d", perf[6], model_hops));
    hop_measure = 1;
    write16(REG_HOP_MARGIN, difference - 1);
    wait_listen_decided(5);
    read8(REG_STATUS, value);
    check((value >> 4) == chosen && drive_freq == chosen,
          $sformatf("drive frequency %0d (model %0d) with HOP_MARGIN one below the sum difference, expected %0d",
                    value >> 4, drive_freq, chosen));
    check(hops_measured == 2, $sformatf("%0d hops measured at the pads, expected 2", hops_measured));
    stop_and_idle();
    drain_reports();
    read_perf(perf);
    check(perf[6] == model_hops, $sformatf("PERF_HOPS %0d, expected %0d", perf[6], model_hops));

    // The hop from 6 to 2 raises some channels' raw values fourfold or more,
    // and those channels are carried like the others. A few nodes of
    // channels 36 and 108 have baselines under TOUCH_THRESHOLD at frequency
    // 6 and would exceed it on their scaled noise alone, so they must restart
    // from raw. Finger 0 lifted in the hop frame, which must give its up
    // report and no touch.
    check(frames_done == 4 && scales_fourfold > 0 && carry_restarted > 0,
          $sformatf("%0d frames, %0d channels scaled by 4 or more and %0d low baselines restarted in the hop from frequency 6 to 2, expected 4, some and some",
                    frames_done, scales_fourfold, carry_restarted));
    check(events_read[EVENT_DOWN] == 1 && events_read[EVENT_UP] == 1,
          $sformatf("hop from frequency 6 to 2 with no finger on the panel: %0d down and %0d up reports in all, expected 1 and 1",
                    events_read[EVENT_DOWN], events_read[EVENT_UP]));
  endtask

  // ==========================================================================
  // Run: rescan
  // ==========================================================================

  task automatic test_rescan();
    longint perf [8];
    int reports;
    int hopped;
    chip_reset();
    configure();
    write8(REG_NOISE_SHIFT, 4);
    hum_listen = 1;
    burst_group = 5;
    burst_frame = 2;
    dc_listen = 3;
    start_scan();

    // frame 2: the burst makes group 5 noisy, and finger 0 lands
    wait_listen(2);
    finger_set(0, 14.4, 7.3, 1400.0);
    wait_cycles(700);
    write8(REG_NOISE_THRESHOLD, 16);
    wait_frame(1);

    // frame 3 hops on its listen slot while finger 0 rests and finger 1 lands
    fork
      begin
        wait_listen(3);
        finger_set(1, 31.6, 19.4, 1300.0);
      end
    join_none
    wait_listen(3);
    wait_cycles(700);
    write_bytes(REG_NOISE_SHIFT, '{8'h00, 8'hFF});
    wait_frame(1);
    check(model_rescans == 1, $sformatf("model rescanned %0d slots in frame 2, expected only group 5", model_rescans));
    read_perf(perf);
    check(perf[5] == model_rescans, $sformatf("PERF_RESCANS %0d, expected %0d", perf[5], model_rescans));
    check(events_read[EVENT_DOWN] == 1 && reports_compared == 1, "finger 0 not reported down in frame 2");

    // Frame 4 hops by DRV_FREQ to the frequency that frame 3 chose, while
    // finger 0 lifts and finger 1 rests.
    wait_listen_decided(3);
    check(model_hops == 1 && drive_freq != 0, "the model expected no hop in frame 3");
    hopped = drive_freq;
    write8(REG_DRV_FREQ, hopped);
    fork
      begin
        wait_listen(4);
        finger_lift(0);
      end
    join_none
    wait_frame(1);
    check(events_read[EVENT_DOWN] == 2 && events_read[EVENT_MOVE] == 1,
          $sformatf("hop frame: %0d down and %0d move reports in all, expected 2 and 1", events_read[EVENT_DOWN],
                    events_read[EVENT_MOVE]));
    wait_frame(1);
    check(model_hops == 2 && drive_freq == hopped, $sformatf("frame 4 did not hop to frequency %0d", hopped));
    check(events_read[EVENT_UP] == 1 && events_read[EVENT_MOVE] == 2,
          $sformatf("hop frame with finger 0 lifted: %0d up and %0d move reports in all, expected 1 and 2",
                    events_read[EVENT_UP], events_read[EVENT_MOVE]));
    reports = reports_compared;
    wait_frame(1);
    check(reports_compared == reports + 1 && events_read[EVENT_MOVE] == 3 && events_read[EVENT_DOWN] == 2,
          $sformatf("%0d reports in the frame after finger 0 lifted, expected one move", reports_compared - reports));
    read_perf(perf);
    check(perf[6] == 2, $sformatf("PERF_HOPS %0d, expected 2", perf[6]));
    stop_and_idle();
    drain_reports();
    finger_through_fivefold_hop();
  endtask

  // The panel responds five times as strongly at frequency 2 as at 0, on
  // every channel. After rst_n, at N = 4, fingers 0 and 1 land in frame 2
  // and rest, DRV_FREQ = 2 is written in frame 2, so frame 3 hops, and in
  // frame 4 finger 0 rests while finger 1 lifts. RAW_SHIFT 10 keeps the
  // fingers below 65535.
  task automatic finger_through_fivefold_hop();
    int  first;
    int  compared;
    real low = 100.0;
    real high = 0.0;
    finger_lift(1);
    chip_reset();
    configure();
    write_bytes(REG_TOUCH_THRESHOLD, '{8'hF4, 8'h01, 8'h4A});
    write16(REG_HOP_MARGIN, 'hFFFF);
    write8(REG_SLOT_SETS, 4);
    response[2] = 5.0;
    first = listen_count;
    compared = reports_compared;
    fork
      begin
        wait_listen(first + 2);
        finger_set(0, 20.4, 12.3, 1000.0);
        finger_set(1, 33.6, 21.4, 1000.0);
        wait_listen(first + 4);
        finger_lift(1);
      end
    join_none
    start_scan();
    wait_frame(1);
    check(reports_compared == compared, "report in the seeding frame at N = 4");
    wait_listen(first + 2);
    wait_cycles(700);
    write8(REG_DRV_FREQ, 2);
    wait_frame(1);
    check(events_read[EVENT_DOWN] == 2 && reports_compared == compared + 2, "fingers at N = 4 not reported down in frame 2");

    // the hop in frame 3, then finger 1 lifts
    wait_frame(1);
    check(events_read[EVENT_MOVE] == 2 && reports_compared == compared + 4 && fingers_at(2),
          $sformatf("fingers resting through a hop to five times the response: %0d move reports in the hop frame, last at %0d/%0d and %0d/%0d",
                    events_read[EVENT_MOVE], last_of_track[0].cx, last_of_track[0].cy, last_of_track[1].cx,
                    last_of_track[1].cy));
    for (int c = 0; c < CHANNELS; c++) begin
      real scale = real'(carry_mantissa[c]) * (2.0 ** carry_exponent[c]) / 256.0;
      low = (scale < low) ? scale : low;
      high = (scale > high) ? scale : high;
    end
    check(model_hops == 1 && drive_freq == 2 && low >= 4.2 && high <= 6.0,
          $sformatf("hop to frequency 2 at N = 4: %0d hops, frequency %0d, scales %0.2f to %0.2f, expected 4.2 to 6",
                    model_hops, drive_freq, low, high));
    wait_frame(1);
    check(events_read[EVENT_DOWN] == 2 && events_read[EVENT_MOVE] == 3 && events_read[EVENT_UP] == 1 &&
          reports_compared == compared + 6 && fingers_at(1) && last_of_track[1].event_code == EVENT_UP,
          $sformatf("frame after a hop to five times the response, finger 1 lifted: %0d down, %0d move and %0d up reports in all, expected 2, 3 and 1",
                    events_read[EVENT_DOWN], events_read[EVENT_MOVE], events_read[EVENT_UP]));
    stop_and_idle();
    drain_reports();
  endtask

  // The last report of tracks 0 to count - 1 is at fingers 0 to count - 1.
  function automatic bit fingers_at(int count);
    for (int k = 0; k < count; k++)
      if (distance_of(last_of_track[k].cx, int'(finger_x[k] * 16.0)) > 16 ||
          distance_of(last_of_track[k].cy, int'(finger_y[k] * 16.0)) > 16)
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Run: carry
  // ==========================================================================

  int case_number = 0;

  // Each case has its own watchdog, which the next case disarms.
  task automatic case_watchdog(input string what, input real limit_us);
    int number;
    case_number++;
    number = case_number;
    fork
      begin
        #(limit_us * 1000.0);
        if (case_number == number) begin
          fail($sformatf("watchdog: %s still going after %0.0f us", what, limit_us));
          finish_run();
        end
      end
    join_none
  endtask

  function automatic int reports_read();
    return events_read[EVENT_DOWN] + events_read[EVENT_MOVE] + events_read[EVENT_UP];
  endfunction

  // the reports read since count are one down or move at finger 0
  function automatic void finger_alone(int count, string what);
    int x = int'(finger_x[0] * 16.0);
    int y = int'(finger_y[0] * 16.0);
    count = reports_read() - count;
    check(count == 1 && last_report.event_code != EVENT_UP && distance_of(last_report.cx, x) <= 16 &&
          distance_of(last_report.cy, y) <= 16,
          $sformatf("%s: %0d reports, the last %s, expected one at the finger (%0d/%0d)", what, count,
                    report_text(last_report), x, y));
  endfunction

  task automatic test_carry();
    hop_measure = 0;
    carry_interrupted();
    carry_saturated();
    carry_low_baseline();
  endtask

  task automatic carry_interrupted();
    carry_cut(0, 1000, "hop frame with a stop 1,000 cycles into its carry pass");
    carry_cut(1, 1600, "hop frame with a link 0 reset 1,600 cycles into its carry pass");
  endtask

  // At N = 2 finger 0 lands in frame 2, clear of link 0's channels, and a
  // DRV_FREQ write makes frame 3 hop. Frequencies 0 and 1 give every node the
  // same raw value, so every scale is 1. The hop frame completes, and a stop
  // or a link 0 reset lands in its carry pass while the next frame's listen
  // slot runs, so only that next frame is abandoned.
  task automatic carry_cut(input bit link_reset, input int offset, input string what);
    string cause = link_reset ? "the link 0 reset" : "the stop";
    int    first;
    int    count;
    int    listens;
    case_watchdog(what, 800.0);
    stimulus_init();
    chip_reset();
    configure();
    write_bytes(REG_TOUCH_THRESHOLD, '{8'hF4, 8'h01});
    write16(REG_HOP_MARGIN, 'hFFFF);
    first = listen_count;
    start_scan();
    wait_frame(1);
    wait_listen(first + 2);
    finger_set(0, 40.4, 16.3, 1400.0);
    write8(REG_DRV_FREQ, 1);
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "finger landing at N = 2");

    // frame_done of the hop frame is set as its carry pass starts
    wait_irq(80000, what);
    check(frame_carried, $sformatf("%s: the model carried no group", what));
    wait_cycles(offset - WRITE_CYCLES);
    abandon_allowed = 1;
    if (link_reset) begin
      drive_exempt = 1;
      write8(REG_LINK_CTRL, 'h1F);
      void_slots_in_flight();
      write8(REG_LINK_CTRL, 'h0F);
      drive_exempt = 0;
    end else begin
      write8(REG_CTRL, 'h00);
      write8(REG_CTRL, 'h01);
    end
    listens = listen_count;
    count = reports_read();
    frame_settle(1);
    finger_alone(count, what);

    // the model closes the abandoned frame at the next listen slot
    wait (listen_count > listens);
    wait (slot_processed >= listen_slots[listens]);
    abandon_allowed = 0;
    for (int frame = 1; frame <= 2; frame++) begin
      count = reports_read();
      wait_frame(1);
      finger_alone(count, $sformatf("frame %0d after the one abandoned by %s", frame, cause));
    end
    stop_and_idle();
    drain_reports();
  endtask

  // Frequency 5 raises each channel's response 4.5 to 6 times over frequency
  // 0, and the bench's table leaves its double-frequency term in, so at
  // N = 2 and RAW_SHIFT 6 many raw values reach 65535. Row sensitivities
  // lie within 4% of 1, so a channel saturates in all its groups or in some.
  // Finger 0 rests from frame 2 on, centred on channels that stay below 65535
  // when untouched. DRV_FREQ = 5 makes frame 3 hop, and DRV_FREQ = 0 makes
  // frame 5 hop back from the baselines of 65535 that frame 3 left.
  task automatic carry_saturated();
    int first;
    int count;
    int noise = noise_amplitude;
    case_watchdog("carry pass of a hop into saturation", 1000.0);
    stimulus_init();
    response[0] = 0.17;
    response[5] = 0.17;
    for (int c = 0; c < CHANNELS; c++)
      channel_gain[5][c] = 4.5 + 1.5 * real'((37 * c) % CHANNELS) / 143.0;
    for (int n = 0; n < NODES; n++)
      sensitivity[n] = 1.0 + 0.04 * (real'((7 * (n / WIDTH)) % 10) - 4.5) / 4.5;

    // Scaled by up to eight, the sample noise alone would take untouched
    // nodes past TOUCH_THRESHOLD, so the panel is noiseless here.
    noise_amplitude = 0;

    chip_reset();
    configure();
    write_bytes(REG_TOUCH_THRESHOLD, '{8'hF4, 8'h01, 8'h46});
    write16(REG_HOP_MARGIN, 'hFFFF);
    first = listen_count;
    start_scan();
    wait_frame(1);
    wait_listen(first + 2);
    finger_set(0, 39.5, 13.4, 1200.0);
    write8(REG_DRV_FREQ, 5);
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "finger landing before the hop into saturation");

    // the hop, the frame after it and the hop back
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "hop frame into saturation at frequency 5");
    check(model_hops == 1 && drive_freq == 5 && clipped_channels > 0 && clipped_partly > 0,
          $sformatf("hop to frequency 5: %0d hops, frequency %0d, %0d channels clipped in every group and %0d in some, expected 1, 5, some and some",
                    model_hops, drive_freq, clipped_channels, clipped_partly));
    write8(REG_DRV_FREQ, 0);
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "frame after the hop into saturation");
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "hop frame from saturation back to frequency 0");
    check(model_hops == 2 && drive_freq == 0 && clipped_baselines > 0,
          $sformatf("hop back to frequency 0: %0d hops, frequency %0d, %0d old baselines at 65535, expected 2, 0 and some",
                    model_hops, drive_freq, clipped_baselines));
    stop_and_idle();
    drain_reports();
    noise_amplitude = noise;
  endtask

  // At N = 2 and RAW_SHIFT 8 every untouched raw value at frequency 0 is
  // below TOUCH_THRESHOLD 3,985, and frequency 3 responds 4.7 times as
  // strongly. Finger 0 adds 1.6 times the untouched signal of node (8, 17)
  // from frame 2 on, which touches that node alone, and frame 3 hops.
  task automatic carry_low_baseline();
    int first;
    int count;
    int node = WIDTH * 17 + 8;
    case_watchdog("carry pass under a finger on a low baseline", 1000.0);
    stimulus_init();
    response[0] = 0.23;
    response[3] = 0.23 * 4.7;
    chip_reset();
    configure();
    write_bytes(REG_TOUCH_THRESHOLD, '{8'h91, 8'h0F, 8'h48});
    write16(REG_HOP_MARGIN, 'hFFFF);
    first = listen_count;
    start_scan();
    wait_frame(1);
    wait_listen(first + 2);
    finger_set(0, 8.0, 17.0, 1.6 * amplitude[node % CHANNELS]);
    write8(REG_DRV_FREQ, 3);
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "finger landing on node (8, 17)");
    check(base_line[node] <= threshold() && delta_now[node] > threshold(),
          $sformatf("node (8, 17) has baseline %0d and delta %0d under the finger, expected a baseline of at most %0d and a touch",
                    base_line[node], delta_now[node], threshold()));

    // the hop and the frame after it
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "hop frame with the finger on a baseline below TOUCH_THRESHOLD");
    check(model_hops == 1 && drive_freq == 3 && carry_kept_low > 0,
          $sformatf("hop to frequency 3: %0d hops, frequency %0d, %0d touched nodes on low baselines kept, expected 1, 3 and some",
                    model_hops, drive_freq, carry_kept_low));
    count = reports_read();
    wait_frame(1);
    finger_alone(count, "frame after the hop with the finger on a low baseline");
    stop_and_idle();
    drain_reports();
  endtask

  // ==========================================================================
  // Run: touch10
  // ==========================================================================

  // Fingers 2 and 1 lie three nodes apart on row 3, at x = 24 and 27, so
  // that one frame word of four nodes holds two peaks.
  real touch_x [11] = '{4.3, 27.3, 24.2, 34.7, 43.5, 6.4, 17.2, 27.6, 37.3, 9.5, 44.2};
  real touch_y [11] = '{3.4, 3.3, 3.2, 5.5, 4.3, 13.6, 15.4, 14.2, 16.7, 23.5, 27.4};

  task automatic test_touch10();
    int value;
    int count;
    int reports;
    int keep;
    real frame_ns;
    real push_ns;
    real read_ns;
    real pop_ns;
    real pop_latency;
    byte unsigned data [$];
    longint perf [8];

    // Links 1 and 2 start their sets 44 nibbles ahead of links 0 and 3, close
    // to the 48 within which back-to-back slots fit in the link FIFOs (3.2).
    // The first link clock edge is still to come.
    link_pos[1] = SET_NIBBLES - 44;
    link_pos[2] = SET_NIBBLES - 44;
    chip_reset();
    configure();
    start_scan();
    wait_frame(1);

    // ten fingers down and an eleventh that is not tracked, and the host
    // stops reading
    for (int k = 0; k < 11; k++)
      finger_set(k, touch_x[k], touch_y[k], (k < 10) ? 1200.0 + 20.0 * real'(k) : 1400.0);
    wait_frame(0);
    expect8(REG_REPORT_COUNT, 10, "REPORT_COUNT after ten fingers went down");
    check(model_peak_pairs > 0, "no group of four nodes holds two peaks in the frame of ten fingers");

    // the fingers move, and two of them lift while the report FIFO is full
    finger_lift(10);
    finger_lift(3);
    finger_lift(7);
    for (int k = 0; k < 10; k++) begin
      finger_x[k] += 0.1;
      finger_y[k] += 0.1;
    end
    fingers_apply();
    write8(REG_IRQ_MASK, IRQ_FRAME);

    // frame 4 sees one finger jump beyond TRACK_DISTANCE
    wait_listen(4);
    finger_x[5] += 4.0;
    fingers_apply();
    wait_frame(0);
    read8(REG_IRQ_STATUS, value);
    check((value & IRQ_OVERFLOW) != 0, $sformatf("IRQ_STATUS %02h without report_overflow", value));
    check(model_overflows == 1, $sformatf("model saw %0d report overflows", model_overflows));
    write8(REG_IRQ_STATUS, IRQ_OVERFLOW);
    drain_reports();

    // the releases and the jump are reported as up, and with every number
    // still owed an up the jumped finger gets its track one frame later
    wait_frame(1);
    check(reports_compared == 20, $sformatf("%0d reports compared, expected 20", reports_compared));
    wait_frame(1);
    check(reports_compared == 28, $sformatf("%0d reports compared, expected 28", reports_compared));

    // The fingers now rest, so every frame runs the image engine alike. One
    // frame gives the push time after frame_done and the latency of a pop,
    // both seen on host_irq with the FIFO going from and to empty.
    wait (host_irq === 1'b0);
    @(posedge host_irq);
    frame_ns = $realtime;
    write_bytes(REG_IRQ_STATUS, '{byte'(IRQ_FRAME), byte'(IRQ_REPORT)});
    wait (host_irq === 1'b0);
    @(posedge host_irq);
    push_ns = $realtime - frame_ns;
    read8(REG_REPORT_COUNT, reports);
    check(reports == model_fifo && reports >= 4 && reports <= FIFO_DEPTH / 2,
          $sformatf("REPORT_COUNT %0d with %0d resting fingers", reports, model_fifo));
    repeat (reports - 1)
      pop_report();
    @(posedge clk);
    pop_ns = $realtime;
    pop_report();
    pop_latency = irq_fall_ns - pop_ns;
    check(host_irq === 1'b0 && pop_latency > 0.0, "host_irq high with the report FIFO emptied");
    write8(REG_IRQ_MASK, IRQ_FRAME);
    note($sformatf("reports pushed %0.1f ns after frame_done, a pop seen %0.1f ns after its read began", push_ns,
                   pop_latency));

    // A REPORT_DATA read whose first byte is requested before the push and
    // shifted out after it reads one whole report and pops it, or reads
    // all zeros and pops nothing (5.1, 6.1). Byte 0x41 is read after the
    // command byte, 800 ns into the frame, and shifted out from 1600 ns, so
    // the read starts 1200 ns ahead of the push.
    @(posedge host_irq);
    frame_ns = $realtime;
    write_bytes(REG_IRQ_STATUS, '{byte'(IRQ_FRAME), byte'(IRQ_REPORT)});
    read_ns = frame_ns + push_ns - 1200.0;
    check(read_ns > $realtime + 100.0, "no time to place a REPORT_DATA read before the push");
    if (read_ns > $realtime)
      #(read_ns - $realtime);
    @(posedge clk);
    read_ns = $realtime;
    read_bytes(REG_REPORT_DATA, 6, data);
    check(irq_rise_ns - read_ns > 880.0 && irq_rise_ns - read_ns < 1540.0,
          $sformatf("push %0.1f ns into the REPORT_DATA read, expected between its first and second byte",
                    irq_rise_ns - read_ns));
    if (data[0] != 0) begin
      take_report(data);
    end else begin
      foreach (data[k])
        check(data[k] == 0, $sformatf("REPORT_DATA byte %0d reads %02h after byte 0 read empty", k, data[k]));
    end
    expect8(REG_REPORT_COUNT, model_fifo, "REPORT_COUNT after a read during the push");
    write8(REG_IRQ_MASK, IRQ_FRAME);

    // the next frame fills the FIFO, then the host leaves one report less
    // space than a frame needs
    @(posedge host_irq);
    write8(REG_IRQ_STATUS, IRQ_FRAME);
    count = 0;
    for (int k = 0; k < 20 && count != model_fifo; k++) begin
      wait_cycles(300);
      read8(REG_REPORT_COUNT, count);
    end
    check(count == model_fifo && count >= FIFO_DEPTH - reports + 1,
          $sformatf("REPORT_COUNT %0d, model %0d", count, model_fifo));
    repeat (count - (FIFO_DEPTH - reports + 1))
      pop_report();

    // One pop lands a few cycles ahead of the report check: the space it
    // frees counts, so the frame's reports are pushed and nothing overflows
    // (4.7). The model takes that pop into account before it happens. The
    // check is taken as four cycles ahead of the push seen on host_irq, and a
    // pop shows there two cycles after it lands; the aim is five cycles ahead
    // of the check, the middle of the peak-list walk that precedes it.
    model_credit = 1;
    @(posedge host_irq);
    frame_ns = $realtime;
    write8(REG_IRQ_STATUS, IRQ_FRAME);
    pop_ns = frame_ns + push_ns - pop_latency - 7.0 * period_ns;
    check(pop_ns > $realtime + period_ns, $sformatf("no time to place a pop before the report check, %0.1f ns late",
                                                   $realtime - pop_ns));
    if (pop_ns > $realtime + period_ns)
      #(pop_ns - $realtime - period_ns / 2.0);
    @(posedge clk);

    // every finger but the one on track 9 lifts before the next frame
    keep = finger_nearest(track_cx[9], track_cy[9]);
    check(track_active[9] && keep >= 0, "no finger on track 9");
    pop_report();
    model_credit = 0;
    for (int k = 0; k < 12; k++)
      finger_on[k] = (k == keep);
    fingers_apply();
    count = 0;
    do begin
      read8(REG_STATUS, value);
      count++;
    end while ((value & 'h08) != 0 && count < 20);
    read8(REG_REPORT_COUNT, count);
    read8(REG_IRQ_STATUS, value);
    check((count == FIFO_DEPTH && (value & IRQ_OVERFLOW) == 0) || (count == FIFO_DEPTH - reports && (value & IRQ_OVERFLOW) != 0),
          $sformatf("REPORT_COUNT %0d and IRQ_STATUS %02h: a frame's reports are pushed whole or dropped whole", count, value));
    check(count == FIFO_DEPTH, $sformatf("REPORT_COUNT %0d: the pop before the report check did not make room", count));
    drain_reports();

    // with the others released, track 9 alone is reported
    wait_frame(1);
    count = reports_compared;
    wait_frame(1);
    check(reports_compared == count + 1 && !track_active[0] && track_active[9],
          $sformatf("%0d reports for track 9 alone", reports_compared - count));
    stop_and_idle();
    drain_reports();

    // the staggered links never overflowed their FIFOs
    read_perf(perf);
    check(perf[7] == 0, $sformatf("PERF_DROPPED %0d with set starts 44 nibbles apart", perf[7]));
    expect8(REG_LINK_ERR, 0, "LINK_ERR with set starts 44 nibbles apart");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    real limit_us;
    stimulus_init();
    reference_init();
    mirror_reset();
    model_init();
    #1;
    case (test_name)
      "workload": limit_us = 1200.0;
      "idle":     limit_us = 2500.0;
      "doze":     limit_us = 1000.0;
      "bist":     limit_us = 2500.0;
      "spi":      limit_us = 900.0;
      "resets":   limit_us = 3500.0;
      "linkerr":  limit_us = 3500.0;
      "hop":      limit_us = 1200.0;
      "rescan":   limit_us = 2500.0;
      "touch10":  limit_us = 2200.0;
      "links":    limit_us = 1500.0;
      "carry":    limit_us = 3600.0;
      default:    limit_us = 10.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none
    if (!(test_name inside {"workload", "idle", "doze", "bist", "spi", "resets", "linkerr", "hop", "rescan", "touch10",
                            "links", "carry"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  // each run is its own process, which keeps the generated code small
  initial begin
    #2;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "doze") begin
      test_doze();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "spi") begin
      test_spi();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "linkerr") begin
      test_linkerr();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "hop") begin
      test_hop();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "rescan") begin
      test_rescan();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "touch10") begin
      test_touch10();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "links") begin
      test_links();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "carry") begin
      test_carry();
      finish_run();
    end
  end

endmodule
