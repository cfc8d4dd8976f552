// Back end of the core: codeword buffer, pattern selection with coefficient readout, and corrector
module fec_back
  import fec_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               cwb_wr_valid,
  input  logic                               cwb_wr_first,
  input  logic                               cwb_wr_last,
  input  logic [BEAT_SYMS*SYM_BITS-1:0]      cwb_wr_data,
  input  logic                               sel_start,
  input  logic                               sel_bank,
  input  logic                               sel_chase_en,
  input  logic [N_TRACK*SYM_BITS-1:0]        sel_deg,
  input  logic [N_TRACK*SYM_BITS-1:0]        sel_flip,
  input  logic [N_PATTERN-1:0]               res_ok,
  input  logic [8*N_PATTERN-1:0]             res_weight,
  input  logic [5*N_PATTERN-1:0]             res_count,
  output logic [4:0]                         coef_sel,
  input  logic [2*SYM_BITS*N_PATTERN-1:0]    coef_data,
  output logic                               out_valid,
  output logic                               out_start,
  output logic [BEAT_SYMS*SYM_BITS-1:0]      out_data,
  output logic [OUT_COUNT_BITS-1:0]          out_count,
  output logic                               out_uncorr,
  output logic                               ev_out,
  output logic [OUT_COUNT_BITS-1:0]          ev_out_count,
  output logic                               ev_out_uncorr
);

  logic                               shadow_ready;
  logic                               read_start;
  logic [(T_CORR+1)*SYM_BITS-1:0]     shadow_locator;
  logic [T_CORR*SYM_BITS-1:0]         shadow_evaluator;
  logic [N_TRACK*SYM_BITS-1:0]        shadow_deg;
  logic [N_TRACK*SYM_BITS-1:0]        shadow_flip;
  logic [N_TRACK-1:0]                 shadow_mask;
  logic [OUT_COUNT_BITS-1:0]          shadow_count;
  logic                               shadow_uncorr;
  logic [BEAT_SYMS*SYM_BITS-1:0]      rd_data;

  fec_cw_buffer u_cw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (cwb_wr_valid),
    .wr_first  (cwb_wr_first),
    .wr_last   (cwb_wr_last),
    .wr_data   (cwb_wr_data),
    .rd_start  (read_start),
    .rd_data   (rd_data)
  );

  fec_select u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sel_start        (sel_start),
    .sel_bank         (sel_bank),
    .sel_chase_en     (sel_chase_en),
    .sel_deg          (sel_deg),
    .sel_flip         (sel_flip),
    .res_ok           (res_ok),
    .res_weight       (res_weight),
    .res_count        (res_count),
    .coef_sel         (coef_sel),
    .coef_data        (coef_data),
    .shadow_ready     (shadow_ready),
    .shadow_locator   (shadow_locator),
    .shadow_evaluator (shadow_evaluator),
    .shadow_deg       (shadow_deg),
    .shadow_flip      (shadow_flip),
    .shadow_mask      (shadow_mask),
    .shadow_count     (shadow_count),
    .shadow_uncorr    (shadow_uncorr)
  );

  fec_corrector u_corrector (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .shadow_ready     (shadow_ready),
    .shadow_locator   (shadow_locator),
    .shadow_evaluator (shadow_evaluator),
    .shadow_deg       (shadow_deg),
    .shadow_flip      (shadow_flip),
    .shadow_mask      (shadow_mask),
    .shadow_count     (shadow_count),
    .shadow_uncorr    (shadow_uncorr),
    .read_start       (read_start),
    .rd_data          (rd_data),
    .out_valid        (out_valid),
    .out_start        (out_start),
    .out_data         (out_data),
    .out_count        (out_count),
    .out_uncorr       (out_uncorr),
    .ev_out           (ev_out),
    .ev_out_count     (ev_out_count),
    .ev_out_uncorr    (ev_out_uncorr)
  );

endmodule
