// Tile partition for one Chase pattern, with a flop on every port
module fec_tile
  import fec_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              disp_load,
  input  logic [N_SYN*SYM_BITS-1:0]         disp_syn,
  input  logic                              disp_zero,
  input  logic [N_TRACK-1:0]                disp_mask,
  input  logic                              kes_start,
  input  logic                              rel_valid,
  input  logic                              rel_first,
  input  logic [REL_BITS*CHIEN_PAR-1:0]     rel_data,
  input  logic [2*CHIEN_PAR-1:0]            rel_tag,
  output logic                              res_valid,
  output logic                              res_ok,
  output logic [7:0]                        res_weight,
  output logic [4:0]                        res_count,
  input  logic [4:0]                        coef_sel,
  output logic [2*SYM_BITS-1:0]             coef_data,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [1:0]                        scan_in,
  output logic [1:0]                        scan_out
);

  // input edge
  logic                          rst_n_q;
  logic                          disp_load_q;
  logic [N_SYN*SYM_BITS-1:0]     disp_syn_q;
  logic                          disp_zero_q;
  logic [N_TRACK-1:0]            disp_mask_q;
  logic                          kes_start_q;
  logic                          rel_valid_q;
  logic                          rel_first_q;
  logic [REL_BITS*CHIEN_PAR-1:0] rel_data_q;
  logic [2*CHIEN_PAR-1:0]        rel_tag_q;
  logic [4:0]                    coef_sel_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      disp_load_q <= 1'b0;
      kes_start_q <= 1'b0;
      rel_valid_q <= 1'b0;
      rel_first_q <= 1'b0;
    end else begin
      disp_load_q <= disp_load;
      kes_start_q <= kes_start;
      rel_valid_q <= rel_valid;
      rel_first_q <= rel_first;
    end
  end

  always_ff @(posedge clk) begin
    disp_syn_q <= disp_syn;
    disp_zero_q <= disp_zero;
    disp_mask_q <= disp_mask;
    rel_data_q <= rel_data;
    rel_tag_q <= rel_tag;
    coef_sel_q <= coef_sel;
  end

  // key equation
  logic                           wr_valid;
  logic                           wr_bank;
  logic                           wr_zero;
  logic [N_TRACK-1:0]             wr_mask;
  logic                           wr_ok;
  logic [3:0]                     wr_degree;
  logic [(T_CORR+1)*SYM_BITS-1:0] wr_locator;
  logic [T_CORR*SYM_BITS-1:0]     wr_evaluator;

  fec_kes u_kes (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .test_mode    (test_mode),
    .disp_load    (disp_load_q),
    .disp_syn     (disp_syn_q),
    .disp_zero    (disp_zero_q),
    .disp_mask    (disp_mask_q),
    .kes_start    (kes_start_q),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_zero      (wr_zero),
    .wr_mask      (wr_mask),
    .wr_ok        (wr_ok),
    .wr_degree    (wr_degree),
    .wr_locator   (wr_locator),
    .wr_evaluator (wr_evaluator)
  );

  // Chien search
  logic                           stream_load;
  logic                           stream_bank;
  logic                           stream_zero;
  logic [N_TRACK-1:0]             stream_mask;
  logic [(T_CORR+1)*SYM_BITS-1:0] stream_locator;
  logic                           done;
  logic                           done_bank;
  logic [4:0]                     done_roots;
  logic [7:0]                     done_weight;
  logic [4:0]                     done_count;

  fec_chien u_chien (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .test_mode    (test_mode),
    .rel_valid    (rel_valid_q),
    .rel_first    (rel_first_q),
    .rel_data     (rel_data_q),
    .rel_tag      (rel_tag_q),
    .load         (stream_load),
    .load_bank    (stream_bank),
    .load_zero    (stream_zero),
    .load_mask    (stream_mask),
    .load_locator (stream_locator),
    .done         (done),
    .done_bank    (done_bank),
    .done_roots   (done_roots),
    .done_weight  (done_weight),
    .done_count   (done_count)
  );

  // result banks
  logic                  result_ok;
  logic [2*SYM_BITS-1:0] coef_value;

  fec_result u_result (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .test_mode      (test_mode),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_zero        (wr_zero),
    .wr_mask        (wr_mask),
    .wr_ok          (wr_ok),
    .wr_degree      (wr_degree),
    .wr_locator     (wr_locator),
    .wr_evaluator   (wr_evaluator),
    .stream_load    (stream_load),
    .stream_bank    (stream_bank),
    .stream_zero    (stream_zero),
    .stream_mask    (stream_mask),
    .stream_locator (stream_locator),
    .done_bank      (done_bank),
    .done_roots     (done_roots),
    .result_ok      (result_ok),
    .coef_sel       (coef_sel_q),
    .coef_value     (coef_value)
  );

  // output edge
  logic                  res_valid_q;
  logic                  res_ok_q;
  logic [7:0]            res_weight_q;
  logic [4:0]            res_count_q;
  logic [2*SYM_BITS-1:0] coef_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      res_valid_q <= 1'b0;
      res_ok_q <= 1'b0;
      res_weight_q <= '0;
      res_count_q <= '0;
    end else begin
      res_valid_q <= done;
      if (done) begin
        res_ok_q <= result_ok;
        res_weight_q <= done_weight;
        res_count_q <= done_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    coef_data_q <= coef_value;
  end

  assign res_valid = res_valid_q;
  assign res_ok = res_ok_q;
  assign res_weight = res_weight_q;
  assign res_count = res_count_q;
  assign coef_data = coef_data_q;

  // Scan chains are stitched into the netlist, so the RTL only holds the outputs low.
  assign scan_out = 2'b00;

endmodule
