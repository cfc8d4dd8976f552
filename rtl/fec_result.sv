// Two result banks with the coefficient readout, and the pattern's validity at the end of its stream.
// Bank b takes the result of every second key equation. Streams claim the banks in the same order, so the
// Chien search loads its locator, zero flag and mask from the bank that the stream count names.
module fec_result
  import fec_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              wr_valid,
  input  logic                              wr_bank,
  input  logic                              wr_zero,
  input  logic [N_TRACK-1:0]                wr_mask,
  input  logic                              wr_ok,
  input  logic [3:0]                        wr_degree,
  input  logic [(T_CORR+1)*SYM_BITS-1:0]    wr_locator,
  input  logic [T_CORR*SYM_BITS-1:0]        wr_evaluator,
  input  logic                              stream_load,
  output logic                              stream_bank,
  output logic                              stream_zero,
  output logic [N_TRACK-1:0]                stream_mask,
  output logic [(T_CORR+1)*SYM_BITS-1:0]    stream_locator,
  input  logic                              done_bank,
  input  logic [4:0]                        done_roots,
  output logic                              result_ok,
  input  logic [4:0]                        coef_sel,
  output logic [2*SYM_BITS-1:0]             coef_value
);

  localparam int N_COEF = T_CORR + 1;

  // banks
  logic                bank_clk [2];
  logic [N_COEF-1:0][SYM_BITS-1:0] locator [2];
  logic [T_CORR-1:0][SYM_BITS-1:0] evaluator [2];
  logic                ok [2];
  logic [3:0]          degree [2];
  logic                zero [2];
  logic [N_TRACK-1:0]  mask [2];

  for (genvar b = 0; b < 2; b++) begin : bank
    logic [N_COEF-1:0][SYM_BITS-1:0] locator_q;
    logic [T_CORR-1:0][SYM_BITS-1:0] evaluator_q;
    logic                ok_q;
    logic [3:0]          degree_q;
    logic                zero_q;
    logic [N_TRACK-1:0]  mask_q;

    fec_clock_gate u_gate (
      .clk       (clk),
      .enable    (wr_valid && wr_bank == 1'(b)),
      .test_mode (test_mode),
      .gclk      (bank_clk[b])
    );

    // A zero pattern is written as locator 1 and evaluator 0, since its array registers were not clocked.
    always_ff @(posedge bank_clk[b]) begin
      for (int i = 0; i < N_COEF; i++) begin
        if (wr_zero) begin
          locator_q[i] <= SYM_BITS'(i == 0);
        end else begin
          locator_q[i] <= wr_locator[SYM_BITS*i +: SYM_BITS];
        end
      end
      for (int i = 0; i < T_CORR; i++) begin
        if (wr_zero) begin
          evaluator_q[i] <= '0;
        end else begin
          evaluator_q[i] <= wr_evaluator[SYM_BITS*i +: SYM_BITS];
        end
      end
      ok_q <= wr_zero || wr_ok;
      degree_q <= wr_zero ? 4'd0 : wr_degree;
      zero_q <= wr_zero;
      mask_q <= wr_mask;
    end

    assign locator[b] = locator_q;
    assign evaluator[b] = evaluator_q;
    assign ok[b] = ok_q;
    assign degree[b] = degree_q;
    assign zero[b] = zero_q;
    assign mask[b] = mask_q;
  end

  // bank of the next stream
  logic stream_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_bank_q <= 1'b0;
    end else if (stream_load) begin
      stream_bank_q <= ~stream_bank_q;
    end
  end

  assign stream_bank = stream_bank_q;
  assign stream_zero = zero[stream_bank_q];
  assign stream_mask = mask[stream_bank_q];

  for (genvar i = 0; i < N_COEF; i++) begin : stream
    assign stream_locator[SYM_BITS*i +: SYM_BITS] = locator[stream_bank_q][i];
  end

  // validity at the end of the stream
  assign result_ok = ok[done_bank] && done_roots == {1'b0, degree[done_bank]};

  // Coefficient readout, index first and bank last, so the bank bit drives one mux per output bit.
  logic [2*SYM_BITS-1:0] bank_value [2];

  for (genvar b = 0; b < 2; b++) begin : readout
    logic [SYM_BITS-1:0] locator_value;
    logic [SYM_BITS-1:0] evaluator_value;

    assign locator_value = locator[b][coef_sel[3:0]];
    assign evaluator_value = coef_sel[3:0] == 4'(T_CORR) ? '0 : evaluator[b][coef_sel[3:0]];
    assign bank_value[b] = {locator_value, evaluator_value};
  end

  assign coef_value = bank_value[coef_sel[4]];

endmodule
