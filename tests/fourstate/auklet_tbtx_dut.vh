  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [1:0]   enc_valid = 2'b00;
  wire [1:0]   enc_ready;
  reg  [23:0]  enc_data = 24'd0;
  reg          ppdu_start = 1'b0;
  wire         ppdu_busy;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [1:0]   ifft_tone_valid;
  reg  [1:0]   ifft_tone_ready = 2'b00;
  wire [1:0]   ifft_tone_last;
  wire [63:0]  ifft_tone_data;
  reg  [1:0]   ifft_smp_valid = 2'b00;
  wire [1:0]   ifft_smp_ready;
  reg  [63:0]  ifft_smp_data = 64'd0;
  wire         ifft_flush;
  reg          ifft_flush_ack = 1'b0;
  wire [1:0]   fe_valid;
  wire [1:0]   fe_first;
  wire [63:0]  fe_data;
  reg          rx_in_valid = 1'b0;
  reg  [127:0] rx_in_data = 128'd0;
  wire         rx_out_valid;
  wire [127:0] rx_out_data;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  auklet_tbtx dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_data        (enc_data),
    .ppdu_start      (ppdu_start),
    .ppdu_busy       (ppdu_busy),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ifft_tone_valid (ifft_tone_valid),
    .ifft_tone_ready (ifft_tone_ready),
    .ifft_tone_last  (ifft_tone_last),
    .ifft_tone_data  (ifft_tone_data),
    .ifft_smp_valid  (ifft_smp_valid),
    .ifft_smp_ready  (ifft_smp_ready),
    .ifft_smp_data   (ifft_smp_data),
    .ifft_flush      (ifft_flush),
    .ifft_flush_ack  (ifft_flush_ack),
    .fe_valid        (fe_valid),
    .fe_first        (fe_first),
    .fe_data         (fe_data),
    .rx_in_valid     (rx_in_valid),
    .rx_in_data      (rx_in_data),
    .rx_out_valid    (rx_out_valid),
    .rx_out_data     (rx_out_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
