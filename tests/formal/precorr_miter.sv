module precorr_miter (
  input wire        clk,
  input wire        rst,
  input wire        scan_en,
  input wire        tr_valid,
  input wire        tr_stream,
  input wire [1:0]  tr_kind,
  input wire [11:0] tr_k,
  input wire        tr_null,
  input wire        tr_last,
  input wire [31:0] tr_value,
  input wire [2:0]  tr_pphase,
  input wire        go,
  input wire [1:0]  act_gi,
  input wire [2:0]  act_i0,
  input wire [15:0] act_toff,
  input wire [15:0] act_pow0,
  input wire [15:0] act_pow1,
  input wire [1:0]  ifft_tone_ready
);

  wire [1:0]  clean_valid;
  wire [1:0]  clean_last;
  wire [63:0] clean_data;
  wire [1:0]  clean_pop;
  wire [1:0]  mutant_valid;
  wire [1:0]  mutant_last;
  wire [63:0] mutant_data;
  wire [1:0]  mutant_pop;

  precorr_clean u_clean (
    .clk             (clk),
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
    .go              (go),
    .act_gi          (act_gi),
    .act_i0          (act_i0),
    .act_toff        (act_toff),
    .act_pow0        (act_pow0),
    .act_pow1        (act_pow1),
    .ifft_tone_valid (clean_valid),
    .ifft_tone_ready (ifft_tone_ready),
    .ifft_tone_last  (clean_last),
    .ifft_tone_data  (clean_data),
    .tone_pop        (clean_pop)
  );

  precorr_mutant u_mutant (
    .clk             (clk),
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
    .go              (go),
    .act_gi          (act_gi),
    .act_i0          (act_i0),
    .act_toff        (act_toff),
    .act_pow0        (act_pow0),
    .act_pow1        (act_pow1),
    .ifft_tone_valid (mutant_valid),
    .ifft_tone_ready (ifft_tone_ready),
    .ifft_tone_last  (mutant_last),
    .ifft_tone_data  (mutant_data),
    .tone_pop        (mutant_pop)
  );

  // every output in every cycle, valid or not
  always @(*)
    assert ({clean_valid, clean_last, clean_data, clean_pop} == {mutant_valid, mutant_last, mutant_data, mutant_pop});

endmodule
