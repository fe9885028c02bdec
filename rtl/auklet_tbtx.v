module auklet_tbtx #(
  parameter LANES = 1
) (
  input  wire         clk,
  input  wire         pclk,
  input  wire         rst_n,
  input  wire         presetn,

  input  wire [1:0]   enc_valid,
  output wire [1:0]   enc_ready,
  input  wire [23:0]  enc_data,

  input  wire         ppdu_start,
  output wire         ppdu_busy,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0]  apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  output wire [1:0]   ifft_tone_valid,
  input  wire [1:0]   ifft_tone_ready,
  output wire [1:0]   ifft_tone_last,
  output wire [63:0]  ifft_tone_data,

  input  wire [1:0]   ifft_smp_valid,
  output wire [1:0]   ifft_smp_ready,
  input  wire [63:0]  ifft_smp_data,

  output wire         ifft_flush,
  input  wire         ifft_flush_ack,

  output wire [1:0]   fe_valid,
  output wire [1:0]   fe_first,
  output wire [63:0]  fe_data,

  input  wire         rx_in_valid,
  input  wire [127:0] rx_in_data,
  output wire         rx_out_valid,
  output wire [127:0] rx_out_data,

  input  wire         scan_en,
  input  wire         scan_mode,
  // chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out
);

  // internal resets
  wire rst;
  wire prst;

  tbtx_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  tbtx_reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst       (prst)
  );

  // shadow set and crossings
  wire [2:0]  sh_ru_size;
  wire [7:0]  sh_ru_index;
  wire        sh_two;
  wire [2:0]  sh_i0;
  wire        sh_ltf4x;
  wire [3:0]  sh_nltf;
  wire [1:0]  sh_gi;
  wire [2:0]  sh_const;
  wire [11:0] sh_nsym;
  wire [31:0] sh_cfo;
  wire [15:0] sh_toff;
  wire [15:0] sh_pow0;
  wire [15:0] sh_pow1;

  wire        arm_req;
  wire        arm_ack;
  wire        arm_hold;
  wire        tbl_req;
  wire        tbl_ack;
  wire        tbl_open;
  wire [1:0]  tbl_sel;
  wire [7:0]  tbl_row;
  wire [63:0] tbl_data;
  wire        cnt_req;
  wire        cnt_ack;
  wire [15:0] cnt_data;

  // active set
  wire        go;
  wire [2:0]  act_ru_size;
  wire [7:0]  act_ru_index;
  wire        act_two;
  wire [2:0]  act_i0;
  wire        act_ltf4x;
  wire [3:0]  act_nltf;
  wire [1:0]  act_gi;
  wire [2:0]  act_const;
  wire [11:0] act_nsym;
  wire [31:0] act_cfo;
  wire [15:0] act_toff;
  wire [15:0] act_pow0;
  wire [15:0] act_pow1;

  // table writes
  wire        tbl_we_train;
  wire [1:0]  tbl_we_sine;
  wire [7:0]  tbl_wrow;
  wire [63:0] tbl_wdata;

  wire        link_hold;
  wire        fe_last;
  wire        tx_clock_on;

  tbtx_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sh_ru_size  (sh_ru_size),
    .sh_ru_index (sh_ru_index),
    .sh_two      (sh_two),
    .sh_i0       (sh_i0),
    .sh_ltf4x    (sh_ltf4x),
    .sh_nltf     (sh_nltf),
    .sh_gi       (sh_gi),
    .sh_const    (sh_const),
    .sh_nsym     (sh_nsym),
    .sh_cfo      (sh_cfo),
    .sh_toff     (sh_toff),
    .sh_pow0     (sh_pow0),
    .sh_pow1     (sh_pow1),
    .arm_req     (arm_req),
    .arm_ack     (arm_ack),
    .arm_hold    (arm_hold),
    .tbl_req     (tbl_req),
    .tbl_ack     (tbl_ack),
    .tbl_open    (tbl_open),
    .tbl_sel     (tbl_sel),
    .tbl_row     (tbl_row),
    .tbl_data    (tbl_data),
    .cnt_req     (cnt_req),
    .cnt_ack     (cnt_ack),
    .cnt_data    (cnt_data)
  );

  tbtx_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ppdu_start     (ppdu_start),
    .ppdu_busy      (ppdu_busy),
    .ifft_flush     (ifft_flush),
    .ifft_flush_ack (ifft_flush_ack),
    .sh_ru_size     (sh_ru_size),
    .sh_ru_index    (sh_ru_index),
    .sh_two         (sh_two),
    .sh_i0          (sh_i0),
    .sh_ltf4x       (sh_ltf4x),
    .sh_nltf        (sh_nltf),
    .sh_gi          (sh_gi),
    .sh_const       (sh_const),
    .sh_nsym        (sh_nsym),
    .sh_cfo         (sh_cfo),
    .sh_toff        (sh_toff),
    .sh_pow0        (sh_pow0),
    .sh_pow1        (sh_pow1),
    .arm_req        (arm_req),
    .arm_ack        (arm_ack),
    .arm_hold       (arm_hold),
    .tbl_req        (tbl_req),
    .tbl_ack        (tbl_ack),
    .tbl_open       (tbl_open),
    .tbl_sel        (tbl_sel),
    .tbl_row        (tbl_row),
    .tbl_data       (tbl_data),
    .cnt_req        (cnt_req),
    .cnt_ack        (cnt_ack),
    .cnt_data       (cnt_data),
    .go             (go),
    .act_ru_size    (act_ru_size),
    .act_ru_index   (act_ru_index),
    .act_two        (act_two),
    .act_i0         (act_i0),
    .act_ltf4x      (act_ltf4x),
    .act_nltf       (act_nltf),
    .act_gi         (act_gi),
    .act_const      (act_const),
    .act_nsym       (act_nsym),
    .act_cfo        (act_cfo),
    .act_toff       (act_toff),
    .act_pow0       (act_pow0),
    .act_pow1       (act_pow1),
    .link_hold      (link_hold),
    .tbl_we_train   (tbl_we_train),
    .tbl_we_sine    (tbl_we_sine),
    .tbl_wrow       (tbl_wrow),
    .tbl_wdata      (tbl_wdata),
    .tx_clock_on    (tx_clock_on),
    .fe_last        (fe_last)
  );

  // transmit clock
  // Every unit from the tone mapper to the rotator runs on this branch,
  // with its own gates below it. The enable is the register alone, which
  // opens from the second edge of a reset, because the reset would reach
  // this gate near the root late and at any phase.
  wire gclk_tx;

  tbtx_clock_gate u_cg_tx (
    .clk     (clk),
    .en      (tx_clock_on),
    .test_en (scan_en),
    .gclk    (gclk_tx)
  );

  // tone side
  wire        tm_valid;
  wire        tm_stream;
  wire [1:0]  tm_kind;
  wire [2:0]  tm_ltf_n;
  wire [11:0] tm_j;
  wire [11:0] tm_k;
  wire [1:0]  tm_class;
  wire        tm_last;
  wire [31:0] tm_value;
  wire [1:0]  tone_pop;

  tbtx_tone_map u_tone_map (
    .clk          (gclk_tx),
    .rst          (rst),
    .scan_en      (scan_en),
    .enc_valid    (enc_valid),
    .enc_ready    (enc_ready),
    .enc_data     (enc_data),
    .go           (go),
    .act_ru_size  (act_ru_size),
    .act_ru_index (act_ru_index),
    .act_two      (act_two),
    .act_ltf4x    (act_ltf4x),
    .act_nltf     (act_nltf),
    .act_const    (act_const),
    .act_nsym     (act_nsym),
    .tone_pop     (tone_pop),
    .tm_valid     (tm_valid),
    .tm_stream    (tm_stream),
    .tm_kind      (tm_kind),
    .tm_ltf_n     (tm_ltf_n),
    .tm_j         (tm_j),
    .tm_k         (tm_k),
    .tm_class     (tm_class),
    .tm_last      (tm_last),
    .tm_value     (tm_value)
  );

  wire        tr_valid;
  wire        tr_stream;
  wire [1:0]  tr_kind;
  wire [11:0] tr_k;
  wire        tr_null;
  wire        tr_last;
  wire [31:0] tr_value;
  wire [2:0]  tr_pphase;

  tbtx_train u_train (
    .clk          (gclk_tx),
    .rst          (rst),
    .scan_en      (scan_en),
    .tm_valid     (tm_valid),
    .tm_stream    (tm_stream),
    .tm_kind      (tm_kind),
    .tm_ltf_n     (tm_ltf_n),
    .tm_j         (tm_j),
    .tm_k         (tm_k),
    .tm_class     (tm_class),
    .tm_last      (tm_last),
    .tm_value     (tm_value),
    .act_ltf4x    (act_ltf4x),
    .act_nltf     (act_nltf),
    .act_i0       (act_i0),
    .tbl_we_train (tbl_we_train),
    .tbl_wrow     (tbl_wrow),
    .tbl_wdata    (tbl_wdata[31:0]),
    .tr_valid     (tr_valid),
    .tr_stream    (tr_stream),
    .tr_kind      (tr_kind),
    .tr_k         (tr_k),
    .tr_null      (tr_null),
    .tr_last      (tr_last),
    .tr_value     (tr_value),
    .tr_pphase    (tr_pphase)
  );

  tbtx_precorr #(
    .LANES (LANES)
  ) u_precorr (
    .clk             (gclk_tx),
    .rst             (rst),
    .scan_en         (scan_en),
    .tr_valid        (tr_valid),
    .tr_stream       (tr_stream),
    .tr_kind         (tr_kind),
    .tr_k            (tr_k),
    .tr_null         (tr_null),
    .tr_last         (tr_last),
    .tr_value        (tr_value),
    .tr_pphase       (tr_pphase),
    .act_gi          (act_gi),
    .act_i0          (act_i0),
    .act_toff        (act_toff),
    .act_pow0        (act_pow0),
    .act_pow1        (act_pow1),
    .go              (go),
    .ifft_tone_valid (ifft_tone_valid),
    .ifft_tone_ready (ifft_tone_ready),
    .ifft_tone_last  (ifft_tone_last),
    .ifft_tone_data  (ifft_tone_data),
    .tone_pop        (tone_pop)
  );

  // sample side
  wire        sq_valid;
  wire        sq_stream;
  wire        sq_first;
  wire        sq_last;
  wire [31:0] sq_data;

  tbtx_seq u_seq (
    .clk            (gclk_tx),
    .rst            (rst),
    .scan_en        (scan_en),
    .ifft_smp_valid (ifft_smp_valid),
    .ifft_smp_ready (ifft_smp_ready),
    .ifft_smp_data  (ifft_smp_data),
    .link_hold      (link_hold),
    .go             (go),
    .act_two        (act_two),
    .act_ltf4x      (act_ltf4x),
    .act_nltf       (act_nltf),
    .act_gi         (act_gi),
    .act_nsym       (act_nsym),
    .sq_valid       (sq_valid),
    .sq_stream      (sq_stream),
    .sq_first       (sq_first),
    .sq_last        (sq_last),
    .sq_data        (sq_data)
  );

  tbtx_rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk         (gclk_tx),
    .rst         (rst),
    .scan_en     (scan_en),
    .sq_valid    (sq_valid),
    .sq_stream   (sq_stream),
    .sq_first    (sq_first),
    .sq_last     (sq_last),
    .sq_data     (sq_data),
    .act_cfo     (act_cfo),
    .go          (go),
    .tbl_we_sine (tbl_we_sine),
    .tbl_wrow    (tbl_wrow),
    .tbl_wdata   (tbl_wdata),
    .fe_valid    (fe_valid),
    .fe_first    (fe_first),
    .fe_data     (fe_data),
    .fe_last     (fe_last)
  );

  // receive bus
  tbtx_rx_pipe u_rx_pipe (
    .clk          (clk),
    .scan_en      (scan_en),
    .rx_in_valid  (rx_in_valid),
    .rx_in_data   (rx_in_data),
    .rx_out_valid (rx_out_valid),
    .rx_out_data  (rx_out_data)
  );

  assign scan_out = 8'b0;

endmodule
