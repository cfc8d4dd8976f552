// Front end: ingress, syndromes, tracker, retry, pattern walk, reliability stream and codeword schedule
module fec_front
  import fec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          in_valid,
  input  logic                          in_start,
  input  logic [299:0]                  in_data,
  input  logic                          cfg_valid,
  input  logic                          cfg_retry_en,
  input  logic                          cfg_chase_en,
  input  logic [2:0]                    cfg_rel_threshold,
  input  logic [9:0]                    cfg_retry_limit,
  output logic                          retry_req,
  output logic                          ev_retry,
  output logic                          ev_framing,
  output logic                          cwb_wr_valid,
  output logic                          cwb_wr_first,
  output logic                          cwb_wr_last,
  output logic [BEAT_SYMS*SYM_BITS-1:0] cwb_wr_data,
  output logic [N_PATTERN-1:0]          disp_load,
  output logic [N_SYN*SYM_BITS-1:0]     disp_syn,
  output logic                          disp_zero,
  output logic [N_TRACK-1:0]            disp_mask,
  output logic                          kes_start,
  output logic                          rel_valid,
  output logic                          rel_first,
  output logic [REL_BITS*CHIEN_PAR-1:0] rel_data,
  output logic [2*CHIEN_PAR-1:0]        rel_tag,
  output logic                          sel_start,
  output logic                          sel_bank,
  output logic                          sel_chase_en,
  output logic [N_TRACK*SYM_BITS-1:0]   sel_deg,
  output logic [N_TRACK*SYM_BITS-1:0]   sel_flip
);

  // accepted beats
  logic                          beat_valid;
  logic                          beat_first;
  logic                          beat_last;
  logic [5:0]                    beat_index;
  logic [BEAT_SYMS*SYM_BITS-1:0] beat_sym;
  logic [BEAT_SYMS*REL_BITS-1:0] beat_rel;
  logic [BEAT_SYMS*SYM_BITS-1:0] beat_flip;
  logic                          cw_retry_en;
  logic                          beat_chase_en;
  logic [2:0]                    cw_rel_threshold;
  logic [9:0]                    cw_retry_limit;

  fec_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_retry_en      (cfg_retry_en),
    .cfg_chase_en      (cfg_chase_en),
    .cfg_rel_threshold (cfg_rel_threshold),
    .cfg_retry_limit   (cfg_retry_limit),
    .in_valid          (in_valid),
    .in_start          (in_start),
    .in_data           (in_data),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_index        (beat_index),
    .beat_sym          (beat_sym),
    .beat_rel          (beat_rel),
    .beat_flip         (beat_flip),
    .cw_retry_en       (cw_retry_en),
    .cw_chase_en       (beat_chase_en),
    .cw_rel_threshold  (cw_rel_threshold),
    .cw_retry_limit    (cw_retry_limit),
    .ev_framing        (ev_framing)
  );

  assign cwb_wr_valid = beat_valid;
  assign cwb_wr_first = beat_first;
  assign cwb_wr_last = beat_last;
  assign cwb_wr_data = beat_sym;

  // codeword results
  logic                        cw_done;
  logic [N_SYN*SYM_BITS-1:0]   cw_syn;
  logic                        cw_chase_en;
  logic [N_TRACK*SYM_BITS-1:0] cw_deg;
  logic [N_TRACK*SYM_BITS-1:0] cw_flip;
  logic [N_TRACK*SYM_BITS-1:0] cw_alpha;

  fec_syndrome u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_sym   (beat_sym),
    .cw_done    (cw_done),
    .cw_syn     (cw_syn)
  );

  fec_tracker u_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_index  (beat_index),
    .beat_rel    (beat_rel),
    .beat_flip   (beat_flip),
    .chase_en    (beat_chase_en),
    .cw_chase_en (cw_chase_en),
    .cw_deg      (cw_deg),
    .cw_flip     (cw_flip),
    .cw_alpha    (cw_alpha)
  );

  fec_retry u_retry (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_rel         (beat_rel),
    .cw_retry_en      (cw_retry_en),
    .cw_rel_threshold (cw_rel_threshold),
    .cw_retry_limit   (cw_retry_limit),
    .retry_req        (retry_req),
    .ev_retry         (ev_retry)
  );

  // schedule
  logic                        term_shift;
  logic                        term_first;
  logic                        walk_start;
  logic                        fetch_start;
  logic                        stream_step;
  logic                        stream_begin;
  logic                        stream_end;
  logic [N_TRACK*SYM_BITS-1:0] stream_deg;

  fec_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .cw_done      (cw_done),
    .cw_chase_en  (cw_chase_en),
    .cw_deg       (cw_deg),
    .cw_flip      (cw_flip),
    .term_shift   (term_shift),
    .term_first   (term_first),
    .walk_start   (walk_start),
    .kes_start    (kes_start),
    .fetch_start  (fetch_start),
    .stream_step  (stream_step),
    .stream_begin (stream_begin),
    .stream_end   (stream_end),
    .stream_deg   (stream_deg),
    .sel_start    (sel_start),
    .sel_bank     (sel_bank),
    .sel_chase_en (sel_chase_en),
    .sel_deg      (sel_deg),
    .sel_flip     (sel_flip)
  );

  // pattern walk
  logic [N_SYN*SYM_BITS-1:0] term0;
  logic [N_SYN*SYM_BITS-1:0] term1;
  logic [N_SYN*SYM_BITS-1:0] term2;

  fec_delta u_delta (
    .clk        (clk),
    .test_mode  (test_mode),
    .term_shift (term_shift),
    .term_first (term_first),
    .flip       (cw_flip),
    .alpha      (cw_alpha),
    .term0      (term0),
    .term1      (term1),
    .term2      (term2)
  );

  fec_walk u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .walk_start (walk_start),
    .syn_in     (cw_syn),
    .term0      (term0),
    .term1      (term1),
    .term2      (term2),
    .disp_load  (disp_load),
    .disp_syn   (disp_syn),
    .disp_zero  (disp_zero),
    .disp_mask  (disp_mask)
  );

  // reliability stream
  fec_rel_store u_rel_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_index   (beat_index),
    .beat_rel     (beat_rel),
    .fetch_start  (fetch_start),
    .stream_step  (stream_step),
    .stream_begin (stream_begin),
    .stream_end   (stream_end),
    .stream_deg   (stream_deg),
    .rel_valid    (rel_valid),
    .rel_first    (rel_first),
    .rel_data     (rel_data),
    .rel_tag      (rel_tag)
  );

endmodule
