`timescale 1ns/1ps

module tb_auklet_tbtx;

  localparam int DEPTH = 1 << 18;
  localparam int MAX_PPDU = 64;
  localparam int MAX_BLOCKS = 4200;
  localparam int FE_LATENCY = 11;
  localparam int FE_LATENCY_BOUND = 14;
  localparam int IFFT_LATENCY = 32;
  localparam int FLUSH_RISE = 3;
  localparam int FLUSH_ACK_DELAY = 6;
  localparam int FLUSH_ACK_HOLD = 3;
  localparam int MAX_ERRORS = 10;
  localparam int LOAD_SLOWDOWN = 4;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RU = 12'h010;
  localparam logic [11:0] ADDR_TBL_ADDR = 12'h040;
  localparam logic [11:0] ADDR_TBL_DATA0 = 12'h044;
  localparam logic [11:0] ADDR_TBL_DATA1 = 12'h048;
  localparam logic [11:0] ADDR_TBL_GO = 12'h04C;

  localparam int IDLE = 0;
  localparam int CANDIDATE = 1;
  localparam int RUNNING = 2;

  localparam int TONE_ALWAYS = 0;
  localparam int TONE_RANDOM = 1;
  localparam int TONE_ORDER01 = 2;
  localparam int TONE_ORDER10 = 3;
  localparam int TONE_ALTERNATE = 4;
  localparam int TONE_BLOCKWISE = 5;

  localparam int RX_SPARSE = 0;
  localparam int RX_RANDOM = 1;
  localparam int RX_FULL = 2;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [1:0] enc_valid = '0;
  logic [1:0] enc_ready;
  logic [23:0] enc_data = '0;
  logic ppdu_start = 1'b0;
  logic ppdu_busy;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [1:0] ifft_tone_valid;
  logic [1:0] ifft_tone_ready = '0;
  logic [1:0] ifft_tone_last;
  logic [63:0] ifft_tone_data;
  logic [1:0] ifft_smp_valid = '0;
  logic [1:0] ifft_smp_ready;
  logic [63:0] ifft_smp_data = '0;
  logic ifft_flush;
  logic ifft_flush_ack = 1'b0;
  logic [1:0] fe_valid;
  logic [1:0] fe_first;
  logic [63:0] fe_data;
  logic rx_in_valid = 1'b0;
  logic [127:0] rx_in_data = '0;
  logic rx_out_valid;
  logic [127:0] rx_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  auklet_tbtx dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .enc_valid(enc_valid),
    .enc_ready(enc_ready),
    .enc_data(enc_data),
    .ppdu_start(ppdu_start),
    .ppdu_busy(ppdu_busy),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ifft_tone_valid(ifft_tone_valid),
    .ifft_tone_ready(ifft_tone_ready),
    .ifft_tone_last(ifft_tone_last),
    .ifft_tone_data(ifft_tone_data),
    .ifft_smp_valid(ifft_smp_valid),
    .ifft_smp_ready(ifft_smp_ready),
    .ifft_smp_data(ifft_smp_data),
    .ifft_flush(ifft_flush),
    .ifft_flush_ack(ifft_flush_ack),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_data(fe_data),
    .rx_in_valid(rx_in_valid),
    .rx_in_data(rx_in_data),
    .rx_out_valid(rx_out_valid),
    .rx_out_data(rx_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  real period_ns = 0.8928;
  int errors = 0;
  int unsigned cyc = 0;
  int unsigned max_cycles = 0;
  bit checks_on = 0;

  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic note(input string message);
    if (!finished)
      $display("%s", message);
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cyc, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // clocks
  real clk_high_ns;
  real clk_low_ns;

  task automatic set_clk_period(input real period);
    clk_high_ns = $floor(period * 500.0) / 1000.0;
    clk_low_ns = period - clk_high_ns;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8928;
    set_clk_period(period_ns);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // pclk runs at 10 ns with an odd offset, so its edges walk across the clk cycle
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // case data
  // the upper bits mark lines that a file did not fill
  logic [35:0] setup_mem [0:2047];
  logic [35:0] training_mem [0:255];
  logic [67:0] sine_mem [0:255];
  logic [15:0] enc0_mem [0:DEPTH-1];
  logic [15:0] enc1_mem [0:DEPTH-1];
  logic [63:0] tone0_mem [0:DEPTH-1];
  logic [63:0] tone1_mem [0:DEPTH-1];
  logic [63:0] smp0_mem [0:DEPTH-1];
  logic [63:0] smp1_mem [0:DEPTH-1];
  logic [63:0] fe0_mem [0:DEPTH-1];
  logic [63:0] fe1_mem [0:DEPTH-1];

  int ppdu_count;
  int window_cycles;
  int enc_off [0:MAX_PPDU][0:1];
  int tone_off [0:MAX_PPDU][0:1];
  int fe_off [0:MAX_PPDU][0:1];
  int lanes;

  function automatic logic [31:0] set_word(input int p, input int w);
    logic [35:0] word;
    word = setup_mem[2 + 16 * p + w];
    return word[31:0];
  endfunction

  function automatic bit ppdu_two(input int p);
    logic [31:0] word;
    word = set_word(p, 1);
    return word[0];
  endfunction

  function automatic logic [11:0] enc_word(input int s, input int i);
    logic [15:0] word;
    word = s == 0 ? enc0_mem[i] : enc1_mem[i];
    return word[11:0];
  endfunction

  function automatic logic [63:0] tone_word(input int s, input int i);
    return s == 0 ? tone0_mem[i] : tone1_mem[i];
  endfunction

  function automatic logic [31:0] smp_word(input int s, input int i);
    logic [63:0] word;
    word = s == 0 ? smp0_mem[i] : smp1_mem[i];
    return word[31:0];
  endfunction

  function automatic logic [63:0] fe_word(input int s, input int i);
    return s == 0 ? fe0_mem[i] : fe1_mem[i];
  endfunction

  task automatic need_file(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", name));
    end
    $fclose(fd);
  endtask

  // a file must hold exactly the count of lines that setup.hex promises
  task automatic check_length(input string name, input bit below, input bit above, input int count);
    if (below)
      fail($sformatf("%s holds fewer than %0d values", name, count));
    if (above)
      fail($sformatf("%s holds more than %0d values", name, count));
  endtask

  task automatic load_case();
    string dir;
    int total [0:1];
    int sum_enc [0:1];
    int sum_tone [0:1];
    int sum_fe [0:1];
    longint estimate;

    dir = {"tests/cases/", test_name, "/"};
    foreach (setup_mem[i]) setup_mem[i] = '1;
    foreach (training_mem[i]) training_mem[i] = '1;
    foreach (sine_mem[i]) sine_mem[i] = '1;
    for (int i = 0; i < DEPTH; i++) begin
      enc0_mem[i] = '1;
      enc1_mem[i] = '1;
      tone0_mem[i] = '1;
      tone1_mem[i] = '1;
      smp0_mem[i] = '1;
      smp1_mem[i] = '1;
      fe0_mem[i] = '1;
      fe1_mem[i] = '1;
    end

    need_file({dir, "setup.hex"});
    need_file({dir, "training.hex"});
    need_file({dir, "sine.hex"});
    need_file({dir, "enc0.hex"});
    need_file({dir, "enc1.hex"});
    need_file({dir, "tone0.hex"});
    need_file({dir, "tone1.hex"});
    need_file({dir, "smp0.hex"});
    need_file({dir, "smp1.hex"});
    need_file({dir, "fe0.hex"});
    need_file({dir, "fe1.hex"});
    if (errors > 0)
      return;
    $readmemh({dir, "setup.hex"}, setup_mem);
    $readmemh({dir, "training.hex"}, training_mem);
    $readmemh({dir, "sine.hex"}, sine_mem);
    $readmemh({dir, "enc0.hex"}, enc0_mem);
    $readmemh({dir, "enc1.hex"}, enc1_mem);
    $readmemh({dir, "tone0.hex"}, tone0_mem);
    $readmemh({dir, "tone1.hex"}, tone1_mem);
    $readmemh({dir, "smp0.hex"}, smp0_mem);
    $readmemh({dir, "smp1.hex"}, smp1_mem);
    $readmemh({dir, "fe0.hex"}, fe0_mem);
    $readmemh({dir, "fe1.hex"}, fe1_mem);

    ppdu_count = setup_mem[0];
    window_cycles = setup_mem[1];
    if (setup_mem[0][35:32] != 0 || ppdu_count > MAX_PPDU || ppdu_count < 0) begin
      fail("setup.hex has no valid PPDU count");
      finish_run();
    end
    if (ppdu_count > 0 && setup_mem[2 + 16 * ppdu_count - 1][35:32] != 0)
      fail("setup.hex is shorter than its PPDU count");
    if (setup_mem[2 + 16 * ppdu_count][35:32] == 0)
      fail("setup.hex is longer than its PPDU count");
    for (int r = 0; r < 256; r++) begin
      if (training_mem[r][35:32] != 0)
        fail($sformatf("training.hex has no row %0d", r));
      if (sine_mem[r][67:64] != 0)
        fail($sformatf("sine.hex has no row %0d", r));
      if (errors > 0)
        finish_run();
    end

    for (int s = 0; s < 2; s++) begin
      enc_off[0][s] = 0;
      tone_off[0][s] = 0;
      fe_off[0][s] = 0;
    end
    estimate = 0;
    for (int p = 0; p < ppdu_count; p++) begin
      if (!ppdu_two(p) && (set_word(p, 10) != 0 || set_word(p, 12) != 0 || set_word(p, 14) != 0))
        fail($sformatf("PPDU %0d has one stream but counts for stream 1", p));
      for (int s = 0; s < 2; s++) begin
        enc_off[p + 1][s] = enc_off[p][s] + set_word(p, 9 + s);
        tone_off[p + 1][s] = tone_off[p][s] + set_word(p, 11 + s);
        fe_off[p + 1][s] = fe_off[p][s] + set_word(p, 13 + s);
      end
      estimate += 4 * longint'(set_word(p, 13)) + 4 * longint'(set_word(p, 11)) + 20000;
    end
    for (int s = 0; s < 2; s++) begin
      sum_enc[s] = enc_off[ppdu_count][s];
      sum_tone[s] = tone_off[ppdu_count][s];
      sum_fe[s] = fe_off[ppdu_count][s];
      if (sum_enc[s] >= DEPTH || sum_tone[s] >= DEPTH || sum_fe[s] >= DEPTH) begin
        fail("case files exceed the testbench's memories");
        finish_run();
      end
    end
    check_length("enc0.hex", sum_enc[0] > 0 && enc0_mem[sum_enc[0] - 1] === '1, enc0_mem[sum_enc[0]] !== '1, sum_enc[0]);
    check_length("enc1.hex", sum_enc[1] > 0 && enc1_mem[sum_enc[1] - 1] === '1, enc1_mem[sum_enc[1]] !== '1, sum_enc[1]);
    check_length("tone0.hex", sum_tone[0] > 0 && tone0_mem[sum_tone[0] - 1] === '1, tone0_mem[sum_tone[0]] !== '1, sum_tone[0]);
    check_length("tone1.hex", sum_tone[1] > 0 && tone1_mem[sum_tone[1] - 1] === '1, tone1_mem[sum_tone[1]] !== '1, sum_tone[1]);
    check_length("smp0.hex", sum_tone[0] > 0 && smp0_mem[sum_tone[0] - 1] === '1, smp0_mem[sum_tone[0]] !== '1, sum_tone[0]);
    check_length("smp1.hex", sum_tone[1] > 0 && smp1_mem[sum_tone[1] - 1] === '1, smp1_mem[sum_tone[1]] !== '1, sum_tone[1]);
    check_length("fe0.hex", sum_fe[0] > 0 && fe0_mem[sum_fe[0] - 1] === '1, fe0_mem[sum_fe[0]] !== '1, sum_fe[0]);
    check_length("fe1.hex", sum_fe[1] > 0 && fe1_mem[sum_fe[1] - 1] === '1, fe1_mem[sum_fe[1]] !== '1, sum_fe[1]);
    if (errors > 0)
      finish_run();

    // generous bound on the whole run, tables and resets included
    max_cycles = 400000 + 2 * window_cycles + estimate;
  endtask

  // program requests to the clk-side monitor
  int start_ppdu_index = 0;
  int start_expect = 1;
  int plan_ppdu = -1;
  bit plan_fresh = 0;
  int tone_policy_of [0:MAX_PPDU];
  bit enc_stall_of [0:MAX_PPDU];
  int rx_pattern = RX_SPARSE;
  bit rx_data_on_valid = 0;

  // clk-side monitor state
  int rst_low_edges = 0;
  int last_rst_low_cycle = 0;
  int rst_rise_cycle = 0;
  bit recovering = 1;
  bit flush_seen = 0;
  int flush_high = 0;
  int ack_raise_cycle = -1;
  int ack_drop_cycle = -1;
  int ack_low_count = 0;
  bit flush_error_reported = 0;

  int ppdu_state = IDLE;
  int cur_ppdu = 0;
  bit cur_two = 0;
  int cand_cycle = 0;
  int cand_expect = 0;
  bit follow_start = 0;
  int start_cycle = 0;
  realtime start_time = 0;
  int taken_count = 0;
  int refused_count = 0;
  int done_count = 0;
  int dropped_count = 0;
  int start_events = 0;
  bit last_start_taken = 0;
  int tone_policy = TONE_ALWAYS;
  bit enc_stall = 0;
  int turn = 0;

  int enc_ptr [0:1];
  int enc_end [0:1];
  int enc_offer [0:1] = '{-1, -1};
  int tone_ptr [0:1];
  int tone_end [0:1];
  int smp_ptr [0:1] = '{0, 0};
  int smp_lim [0:1] = '{0, 0};
  int fe_ptr [0:1];
  int fe_end [0:1];
  int blk_done [0:1];
  int blk_end [0:1][0:MAX_BLOCKS-1];
  int blk_time [0:1][0:MAX_BLOCKS-1];
  int blk_rel = 0;
  int first_smp_cycle = -1;
  int first_fe_cycle = -1;
  int latency_ref = -1;
  int worst_lag = 0;

  // results of the last completed PPDU
  int result_first_fe_cycle;
  int result_last_fe_cycle;
  int result_samples;
  int result_latency;
  realtime result_start_time;
  realtime result_last_time;

  // previous edge, for the holding rules
  logic [1:0] prev_tone_valid = '0;
  logic [1:0] prev_tone_ready = '0;
  logic [1:0] prev_tone_last = '0;
  logic [63:0] prev_tone_data = '0;
  logic [1:0] prev_fe_first = '0;
  logic [63:0] prev_fe_data = '0;
  logic prev_flush = 1'b0;
  logic [127:0] prev_rx_out_data = '0;
  bit rx_out_known = 0;
  logic rx_valid_hist [0:1];
  logic [127:0] rx_data_hist [0:1];

  // next values of the bench-driven clk inputs
  logic [1:0] enc_valid_next = '0;
  logic [23:0] enc_data_next = '0;
  logic [1:0] tone_ready_next = '0;
  logic [1:0] smp_valid_next = '0;
  logic [63:0] smp_data_next = '0;
  logic flush_ack_next = 1'b0;
  logic rx_valid_next = 1'b0;
  logic [127:0] rx_data_next = '0;

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit hold_exempt();
    return !rst_n || cyc <= last_rst_low_cycle + 6;
  endfunction

  task automatic activate(input int p);
    cur_ppdu = p;
    cur_two = ppdu_two(p);
    tone_policy = tone_policy_of[p];
    enc_stall = enc_stall_of[p];
    turn = tone_policy == TONE_ORDER10 && cur_two ? 1 : 0;
    for (int s = 0; s < 2; s++) begin
      enc_ptr[s] = enc_off[p][s];
      enc_end[s] = enc_off[p + 1][s];
      tone_ptr[s] = tone_off[p][s];
      tone_end[s] = tone_off[p + 1][s];
      smp_ptr[s] = tone_off[p][s];
      smp_lim[s] = tone_off[p][s];
      fe_ptr[s] = fe_off[p][s];
      fe_end[s] = fe_off[p + 1][s];
      blk_done[s] = 0;
    end
    blk_rel = 0;
    first_smp_cycle = -1;
    first_fe_cycle = -1;
    worst_lag = 0;
    if (plan_ppdu == p)
      plan_fresh = 0;
  endtask

  task automatic drop_ifft();
    for (int s = 0; s < 2; s++) begin
      smp_lim[s] = smp_ptr[s];
      blk_done[s] = 0;
    end
    blk_rel = 0;
  endtask

  // reset and flush
  task automatic track_reset();
    if (!rst_n) begin
      if (rst_low_edges == 0) begin
        if (ppdu_state != IDLE)
          dropped_count++;
        ppdu_state = IDLE;
        follow_start = 0;
        recovering = 1;
      end
      rst_low_edges++;
      last_rst_low_cycle = cyc;
      flush_seen = 0;
      flush_high = 0;
      ack_raise_cycle = -1;
      ack_drop_cycle = -1;
      ack_low_count = 0;
      flush_error_reported = 0;
      flush_ack_next = 1'b0;
    end else begin
      if (rst_low_edges > 0)
        rst_rise_cycle = cyc;
      rst_low_edges = 0;
    end
    if (rst_low_edges >= 3)
      checks_on = 1;
  endtask

  task automatic check_flush();
    if (!rst_n) begin
      if (rst_low_edges >= 2 && ifft_flush)
        fail("ifft_flush high while rst_n is low");
    end else if (ifft_flush) begin
      if (!recovering)
        fail("ifft_flush high outside a reset recovery");
      // scan_mode bypasses the two release cycles of the reset synchronizer
      if (!flush_seen) begin
        flush_seen = 1;
        if (checks_on && cyc - rst_rise_cycle != (scan_mode ? FLUSH_RISE - 2 : FLUSH_RISE))
          fail($sformatf("ifft_flush rose %0d cycles after rst_n with scan_mode %b", cyc - rst_rise_cycle, scan_mode));
      end
      flush_high++;
      if (flush_high == FLUSH_ACK_DELAY) begin
        flush_ack_next = 1'b1;
        ack_raise_cycle = cyc;
        drop_ifft();
      end
      if (ack_raise_cycle >= 0 && cyc > ack_raise_cycle + 6 && !flush_error_reported) begin
        fail("ifft_flush stays high after ifft_flush_ack");
        flush_error_reported = 1;
      end
    end else begin
      if (prev_flush && rst_low_edges == 0 && (ack_raise_cycle < 0 || cyc <= ack_raise_cycle + 1))
        fail("ifft_flush fell before ifft_flush_ack was seen");
      if (flush_seen && ack_raise_cycle >= 0 && ack_drop_cycle < 0) begin
        ack_low_count++;
        if (ack_low_count >= FLUSH_ACK_HOLD) begin
          flush_ack_next = 1'b0;
          ack_drop_cycle = cyc;
        end
      end
      if (recovering && !flush_seen && cyc > rst_rise_cycle + 6 && !flush_error_reported && checks_on) begin
        fail("no ifft_flush after rst_n release");
        flush_error_reported = 1;
      end
    end
  endtask

  // receive pipe
  task automatic check_rx();
    if (cyc > 3) begin
      if (rx_out_valid !== rx_valid_hist[1])
        fail($sformatf("rx_out_valid %b, rx_in_valid two cycles earlier %b", rx_out_valid, rx_valid_hist[1]));
      else if (rx_out_valid) begin
        if (rx_out_data !== rx_data_hist[1])
          fail($sformatf("rx_out_data %h, expected %h", rx_out_data, rx_data_hist[1]));
        rx_out_known = 1;
      end else if (rx_out_known && rx_out_data !== prev_rx_out_data)
        fail("rx_out_data changed while rx_out_valid is low");
    end
    rx_valid_hist[1] = rx_valid_hist[0];
    rx_data_hist[1] = rx_data_hist[0];
    rx_valid_hist[0] = rx_in_valid;
    rx_data_hist[0] = rx_in_data;
    prev_rx_out_data = rx_out_data;

    case (rx_pattern)
      RX_FULL: rx_valid_next = 1'b1;
      RX_RANDOM: rx_valid_next = $urandom_range(1, 0) == 1;
      default: rx_valid_next = (cyc % 7) == 3;
    endcase
    if (rx_valid_next || !rx_data_on_valid)
      rx_data_next = random_beat();
  endtask

  // start, refusal and busy
  task automatic end_recovery();
    if (!checks_on || !rst_n || !recovering || ppdu_busy)
      return;
    if (ack_drop_cycle < 0 || cyc <= ack_drop_cycle + 1)
      fail("ppdu_busy fell before the IFFT flush had completed");
    recovering = 0;
  endtask

  task automatic check_start();
    if (ppdu_start && checks_on) begin
      if (!rst_n || recovering) begin
        if (rst_n && flush_seen)
          refused_count++;
        if (start_expect == 1)
          fail("start refused by a reset although the bench expected it taken");
        start_events++;
        last_start_taken = 0;
      end else if (ppdu_state == CANDIDATE && cyc == cand_cycle + 1) begin
        follow_start = 1;
      end else if (ppdu_busy) begin
        refused_count++;
        if (start_expect == 1)
          fail("start refused while ppdu_busy was high although the bench expected it taken");
        start_events++;
        last_start_taken = 0;
      end else begin
        if (ppdu_state != IDLE)
          fail("ppdu_busy low while a PPDU is active");
        activate(start_ppdu_index);
        ppdu_state = CANDIDATE;
        cand_cycle = cyc;
        cand_expect = start_expect;
        start_cycle = cyc;
        start_time = $realtime;
      end
    end

    if (ppdu_state == CANDIDATE && cyc == cand_cycle + 2) begin
      if (ppdu_busy) begin
        ppdu_state = RUNNING;
        taken_count++;
        last_start_taken = 1;
        if (cand_expect == 0)
          fail("start taken although the bench expected it refused");
        if (follow_start)
          refused_count++;
      end else begin
        ppdu_state = IDLE;
        last_start_taken = 0;
        refused_count++;
        if (cand_expect == 1)
          fail($sformatf("start of PPDU %0d refused although the set was armed and ppdu_busy low", cur_ppdu));
        for (int s = 0; s < 2; s++)
          if (enc_ptr[s] != enc_off[cur_ppdu][s])
            fail("bit group taken after a refused start");
        if (follow_start)
          fail("two starts in a row and the first refused: outcome of the second not modelled");
      end
      follow_start = 0;
      start_events++;
    end
  endtask

  task automatic check_busy();
    if (!checks_on)
      return;
    if (!rst_n) begin
      if (!ppdu_busy)
        fail("ppdu_busy low while rst_n is low");
    end else if (recovering) begin
      if (ack_drop_cycle >= 0 && cyc > ack_drop_cycle + 8) begin
        fail("ppdu_busy still high long after the IFFT flush");
        recovering = 0;
      end
    end else if (ppdu_state == RUNNING) begin
      if (cyc >= start_cycle + 2 && !ppdu_busy)
        fail($sformatf("ppdu_busy low during PPDU %0d", cur_ppdu));
    end else if (ppdu_state == IDLE) begin
      if (ppdu_busy)
        fail("ppdu_busy high with no PPDU active");
    end
  endtask

  // encoder link
  task automatic drive_encoder();
    int want;
    bit taken;
    for (int s = 0; s < 2; s++) begin
      taken = enc_valid[s] && enc_ready[s];
      if (taken) begin
        if (!rst_n)
          fail($sformatf("enc_ready[%0d] took a bit group while rst_n is low", s));
        else if (ppdu_state == IDLE || cyc <= start_cycle || (s == 1 && !cur_two))
          fail($sformatf("enc_ready[%0d] took a bit group outside a PPDU", s));
        else if (enc_offer[s] != enc_ptr[s] || enc_ptr[s] >= enc_end[s])
          fail($sformatf("enc_ready[%0d] took more bit groups than PPDU %0d has (%0d)", s, cur_ppdu, enc_end[s] - enc_off[cur_ppdu][s]));
        else
          enc_ptr[s]++;
        enc_offer[s] = -1;
      end

      want = -1;
      if (ppdu_state != IDLE && (s == 0 || cur_two) && enc_ptr[s] < enc_end[s])
        want = enc_ptr[s];
      else if (plan_fresh && plan_ppdu >= 0 && set_word(plan_ppdu, 9 + s) != 0)
        want = enc_off[plan_ppdu][s];

      // an offered group stays offered through a reset, and is withdrawn only when the plan changed
      if (enc_offer[s] >= 0) begin
        if (enc_offer[s] != want && rst_n && !recovering)
          enc_offer[s] = -1;
      end else if (want >= 0 && !(enc_stall && $urandom_range(3, 0) == 0))
        enc_offer[s] = want;

      enc_valid_next[s] = enc_offer[s] >= 0;
      if (enc_offer[s] >= 0)
        enc_data_next[12 * s +: 12] = enc_word(s, enc_offer[s]);
    end
  endtask

  // IFFT tone side
  task automatic check_tones();
    logic [31:0] data;
    logic [63:0] expected;
    bit exempt;
    bit streams_block_done;
    int inflight;
    int returned;

    exempt = rst_low_edges == 1;
    for (int s = 0; s < 2; s++) begin
      data = ifft_tone_data[32 * s +: 32];
      if (checks_on && !rst_n) begin
        if (!exempt && ifft_tone_valid[s])
          fail($sformatf("ifft_tone_valid[%0d] high while rst_n is low", s));
      end else if (checks_on && ifft_tone_valid[s]) begin
        if (ifft_flush)
          fail($sformatf("ifft_tone_valid[%0d] high while ifft_flush is high", s));
        if (ppdu_state == IDLE)
          fail($sformatf("ifft_tone_valid[%0d] high with no PPDU active", s));
        else if (s == 1 && !cur_two)
          fail("ifft_tone_valid[1] high in a one-stream PPDU");
        else if (tone_ptr[s] >= tone_end[s])
          fail($sformatf("stream %0d offers more than the %0d tones of PPDU %0d", s, tone_end[s] - tone_off[cur_ppdu][s], cur_ppdu));
        else if (ifft_tone_ready[s]) begin
          expected = tone_word(s, tone_ptr[s]);
          if ({ifft_tone_last[s], data} !== expected[32:0])
            fail($sformatf("tone %0d of stream %0d in PPDU %0d: got last %b data %h, expected last %b data %h",
                           tone_ptr[s] - tone_off[cur_ppdu][s], s, cur_ppdu, ifft_tone_last[s], data, expected[32], expected[31:0]));
          if (expected[32]) begin
            if (blk_done[s] < MAX_BLOCKS) begin
              blk_end[s][blk_done[s]] = tone_ptr[s] + 1;
              blk_time[s][blk_done[s]] = cyc;
              blk_done[s]++;
            end
            if ((tone_policy == TONE_ORDER01 || tone_policy == TONE_ORDER10 || tone_policy == TONE_BLOCKWISE) && cur_two)
              turn = 1 - s;
          end
          tone_ptr[s]++;
        end
      end

      if (checks_on && !exempt && !hold_exempt()) begin
        if (prev_tone_valid[s] && !prev_tone_ready[s] &&
            (!ifft_tone_valid[s] || data !== prev_tone_data[32 * s +: 32] || ifft_tone_last[s] !== prev_tone_last[s]))
          fail($sformatf("stream %0d withdrew or changed a tone that was not taken", s));
        else if (!ifft_tone_valid[s] && (data !== prev_tone_data[32 * s +: 32] || ifft_tone_last[s] !== prev_tone_last[s]))
          fail($sformatf("ifft_tone_data or ifft_tone_last of stream %0d changed while valid is low", s));
      end
    end

    // readiness for the next cycle
    for (int s = 0; s < 2; s++) begin
      case (tone_policy)
        TONE_RANDOM: tone_ready_next[s] = $urandom_range(3, 0) != 0;
        TONE_ORDER01, TONE_ORDER10: tone_ready_next[s] = !cur_two || turn == s;
        TONE_ALTERNATE: tone_ready_next[s] = !cur_two || ((cyc + s) % 2 == 0);
        TONE_BLOCKWISE: begin
          returned = 0;
          while (returned < blk_done[s] && blk_end[s][returned] <= smp_ptr[s])
            returned++;
          inflight = blk_done[s] - returned;
          tone_ready_next[s] = (!cur_two || turn == s) && inflight < 2;
        end
        default: tone_ready_next[s] = 1'b1;
      endcase
    end
  endtask

  // IFFT sample side: a block's samples return once every stream of the PPDU has delivered that block
  task automatic drive_samples();
    int release_cycle;
    bit taken;

    if (ppdu_state != IDLE) begin
      while (blk_done[0] > blk_rel && (!cur_two || blk_done[1] > blk_rel)) begin
        release_cycle = blk_time[0][blk_rel];
        if (cur_two && blk_time[1][blk_rel] > release_cycle)
          release_cycle = blk_time[1][blk_rel];
        if (cyc < release_cycle + IFFT_LATENCY)
          break;
        smp_lim[0] = blk_end[0][blk_rel];
        if (cur_two)
          smp_lim[1] = blk_end[1][blk_rel];
        blk_rel++;
      end
    end

    for (int s = 0; s < 2; s++) begin
      if (checks_on && ifft_smp_ready[s] && (!rst_n || ifft_flush))
        fail($sformatf("ifft_smp_ready[%0d] high while %s", s, !rst_n ? "rst_n is low" : "ifft_flush is high"));
      taken = ifft_smp_valid[s] && ifft_smp_ready[s];
      if (taken && checks_on) begin
        if (!rst_n || ppdu_state == IDLE)
          fail($sformatf("sample of stream %0d taken outside a PPDU", s));
        else begin
          if (s == 0 && first_smp_cycle < 0)
            first_smp_cycle = cyc;
          smp_ptr[s]++;
        end
      end
      smp_valid_next[s] = smp_ptr[s] < smp_lim[s];
      if (smp_valid_next[s])
        smp_data_next[32 * s +: 32] = smp_word(s, smp_ptr[s]);
    end
  endtask

  // front-end output
  task automatic check_front_end();
    logic [31:0] data;
    logic [63:0] expected;
    bit first;
    bit slot;
    int phase;
    int count;
    int behind;

    for (int s = 0; s < 2; s++) begin
      data = fe_data[32 * s +: 32];
      if (checks_on && !rst_n) begin
        if (rst_low_edges >= 2 && (fe_valid[s] || fe_first[s]))
          fail($sformatf("fe_valid or fe_first of stream %0d high while rst_n is low", s));
      end else if (checks_on) begin
        if (ppdu_state == RUNNING && first_fe_cycle >= 0 && fe_ptr[s] < fe_end[s]) begin
          phase = (cyc - first_fe_cycle) % 7;
          slot = s == 0 ? (phase == 0 || phase == 4) : (phase == 1 || phase == 5);
          if (slot && !fe_valid[s])
            fail($sformatf("front-end slot of stream %0d lost after %0d samples (IFFT had %0d samples ready)",
                           s, fe_ptr[s] - fe_off[cur_ppdu][s], smp_lim[s] - smp_ptr[s]));
          count = fe_ptr[s] - fe_off[cur_ppdu][s] + (fe_valid[s] ? 1 : 0);
          behind = (2 * (cyc - first_fe_cycle)) / 7 - count;
          if (behind > worst_lag)
            worst_lag = behind;
        end
        if (fe_valid[s]) begin
          if (ppdu_state == IDLE)
            fail($sformatf("fe_valid[%0d] high with no PPDU active", s));
          else if (s == 1 && !cur_two)
            fail("fe_valid[1] high in a one-stream PPDU");
          else if (fe_ptr[s] >= fe_end[s])
            fail($sformatf("stream %0d gives more than the %0d front-end samples of PPDU %0d", s, fe_end[s] - fe_off[cur_ppdu][s], cur_ppdu));
          else begin
            expected = fe_word(s, fe_ptr[s]);
            first = fe_ptr[s] == fe_off[cur_ppdu][s];
            if (data !== expected[31:0])
              fail($sformatf("front-end sample %0d of stream %0d in PPDU %0d: got %h, expected %h",
                             fe_ptr[s] - fe_off[cur_ppdu][s], s, cur_ppdu, data, expected[31:0]));
            if (fe_first[s] !== first)
              fail($sformatf("fe_first[%0d] is %b on sample %0d", s, fe_first[s], fe_ptr[s] - fe_off[cur_ppdu][s]));
            if (s == 0 && first) begin
              first_fe_cycle = cyc;
              if (first_smp_cycle < 0)
                fail("front-end sample before any IFFT sample was taken");
              else begin
                result_latency = cyc - first_smp_cycle;
                if (result_latency != FE_LATENCY || result_latency > FE_LATENCY_BOUND)
                  fail($sformatf("first-sample latency of PPDU %0d is %0d cycles, specified %0d", cur_ppdu, result_latency, FE_LATENCY));
                if (latency_ref < 0)
                  latency_ref = result_latency;
                else if (result_latency != latency_ref)
                  fail($sformatf("first-sample latency %0d differs from the earlier %0d", result_latency, latency_ref));
              end
            end else if (first_fe_cycle < 0)
              fail($sformatf("stream %0d gives a sample before the first sample of stream 0", s));
            else begin
              phase = (cyc - first_fe_cycle) % 7;
              if (s == 0 ? !(phase == 0 || phase == 4) : !(phase == 1 || phase == 5))
                fail($sformatf("fe_valid[%0d] off the pacer cadence (frame cycle %0d)", s, phase));
            end
            fe_ptr[s]++;
          end
        end else if (!hold_exempt()) begin
          if (data !== prev_fe_data[32 * s +: 32])
            fail($sformatf("fe_data of stream %0d changed while fe_valid is low", s));
          if (fe_first[s] && !prev_fe_first[s])
            fail($sformatf("fe_first[%0d] rose without fe_valid", s));
        end
      end
    end
  endtask

  task automatic finish_ppdu();
    if (ppdu_state != RUNNING || fe_ptr[0] < fe_end[0] || fe_ptr[1] < fe_end[1])
      return;
    for (int s = 0; s < 2; s++) begin
      if (tone_ptr[s] != tone_end[s])
        fail($sformatf("PPDU %0d ended with %0d tones of stream %0d not delivered", cur_ppdu, tone_end[s] - tone_ptr[s], s));
      if (enc_ptr[s] != enc_end[s])
        fail($sformatf("PPDU %0d ended with %0d bit groups of stream %0d not taken", cur_ppdu, enc_end[s] - enc_ptr[s], s));
      if (smp_ptr[s] != tone_end[s])
        fail($sformatf("PPDU %0d ended with %0d IFFT samples of stream %0d not taken", cur_ppdu, tone_end[s] - smp_ptr[s], s));
    end
    result_first_fe_cycle = first_fe_cycle;
    result_last_fe_cycle = cyc;
    result_samples = fe_end[0] - fe_off[cur_ppdu][0] + fe_end[1] - fe_off[cur_ppdu][1];
    result_start_time = start_time;
    result_last_time = $realtime;
    ppdu_state = IDLE;
    done_count++;
  endtask

  task automatic remember();
    prev_tone_valid = ifft_tone_valid;
    prev_tone_ready = ifft_tone_ready;
    prev_tone_last = ifft_tone_last;
    prev_tone_data = ifft_tone_data;
    prev_fe_first = fe_first;
    prev_fe_data = fe_data;
    prev_flush = ifft_flush;
  endtask

  // every clk edge samples the outputs as they were before it
  always @(posedge clk) begin
    cyc++;
    track_reset();
    check_rx();
    check_flush();
    end_recovery();
    check_start();
    check_busy();
    drive_encoder();
    check_tones();
    drive_samples();
    check_front_end();
    finish_ppdu();
    remember();
    if (max_cycles != 0 && cyc > max_cycles) begin
      fail("watchdog: the run takes too long");
      finish_run();
    end
  end

  // bench inputs change half a cycle after the edge
  always @(negedge clk) begin
    enc_valid <= enc_valid_next;
    enc_data <= enc_data_next;
    ifft_tone_ready <= tone_ready_next;
    ifft_smp_valid <= smp_valid_next;
    ifft_smp_data <= smp_data_next;
    ifft_flush_ack <= flush_ack_next;
    rx_in_valid <= rx_valid_next;
    rx_in_data <= rx_data_next;
  end

  // readies fall and busy rises at once with rst_n
  always @(negedge rst_n) begin
    #0.005;
    if (checks_on || cyc > 2) begin
      if (enc_ready !== 2'b00)
        fail("enc_ready still high just after rst_n fell");
      if (ifft_smp_ready !== 2'b00)
        fail("ifft_smp_ready still high just after rst_n fell");
      if (ppdu_busy !== 1'b1)
        fail("ppdu_busy not high just after rst_n fell");
    end
  end

  // APB monitor
  int pcyc = 0;
  int apb_access_cycles = 0;
  int preset_edges = 0;
  bit prdata_known = 0;
  logic [31:0] prev_prdata;

  always @(posedge pclk) begin
    pcyc++;
    if (!presetn) begin
      if (apb_pready && pcyc > 2)
        fail("apb_pready high while presetn is low");
      preset_edges++;
      if (preset_edges >= 2 && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata reads %h after a pclk edge in presetn", apb_prdata));
      apb_access_cycles = 0;
      prev_prdata = 32'h0;
      prdata_known = 1;
    end else if (pcyc > 2) begin
      preset_edges = 0;
      if (apb_psel && apb_penable)
        apb_access_cycles++;
      else
        apb_access_cycles = 0;
      if (apb_pready && apb_access_cycles != 3)
        fail($sformatf("apb_pready high in access cycle %0d", apb_access_cycles));
      if (!apb_pready && apb_pslverr)
        fail("apb_pslverr high without apb_pready");
      if (!apb_pready && prdata_known && apb_prdata !== prev_prdata)
        fail("apb_prdata changed outside an access end");
      if (apb_pready && apb_pwrite && prdata_known && apb_prdata !== prev_prdata)
        fail($sformatf("apb_prdata changed from %h to %h at the end of a write", prev_prdata, apb_prdata));
      if (apb_pready && !apb_pwrite && apb_pslverr && prdata_known && apb_prdata !== prev_prdata)
        fail($sformatf("apb_prdata changed from %h to %h at the end of a refused read", prev_prdata, apb_prdata));
      if (apb_pready)
        apb_access_cycles = 0;
      prev_prdata = apb_prdata;
      prdata_known = 1;
    end
  end

  always @(negedge presetn) begin
    #0.005;
    if (pcyc > 2 && apb_pready !== 1'b0)
      fail("apb_pready still high just after presetn fell");
  end

  // APB master
  realtime apb_free_time = -1.0;
  int refused_base = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int expect_err,
                            output logic [31:0] rdata, output bit err, input bit immediate = 0);
    int waited;
    bit ended;
    if (!immediate && $realtime != apb_free_time) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    ended = 0;
    while (!ended && waited < 6) begin
      @(posedge pclk);
      waited++;
      ended = apb_pready && presetn;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    if (!ended) begin
      err = 1'b1;
      if (presetn)
        fail($sformatf("APB access to %h never ended", addr));
    end else if (waited != 3)
      fail($sformatf("APB access to %h ended in access cycle %0d", addr, waited));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $realtime;
    if (ended && expect_err == 0 && err)
      fail($sformatf("APB %s of %h ended with apb_pslverr", write ? "write" : "read", addr));
    if (ended && expect_err == 1 && !err)
      fail($sformatf("APB %s of %h ended without apb_pslverr", write ? "write" : "read", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input int expect_err = 0);
    logic [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, expect_err, rdata, err);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input int expect_err = 0);
    bit err;
    apb_access(1'b0, addr, 32'h0, expect_err, data, err);
  endtask

  // a staging write may meet the end of the previous load, so it is repeated
  task automatic apb_write_retry(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b1, addr, data, 2, rdata, err);
      if (!err)
        return;
    end
    fail($sformatf("write to %h refused twenty times", addr));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
    if (status[7:6] != lanes[1:0] && lanes != 0)
      fail($sformatf("STATUS LANES reads %0d, earlier %0d", status[7:6], lanes));
  endtask

  task automatic wait_unlocked();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (!status[0])
        return;
    end
    fail("STATUS LOCKED never falls");
    finish_run();
  endtask

  task automatic wait_load_done(input string where);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(status);
      if (!status[3])
        return;
    end
    fail($sformatf("LOAD_PENDING stays high %s", where));
  endtask

  // expected REFUSED counts every refusal since presetn, so the bench waits out the batch transfer first
  task automatic check_refused();
    logic [31:0] status;
    int expected;
    repeat (16) @(posedge pclk);
    #1;
    expected = refused_count - refused_base;
    if (expected > 16'hFFFF)
      expected = 16'hFFFF;
    read_status(status);
    if (status[31:16] != expected[15:0])
      fail($sformatf("STATUS REFUSED reads %0d, expected %0d", status[31:16], expected));
  endtask

  task automatic write_set(input int p);
    for (int w = 0; w < 9; w++)
      apb_write(ADDR_RU + 12'(4 * w), set_word(p, w), 0);
  endtask

  int armed_ppdu = -1;

  task automatic check_ctrl(input bit armed, input string where);
    logic [31:0] ctrl;
    apb_read(ADDR_CTRL, ctrl, 0);
    if (ctrl !== {31'h0, armed})
      fail($sformatf("CTRL reads %h %s", ctrl, where));
  endtask

  task automatic arm_set(input int p);
    write_set(p);
    apb_write(ADDR_CTRL, 32'h1, 0);
    check_ctrl(1, "after ARM");
    armed_ppdu = p;
    @(negedge clk);
    plan_ppdu = p;
    plan_fresh = 1;
  endtask

  int events_before = 0;

  task automatic wait_start_outcome();
    int events;
    events = events_before;
    for (int n = 0; n < 8 && start_events == events; n++)
      @(negedge clk);
    if (start_events == events)
      fail("bench lost track of a start pulse");
  endtask

  // the start goes out in the first cycle in which ppdu_busy is low
  task automatic start_when_free(input int p, input int expect_taken);
    int waited;
    @(negedge clk);
    waited = 0;
    while (ppdu_busy || ppdu_state == CANDIDATE) begin
      @(negedge clk);
      waited++;
      if (waited > 400000) begin
        fail("ppdu_busy never falls");
        finish_run();
      end
    end
    start_ppdu_index = p;
    start_expect = expect_taken;
    events_before = start_events;
    ppdu_start = 1'b1;
    @(negedge clk);
    ppdu_start = 1'b0;
    wait_start_outcome();
  endtask

  task automatic pulse_start(input int p, input int expect_taken, input int cycles = 1);
    @(negedge clk);
    start_ppdu_index = p;
    start_expect = expect_taken;
    events_before = start_events;
    ppdu_start = 1'b1;
    repeat (cycles) @(negedge clk);
    ppdu_start = 1'b0;
    wait_start_outcome();
  endtask

  task automatic wait_done(input int count);
    int waited;
    int limit;
    limit = 4 * set_word(cur_ppdu, 13) + 4 * set_word(cur_ppdu, 11) + 40000;
    waited = 0;
    while (done_count < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("PPDU %0d does not finish: %0d/%0d tones, %0d/%0d samples, %0d/%0d front-end samples of stream 0",
                       cur_ppdu, tone_ptr[0] - tone_off[cur_ppdu][0], tone_end[0] - tone_off[cur_ppdu][0],
                       smp_ptr[0] - tone_off[cur_ppdu][0], tone_end[0] - tone_off[cur_ppdu][0],
                       fe_ptr[0] - fe_off[cur_ppdu][0], fe_end[0] - fe_off[cur_ppdu][0]));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic prepare_after_reset(input int p, output bit armed);
    logic [31:0] status;
    read_status(status);
    armed = status[5];
    if (armed && armed_ppdu != p) begin
      apb_write(ADDR_CTRL, 32'h2, 0);
      armed = 0;
    end
    if (!armed) begin
      wait_unlocked();
      arm_set(p);
      #40;
    end
  endtask

  task automatic wait_recovered();
    int waited;
    waited = 0;
    @(negedge clk);
    while (recovering || ppdu_busy) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("the block does not leave reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_ppdu_cycle(input int offset);
    @(negedge clk);
    while (ppdu_state != IDLE && cyc < start_cycle + offset)
      @(negedge clk);
  endtask

  // the next staging write would only meet LOAD_PENDING, so the master waits out the acknowledge
  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
    apb_free_time = $realtime;
  endtask

  // tables
  task automatic load_row(input int table_index, input int row, input logic [63:0] data);
    apb_write_retry(ADDR_TBL_ADDR, 32'(table_index * 256 + row));
    apb_write_retry(ADDR_TBL_DATA0, data[31:0]);
    if (table_index != 0)
      apb_write_retry(ADDR_TBL_DATA1, data[63:32]);
    apb_write(ADDR_TBL_GO, 32'h0, 0);
    apb_idle(3);
    if (lanes == 2 && table_index == 1) begin
      apb_write_retry(ADDR_TBL_ADDR, 32'(512 + row));
      apb_write(ADDR_TBL_GO, 32'h0, 0);
      apb_idle(3);
    end
  endtask

  // tone plan of an RU, true for its data and pilot tones
  function automatic bit ru_tone(input logic [31:0] ru_word, input int k);
    int counts [0:7] = '{144, 64, 32, 16, 8, 4, 2, 1};
    int quarter_low [0:3] = '{-500, -253, 12, 259};
    int quarter_high [0:3] = '{-259, -12, 253, 500};
    int spans_106 [0:3] = '{1, 106, 108, 213};
    int spans_52 [0:7] = '{1, 52, 55, 106, 108, 159, 162, 213};
    int spans_26 [0:17] = '{1, 26, 27, 52, 55, 80, 81, 106, 108, 133, 134, 159, 162, 187, 188, 213, 216, 241};
    int code;
    int q;
    int b;
    int m;
    int parent;
    int position;
    int offset;
    int low;
    int high;
    bit in_996;

    code = ru_word[2:0];
    q = ru_word[15:8] % counts[code];
    b = (k + 2048) >> 10;
    m = k + 1536 - 1024 * b;
    in_996 = (m >= -500 && m <= -3) || (m >= 3 && m <= 500);
    case (code)
      7: return in_996;
      6: return b >> 1 == q && in_996;
      5: return b == q && in_996;
      4: return b == q >> 1 && ((q % 2 == 0) ? (m >= -500 && m <= -12 && !(m > -259 && m < -253))
                                              : (m >= 12 && m <= 500 && !(m > 253 && m < 259)));
      3: return b == q >> 2 && m >= quarter_low[q % 4] && m <= quarter_high[q % 4];
      default: begin
        parent = code == 2 ? q / 2 : code == 1 ? q / 4 : q / 9;
        position = code == 2 ? q % 2 : code == 1 ? q % 4 : q % 9;
        if (b != parent >> 2)
          return 0;
        offset = m - quarter_low[parent % 4];
        low = code == 2 ? spans_106[2 * position] : code == 1 ? spans_52[2 * position] : spans_26[2 * position];
        high = code == 2 ? spans_106[2 * position + 1] : code == 1 ? spans_52[2 * position + 1] : spans_26[2 * position + 1];
        return offset >= low && offset <= high;
      end
    endcase
  endfunction

  // training rows whose tones are null in every PPDU of the run are left unloaded
  task automatic load_tables(input bit skip_sine_row0);
    logic [31:0] status;
    logic [31:0] ru_word;
    logic [31:0] ltf_word;
    logic [63:0] expected;
    bit need_row [0:223];
    int size;
    int row;

    foreach (need_row[r]) need_row[r] = 0;
    for (int p = 0; p < ppdu_count; p++) begin
      ru_word = set_word(p, 0);
      ltf_word = set_word(p, 2);
      for (int t = 0; t < 512; t++)
        if (ru_tone(ru_word, 8 * (t - 256)))
          need_row[192 + (t >> 4)] = 1;
      for (int t = 0; t < 4096; t++)
        if (ltf_word[0] && ru_tone(ru_word, t - 2048))
          need_row[t >> 5] = 1;
        else if (!ltf_word[0] && t < 2048 && ru_tone(ru_word, 2 * (t - 1024)))
          need_row[128 + (t >> 5)] = 1;
    end

    // every training tone that the model gives a value must sit in a loaded row
    for (int p = 0; p < ppdu_count; p++) begin
      ltf_word = set_word(p, 2);
      size = ltf_word[0] ? 4096 : 2048;
      for (int s = 0; s < (ppdu_two(p) ? 2 : 1); s++)
        for (int i = 0; i < 512 + size && tone_off[p][s] + i < tone_off[p + 1][s]; i++) begin
          expected = tone_word(s, tone_off[p][s] + i);
          if (i < 512)
            row = 192 + (i >> 4);
          else
            row = ltf_word[0] ? (i - 512) >> 5 : 128 + ((i - 512) >> 5);
          if (expected[31:0] != 0 && !need_row[row])
            fail($sformatf("training row %0d is left unloaded, but tone %0d of stream %0d in PPDU %0d needs it", row, i, s, p));
        end
    end

    for (int r = 0; r < 224; r++)
      if (need_row[r])
        load_row(0, r, {32'h0, training_mem[r][31:0]});
    for (int r = skip_sine_row0 ? 1 : 0; r < 256; r++)
      load_row(1, r, sine_mem[r][63:0]);
    wait_load_done("after the table load");

    // table 3 never exists, table 2 only with two lanes
    apb_write_retry(ADDR_TBL_ADDR, 32'h300);
    apb_write(ADDR_TBL_GO, 32'h0, 1);
    if (lanes == 1) begin
      apb_write_retry(ADDR_TBL_ADDR, 32'h200);
      apb_write(ADDR_TBL_GO, 32'h0, 1);
    end
    read_status(status);
    if (status[3])
      fail("LOAD_PENDING high after a refused TBL_GO");
  endtask

  // power-on reset
  task automatic power_on();
    logic [31:0] status;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #4.1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    wait_recovered();
    repeat (6) @(posedge pclk);
    #1;
    lanes = 0;
    apb_read(ADDR_STATUS, status);
    lanes = status[7:6];
    if (lanes != 1 && lanes != 2) begin
      fail($sformatf("STATUS LANES reads %0d", lanes));
      finish_run();
    end
    if (status[0] || status[1] || status[3] || status[4] || status[5] || status[31:16] != 0)
      fail($sformatf("STATUS after reset reads %h", status));
    if (!status[2])
      fail("TABLES_OPEN low after reset");
  endtask

  task automatic check_final_status(input bit committed);
    logic [31:0] status;
    wait_unlocked();
    wait_load_done("at the end of the run");
    check_refused();
    read_status(status);
    if (status[5])
      fail("ARMED high at the end of the run");
    check_ctrl(0, "at the end of the run");
    if (committed && !status[1])
      fail("COMMITTED low after the last PPDU");
    if (!status[2])
      fail("TABLES_OPEN low with no PPDU active");
  endtask

  task automatic print_window(input realtime from_ns, input realtime to_ns);
    note($sformatf("FIGURE power_from_ns %0.3f", from_ns));
    note($sformatf("FIGURE power_to_ns %0.3f", to_ns));
  endtask

  // runs
  // each set is armed while the previous PPDU runs, and starts in the first free cycle
  task automatic run_sequence();
    int target;
    target = done_count + ppdu_count;
    for (int p = 0; p < ppdu_count; p++) begin
      wait_unlocked();
      arm_set(p);
      if (p == 0)
        #40;
      start_when_free(p, 1);
    end
    while (done_count < target)
      wait_done(done_count + 1);
  endtask

  task automatic run_workload();
    real rate;
    rx_data_on_valid = 1;
    run_sequence();
    rate = 1000.0 * result_samples / (result_last_fe_cycle - result_first_fe_cycle + 1);
    note($sformatf("FIGURE fe_samples_per_kcycle %0.1f", rate));
    note($sformatf("FIGURE fe_latency_cycles %0d", result_latency));
    print_window(result_start_time, result_last_time);
    check_final_status(1);
  endtask

  task automatic run_partial();
    rx_data_on_valid = 1;
    run_sequence();
    print_window(result_start_time, result_last_time);
    check_final_status(1);
  endtask

  task automatic run_idle();
    realtime from_ns;
    rx_data_on_valid = 1;
    if (window_cycles <= 0)
      fail("idle run without a window length");
    @(posedge clk);
    from_ns = $realtime;
    repeat (window_cycles) @(posedge clk);
    print_window(from_ns, $realtime);
    if (taken_count != 0 || done_count != 0)
      fail("a PPDU ran in the idle run");
    check_final_status(0);
  endtask

  task automatic run_stalls();
    for (int p = 0; p < ppdu_count; p++) begin
      case (p % 4)
        0: tone_policy_of[p] = TONE_ORDER01;
        1: tone_policy_of[p] = TONE_ORDER10;
        2: tone_policy_of[p] = TONE_ALTERNATE;
        default: tone_policy_of[p] = TONE_RANDOM;
      endcase
      enc_stall_of[p] = 1;
    end
    run_sequence();
    check_final_status(1);
  endtask

  task automatic run_ltf_stall();
    for (int p = 0; p < ppdu_count; p++)
      tone_policy_of[p] = TONE_BLOCKWISE;
    run_sequence();
    note($sformatf("front-end count lag behind 2/7 sample a cycle: at most %0d samples", worst_lag));
    if (worst_lag > 0)
      fail("a stream fell behind 2/7 front-end sample a cycle");
    check_final_status(1);
  endtask

  // a load that crosses into the clk side during rst_n must be written after the flush
  task automatic held_load(input int lane);
    logic [31:0] status;
    apb_write_retry(ADDR_TBL_ADDR, 32'(lane * 256));
    apb_write_retry(ADDR_TBL_DATA0, sine_mem[0][31:0]);
    apb_write_retry(ADDR_TBL_DATA1, sine_mem[0][63:32]);
    fork
      apb_write(ADDR_TBL_GO, 32'h0, 0);
      begin
        wait (apb_access_cycles == 2);
        #0.3;
        rst_n = 1'b0;
      end
    join
    read_status(status);
    if (!status[3])
      fail("LOAD_PENDING low after a TBL_GO accepted just before rst_n");
    for (int attempt = 0; attempt < 10 && status[2]; attempt++)
      read_status(status);
    if (status[2])
      fail("TABLES_OPEN stays high during rst_n");
    apb_write(ADDR_TBL_GO, 32'h0, 1);
    apb_write(ADDR_TBL_DATA0, ~sine_mem[0][31:0], 1);
    @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    wait_recovered();
    wait_load_done("after a load held through rst_n");
  endtask

  task automatic run_reset_clk();
    logic [31:0] status;
    int offset;
    bit rearmed;
    rx_pattern = RX_FULL;
    for (int lane = 1; lane <= lanes; lane++)
      held_load(lane);

    wait_unlocked();
    arm_set(0);
    #40;
    start_when_free(0, 1);
    for (int k = 0; k < 8; k++) begin
      // odd phases keep the next set armed through the reset
      rearmed = k % 2 == 1;
      if (rearmed) begin
        wait_unlocked();
        arm_set(k + 1);
      end
      check_refused();
      offset = 400 + 1300 * k;
      wait_ppdu_cycle(offset);
      if (ppdu_state == IDLE)
        fail($sformatf("PPDU %0d ended before its reset", k));
      @(posedge clk);
      #(period_ns * (2 * k + 1) / 16.0);
      rst_n = 1'b0;
      if (k == 3) begin
        read_status(status);
        if (status[2])
          fail("TABLES_OPEN high during rst_n");
        apb_write(ADDR_TBL_GO, 32'h0, 1);
        read_status(status);
        if (status[3])
          fail("LOAD_PENDING high after a TBL_GO refused during rst_n");
      end else
        wait_cycles(12 + k);
      @(posedge clk);
      #(period_ns * ((2 * k + 9) % 16 + 0.5) / 16.0);
      rst_n = 1'b1;

      // three starts in the first cycles out of reset are refused and counted
      for (int n = 0; n < 10 && !ifft_flush; n++)
        @(negedge clk);
      if (!ifft_flush)
        fail("ifft_flush does not rise after rst_n");
      start_expect = 0;
      ppdu_start = 1'b1;
      repeat (3) @(negedge clk);
      ppdu_start = 1'b0;

      if (rearmed) begin
        start_when_free(k + 1, 1);
      end else begin
        prepare_after_reset(k + 1, rearmed);
        start_when_free(k + 1, 1);
      end
    end
    wait_done(done_count + 1);
    if (dropped_count != 8)
      fail($sformatf("%0d PPDUs dropped by rst_n, expected 8", dropped_count));
    check_final_status(1);
  endtask

  task automatic run_reset_apb();
    logic [31:0] status;
    bit err;
    rx_pattern = RX_RANDOM;
    for (int k = 0; k < 6; k++) begin
      wait_recovered();
      wait_unlocked();
      arm_set(k);
      #200;

      // the pclk registers take the reset at the first pclk edge after presetn falls
      @(posedge pclk);
      #3.7;
      presetn = 1'b0;
      refused_base = refused_count;
      start_ppdu_index = k;
      start_expect = 2;
      @(posedge pclk);
      #0.01;
      repeat (k) begin
        @(posedge clk);
        #0.01;
      end
      events_before = start_events;
      ppdu_start = 1'b1;
      @(posedge clk);
      #0.01;
      ppdu_start = 1'b0;
      wait_start_outcome();
      if (last_start_taken)
        note($sformatf("start at clk edge %0d after presetn acts: taken", k));
      else
        note($sformatf("start at clk edge %0d after presetn acts: refused", k));

      // an access in the first pclk cycle after release
      @(posedge pclk);
      #4.3;
      presetn = 1'b1;
      apb_access(1'b0, ADDR_STATUS, 32'h0, 0, status, err, 1);
      if (status[5] || status[4] || status[3])
        fail($sformatf("STATUS right after presetn reads %h", status));
      apb_write(ADDR_CTRL, 32'h1, 1);
      if (last_start_taken)
        wait_done(done_count + 1);
      check_refused();
    end

    // a pclk reset in the middle of a PPDU leaves it running
    wait_unlocked();
    arm_set(6);
    #40;
    start_when_free(6, 1);
    wait_cycles(3000);
    @(posedge pclk);
    #6.1;
    presetn = 1'b0;
    refused_base = refused_count;
    repeat (3) @(posedge pclk);
    #2.2;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'h0, 0, status, err, 1);
    if (status[4] || status[5])
      fail($sformatf("STATUS right after presetn reads %h", status));
    wait_done(done_count + 1);
    check_final_status(0);
  endtask

  // rst_n falls a fraction of a cycle after a handshake on the encoder or the sample link
  task automatic reset_in_transfer(input int p, input bit sample_link, input real fraction);
    int waited;
    bit found;
    prepare_after_reset(p, found);
    start_when_free(p, 1);
    waited = 0;
    found = 0;
    while (!found) begin
      @(posedge clk);
      #(0.05 * period_ns);
      found = sample_link ? (ifft_smp_ready[0] && ifft_smp_valid[0]) : (enc_ready[0] && enc_valid[0]);
      waited++;
      if (waited > 40000) begin
        fail("no cycle with valid and ready both high");
        finish_run();
      end
    end
    #((fraction - 0.05) * period_ns);
    rst_n = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b1;
    wait_recovered();
  endtask

  task automatic run_reset_ready();
    logic [31:0] status;
    logic [31:0] rdata;
    bit err;
    bit found;
    int plan_ppdus [0:3] = '{0, 0, 1, 1};
    real fractions [0:1] = '{0.1, 0.9};
    rx_pattern = RX_RANDOM;

    for (int n = 0; n < 4; n++)
      reset_in_transfer(plan_ppdus[n], n % 2 == 1, fractions[n / 2]);

    // presetn with an access in its last cycle, while a PPDU runs on
    for (int n = 0; n < 2; n++) begin
      prepare_after_reset(2 + n, found);
      start_when_free(2 + n, 1);
      wait_cycles(2000);
      fork
        apb_access(1'b1, ADDR_TBL_DATA0, 32'h5a5a_0000, 2, rdata, err);
        begin
          wait (apb_access_cycles == 2);
          #(fractions[n] * 10.0);
          presetn = 1'b0;
          refused_base = refused_count;
        end
      join
      apb_access(1'b0, ADDR_STATUS, 32'h0, 2, rdata, err);
      @(posedge pclk);
      #5.3;
      presetn = 1'b1;
      apb_access(1'b0, ADDR_STATUS, 32'h0, 0, status, err, 1);
      if (status[4] || status[5])
        fail($sformatf("STATUS right after presetn reads %h", status));
      wait_done(done_count + 1);
    end

    // both resets again in scan_mode, which bypasses the reset synchronizers, and a PPDU to the end
    @(negedge clk);
    scan_mode = 1'b1;
    @(posedge pclk);
    #2.5;
    presetn = 1'b0;
    refused_base = refused_count;
    repeat (2) @(posedge pclk);
    #5.3;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_STATUS, 32'h0, 0, status, err, 1);
    if (status[4] || status[5])
      fail($sformatf("STATUS right after presetn in scan_mode reads %h", status));
    reset_in_transfer(0, 0, 0.1);
    prepare_after_reset(4, found);
    start_when_free(4, 1);
    wait_done(done_count + 1);
    @(negedge clk);
    scan_mode = 1'b0;

    if (dropped_count != 5)
      fail($sformatf("%0d PPDUs dropped by rst_n, expected 5", dropped_count));
    check_final_status(1);
  endtask

  task automatic check_readback(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(addr, data, 0);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  task automatic run_apb();
    logic [31:0] status;
    logic [31:0] masks [0:8] = '{32'h0000_FF07, 32'h0000_0071, 32'h0000_00F1, 32'h0000_0003, 32'h000F_FF07,
                                 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF};
    logic [11:0] unlisted [0:7] = '{12'h008, 12'h00C, 12'h034, 12'h03C, 12'h050, 12'h100, 12'h800, 12'hFFC};
    bit committed;
    logic [31:0] rdata;
    bit err;
    string outcome;
    rx_pattern = RX_RANDOM;

    // addresses and access kinds
    apb_read(ADDR_TBL_GO, status, 1);
    apb_write(ADDR_STATUS, 32'h0, 1);
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], status, 1);
      apb_write(unlisted[i], 32'hFFFF_FFFF, 1);
    end
    check_ctrl(0, "after reset");

    // arming needs every shadow register
    apb_write(ADDR_CTRL, 32'h1, 1);
    apb_write(ADDR_CTRL, 32'h2, 1);
    apb_write(ADDR_CTRL, 32'h3, 1);
    apb_write(ADDR_CTRL, 32'h0, 0);
    for (int w = 0; w < 8; w++)
      apb_write(ADDR_RU + 12'(4 * w), 32'hFFFF_FFFF, 0);
    read_status(status);
    if (status[4] || status[5] || status[0])
      fail($sformatf("STATUS with one shadow register unwritten reads %h", status));
    apb_write(ADDR_CTRL, 32'h1, 1);
    apb_write(ADDR_RU + 12'h023, 32'hFFFF_FFFF, 0);
    read_status(status);
    if (!status[4])
      fail("ALL_WRITTEN low after every shadow register was written");
    for (int w = 0; w < 9; w++)
      check_readback(ADDR_RU + 12'(4 * w), masks[w]);
    apb_write(ADDR_TBL_ADDR, 32'hFFFF_FFFF, 0);
    check_readback(ADDR_TBL_ADDR, 32'h0000_03FF);
    apb_write(ADDR_TBL_DATA0, 32'h1234_5678, 0);
    check_readback(ADDR_TBL_DATA0, 32'h1234_5678);
    apb_write(ADDR_TBL_DATA1, 32'h9abc_def0, 0);
    check_readback(ADDR_TBL_DATA1, 32'h9abc_def0);
    apb_write(ADDR_TBL_GO, 32'h0, 1);
    read_status(status);
    if (status[3])
      fail("LOAD_PENDING high after TBL_GO to table 3");

    // locked set
    write_set(0);
    for (int w = 0; w < 9; w++)
      check_readback(ADDR_RU + 12'(4 * w), set_word(0, w) & masks[w]);
    apb_write(ADDR_CTRL, 32'h1, 0);
    read_status(status);
    if (!status[5] || !status[0] || status[1])
      fail($sformatf("STATUS after ARM reads %h", status));
    check_ctrl(1, "after ARM");
    apb_write(ADDR_RU + 12'h014, ~set_word(0, 5), 1);
    check_readback(ADDR_RU + 12'h014, set_word(0, 5));
    apb_write(ADDR_CTRL, 32'h1, 1);
    apb_write(ADDR_CTRL, 32'h2, 0);
    wait_unlocked();
    read_status(status);
    if (status[5] || status[1])
      fail($sformatf("STATUS after DISARM reads %h", status));
    check_ctrl(0, "after DISARM");

    // a start without an armed set
    pulse_start(0, 0);
    check_refused();

    // DISARM against a start
    for (int j = 0; j < 2; j++) begin
      wait_unlocked();
      arm_set(j);
      #40;
      fork
        apb_write(ADDR_CTRL, 32'h2, 0);
        begin
          wait (apb_access_cycles == 2);
          #(j == 0 ? 7.5 : 11.5);
          pulse_start(j, 2);
        end
      join
      wait_unlocked();
      read_status(status);
      committed = status[1];
      if (committed)
        note("DISARM against a start: committed");
      else
        note("DISARM against a start: released");
      if (committed != last_start_taken)
        fail($sformatf("COMMITTED %b after DISARM against a start, but the start was %s", committed,
                       last_start_taken ? "taken" : "refused"));
      if (status[5])
        fail("ARMED high after DISARM");
      check_ctrl(0, "after DISARM against a start");
      if (last_start_taken) begin
        wait_cycles(200);
        pulse_start(j, 0);
        read_status(status);
        if (status[2])
          fail("TABLES_OPEN high during a PPDU");
        if (!status[3])
          apb_write(ADDR_TBL_GO, 32'h0, 1);
        wait_done(done_count + 1);
      end
      check_refused();
    end

    // table loads at pclk phases around the start
    for (int j = 2; j < ppdu_count; j++) begin
      wait_unlocked();
      arm_set(j);
      #40;
      wait_recovered();

      // TBL_GO ends from about 8 ns before the start to about 45 ns after it
      apb_write_retry(ADDR_TBL_ADDR, 32'h100);
      apb_write_retry(ADDR_TBL_DATA0, sine_mem[0][31:0]);
      fork
        begin
          apb_write(ADDR_TBL_DATA1, sine_mem[0][63:32], 0);
          apb_access(1'b1, ADDR_TBL_GO, 32'h0, 2, rdata, err);
        end
        begin
          #(87.0 - 10.6 * (j - 2));
          pulse_start(j, 1, j == 2 ? 2 : 1);
        end
      join
      wait_cycles(100);
      read_status(status);
      if (err)
        outcome = "refused";
      else if (status[3])
        outcome = "held until the PPDU ends";
      else
        outcome = "written before the PPDU";
      note($sformatf("TBL_GO ending about %0.0f ns after the start of PPDU %0d: %s", 10.6 * (j - 2) - 8.0, j, outcome));
      if (status[3]) begin
        apb_write(ADDR_TBL_DATA0, 32'h0, 1);
        apb_write(ADDR_TBL_GO, 32'h0, 1);
      end
      pulse_start(j, 0);
      wait_done(done_count + 1);
      wait_load_done("after a PPDU that met a table load");
    end
    check_final_status(1);
  endtask

  // main
  initial begin
    logic [31:0] seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int p = 0; p <= MAX_PPDU; p++) begin
      tone_policy_of[p] = TONE_ALWAYS;
      enc_stall_of[p] = 0;
    end
    if (test_name == "")
      fail("no +test=NAME given");
    else
      load_case();
    if (errors > 0)
      finish_run();
    power_on();

    // The clk side has nothing to do but answer load handshakes while the
    // tables load, and it runs at a quarter of its rate until the last load is
    // acknowledged. The apb run keeps the full rate to check the whole load at
    // the stated clock ratio as well.
    if (test_name != "apb")
      set_clk_period(LOAD_SLOWDOWN * period_ns);
    load_tables(test_name == "reset_clk");
    set_clk_period(period_ns);
    repeat (2) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "stalls": run_stalls();
      "training": begin
        rx_pattern = RX_RANDOM;
        run_sequence();
        check_final_status(1);
      end
      "constellations": begin
        rx_pattern = RX_FULL;
        for (int p = 1; p < ppdu_count; p += 2)
          tone_policy_of[p] = TONE_RANDOM;
        run_sequence();
        check_final_status(1);
      end
      "ltf_stall": run_ltf_stall();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "reset_ready": run_reset_ready();
      "apb": run_apb();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_cycles(20);
    if (ppdu_state != IDLE)
      fail("a PPDU is still active at the end of the run");
    note($sformatf("%0d PPDUs taken, %0d completed, %0d dropped by rst_n, %0d starts refused, %0d clk cycles",
             taken_count, done_count, dropped_count, refused_count, cyc));
    finish_run();
  end

endmodule
