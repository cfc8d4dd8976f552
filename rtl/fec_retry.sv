// Retry predictor. Each beat's count of weak symbols is taken off a margin that starts at the codeword's
// limit, so after the last beat the sign of the margin says whether the count exceeded the limit. The
// request then gets a cycle of its own from the margin to the flop at the east edge.
module fec_retry
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [29:0] beat_rel,
  input  logic        cw_retry_en,
  input  logic [2:0]  cw_rel_threshold,
  input  logic [9:0]  cw_retry_limit,
  output logic        retry_req,
  output logic        ev_retry
);

  // weak symbols of the beat
  logic [3:0] weak_count;

  always_comb begin
    weak_count = '0;
    for (int r = 0; r < BEAT_SYMS; r++) begin
      if (r < LAST_BEAT_SYMS) begin
        weak_count = weak_count + 4'(beat_rel[REL_BITS*r +: REL_BITS] < cw_rel_threshold);
      end else begin
        weak_count = weak_count + 4'(!beat_last && beat_rel[REL_BITS*r +: REL_BITS] < cw_rel_threshold);
      end
    end
  end

  logic       step_valid_q;
  logic       step_first_q;
  logic       step_last_q;
  logic [3:0] weak_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first_q <= beat_first;
    step_last_q <= beat_last;
    weak_count_q <= weak_count;
  end

  // margin below the limit
  // The limit and enable are read one cycle after the first beat. They change only at the next start, and
  // a start that early abandons this codeword anyway.
  logic        enable_q;
  logic [10:0] margin_q;
  logic        done_q;

  always_ff @(posedge clk) begin
    if (step_valid_q) begin
      margin_q <= (step_first_q ? {1'b0, cw_retry_limit} : margin_q) - 11'(weak_count_q);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid_q & step_first_q) begin
      enable_q <= cw_retry_en;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= step_valid_q & step_last_q;
    end
  end

  // request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_req <= 1'b0;
    end else begin
      retry_req <= done_q & enable_q & margin_q[10];
    end
  end

  assign ev_retry = retry_req;

endmodule
