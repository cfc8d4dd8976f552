// Syndrome accumulators. The first cycle folds a beat's ten symbols into one term per syndrome, and the
// second adds that term to the syndrome times alpha^(10j) (Horner's rule over beats). The last beat
// carries only four symbols, so we move them up to positions 6 to 9, where the same term logic gives them
// the right powers, and step by alpha^(4j) instead. The finished syndromes are held until the next
// codeword completes.
module fec_syndrome
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [99:0]  beat_sym,
  output logic         cw_done,
  output logic [299:0] cw_syn
);

  // alpha^(j*(9-p)) for position p, in bits [10p+9:10p]
  function automatic logic [99:0] beat_powers(input int j);
    logic [99:0] powers;
    logic [9:0]  step;
    step = gf_alpha_pow(j);
    powers[SYM_BITS*(BEAT_SYMS-1) +: SYM_BITS] = SYM_BITS'(1);
    for (int p = BEAT_SYMS - 2; p >= 0; p--) begin
      powers[SYM_BITS*p +: SYM_BITS] = gf_mul(powers[SYM_BITS*(p+1) +: SYM_BITS], step);
    end
    return powers;
  endfunction

  function automatic logic [9:0] beat_term(input logic [99:0] symbols, input logic [99:0] powers);
    logic [9:0] sum;
    sum = '0;
    for (int p = 0; p < BEAT_SYMS; p++) begin
      sum = sum ^ gf_mul(symbols[SYM_BITS*p +: SYM_BITS], powers[SYM_BITS*p +: SYM_BITS]);
    end
    return sum;
  endfunction

  // last beat aligned to the top positions
  localparam int LAST_BITS = SYM_BITS * LAST_BEAT_SYMS;
  logic [99:0] aligned;

  assign aligned = beat_last ? {beat_sym[LAST_BITS-1:0], (BEAT_SYMS*SYM_BITS-LAST_BITS)'(0)} : beat_sym;

  // beat terms
  logic [N_SYN-1:0][9:0] term;
  logic [N_SYN-1:0][9:0] term_q;
  logic                  step_valid_q;
  logic                  step_first_q;
  logic                  step_last_q;

  for (genvar j = 0; j < N_SYN; j++) begin : g_term
    localparam logic [99:0] POWERS = beat_powers(j);

    assign term[j] = beat_term(aligned, POWERS);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < N_SYN; j++) begin
      term_q[j] <= term[j];
    end
  end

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
  end

  // Horner step
  logic [N_SYN-1:0][9:0] syndrome_q;
  logic [N_SYN-1:0][9:0] syndrome_next;
  logic [N_SYN-1:0][9:0] syndrome_hold_q;

  for (genvar j = 0; j < N_SYN; j++) begin : g_step
    localparam logic [9:0] BEAT_STEP = gf_alpha_pow(BEAT_SYMS * j);
    localparam logic [9:0] LAST_STEP = gf_alpha_pow(LAST_BEAT_SYMS * j);
    logic [9:0] scaled;

    assign scaled = step_last_q ? gf_mul(syndrome_q[j], LAST_STEP) : gf_mul(syndrome_q[j], BEAT_STEP);
    assign syndrome_next[j] = (step_first_q ? SYM_BITS'(0) : scaled) ^ term_q[j];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < N_SYN; j++) begin
      if (step_valid_q) begin
        syndrome_q[j] <= syndrome_next[j];
      end
    end
  end

  // finished syndromes
  // The copy loads only with cw_done, so a reset in the completing cycle leaves the previous set intact.
  logic complete;

  assign complete = rst_n & step_valid_q & step_last_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < N_SYN; j++) begin
      if (complete) begin
        syndrome_hold_q[j] <= syndrome_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_done <= 1'b0;
    end else begin
      cw_done <= complete;
    end
  end

  assign cw_syn = syndrome_hold_q;

endmodule
