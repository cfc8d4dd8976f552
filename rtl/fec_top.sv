// Norbergite-FEC block: front end, eight pattern tiles, back end, control ring and bus stage
module fec_top
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [299:0] in_data,
  input  logic [575:0] bus_in,
  output logic [575:0] bus_out,
  output logic         out_valid,
  output logic         out_start,
  output logic [99:0]  out_data,
  output logic [4:0]   out_count,
  output logic         out_uncorr,
  output logic         retry_req,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_reset_n;

  // configuration and events
  logic       cfg_valid;
  logic       cfg_retry_en;
  logic       cfg_chase_en;
  logic [2:0] cfg_rel_threshold;
  logic [9:0] cfg_retry_limit;
  logic       ev_retry;
  logic       ev_framing;
  logic       ev_out;
  logic [4:0] ev_out_count;
  logic       ev_out_uncorr;

  // codeword buffer writes
  logic        cwb_wr_valid;
  logic        cwb_wr_first;
  logic        cwb_wr_last;
  logic [99:0] cwb_wr_data;

  // dispatch and reliability stream
  logic [N_PATTERN-1:0]          disp_load;
  logic [N_SYN*SYM_BITS-1:0]     disp_syn;
  logic                          disp_zero;
  logic [N_TRACK-1:0]            disp_mask;
  logic                          kes_start;
  logic                          rel_valid;
  logic                          rel_first;
  logic [REL_BITS*CHIEN_PAR-1:0] rel_data;
  logic [2*CHIEN_PAR-1:0]        rel_tag;

  // selection
  logic                        sel_start;
  logic                        sel_bank;
  logic                        sel_chase_en;
  logic [N_TRACK*SYM_BITS-1:0] sel_deg;
  logic [N_TRACK*SYM_BITS-1:0] sel_flip;

  // tile results and coefficients
  logic [N_PATTERN-1:0]            res_ok;
  logic [8*N_PATTERN-1:0]          res_weight;
  logic [5*N_PATTERN-1:0]          res_count;
  logic [4:0]                      coef_sel;
  logic [2*SYM_BITS*N_PATTERN-1:0] coef_data;

  // ring register access
  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  // reset synchronizers
  fec_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_n)
  );

  fec_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  // front end
  fec_front u_front (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .cfg_valid(cfg_valid),
    .cfg_retry_en(cfg_retry_en),
    .cfg_chase_en(cfg_chase_en),
    .cfg_rel_threshold(cfg_rel_threshold),
    .cfg_retry_limit(cfg_retry_limit),
    .retry_req(retry_req),
    .ev_retry(ev_retry),
    .ev_framing(ev_framing),
    .cwb_wr_valid(cwb_wr_valid),
    .cwb_wr_first(cwb_wr_first),
    .cwb_wr_last(cwb_wr_last),
    .cwb_wr_data(cwb_wr_data),
    .disp_load(disp_load),
    .disp_syn(disp_syn),
    .disp_zero(disp_zero),
    .disp_mask(disp_mask),
    .kes_start(kes_start),
    .rel_valid(rel_valid),
    .rel_first(rel_first),
    .rel_data(rel_data),
    .rel_tag(rel_tag),
    .sel_start(sel_start),
    .sel_bank(sel_bank),
    .sel_chase_en(sel_chase_en),
    .sel_deg(sel_deg),
    .sel_flip(sel_flip)
  );

  // pattern tiles
  for (genvar k = 0; k < N_PATTERN; k++) begin : g_tile
    fec_tile u_tile (
      .clk(clk),
      .rst_n(core_rst_n),
      .disp_load(disp_load[k]),
      .disp_syn(disp_syn),
      .disp_zero(disp_zero),
      .disp_mask(disp_mask),
      .kes_start(kes_start),
      .rel_valid(rel_valid),
      .rel_first(rel_first),
      .rel_data(rel_data),
      .rel_tag(rel_tag),
      .res_valid(),
      .res_ok(res_ok[k]),
      .res_weight(res_weight[8*k +: 8]),
      .res_count(res_count[5*k +: 5]),
      .coef_sel(coef_sel),
      .coef_data(coef_data[2*SYM_BITS*k +: 2*SYM_BITS]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(2'b00),
      .scan_out()
    );
  end

  // back end
  fec_back u_back (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cwb_wr_valid(cwb_wr_valid),
    .cwb_wr_first(cwb_wr_first),
    .cwb_wr_last(cwb_wr_last),
    .cwb_wr_data(cwb_wr_data),
    .sel_start(sel_start),
    .sel_bank(sel_bank),
    .sel_chase_en(sel_chase_en),
    .sel_deg(sel_deg),
    .sel_flip(sel_flip),
    .res_ok(res_ok),
    .res_weight(res_weight),
    .res_count(res_count),
    .coef_sel(coef_sel),
    .coef_data(coef_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_data(out_data),
    .out_count(out_count),
    .out_uncorr(out_uncorr),
    .ev_out(ev_out),
    .ev_out_count(ev_out_count),
    .ev_out_uncorr(ev_out_uncorr)
  );

  // control ring
  fec_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  fec_csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_retry_en(cfg_retry_en),
    .cfg_chase_en(cfg_chase_en),
    .cfg_rel_threshold(cfg_rel_threshold),
    .cfg_retry_limit(cfg_retry_limit),
    .ev_out(ev_out),
    .ev_out_count(ev_out_count),
    .ev_out_uncorr(ev_out_uncorr),
    .ev_retry(ev_retry),
    .ev_framing(ev_framing),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  // neighbouring port's bus
  fec_bus_stage u_bus_stage (
    .clk(clk),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

  // scan chains are stitched after placement
  assign scan_out = 17'd0;

endmodule
