// Norbergite-FEC shared constants
package fec_pkg;

  // code
  localparam int SYM_BITS = 10;
  localparam int N_SYM = 544;
  localparam int K_SYM = 514;
  localparam int T_CORR = 15;
  localparam int N_SYN = 2 * T_CORR;
  localparam int GF_POLY = 'h409;

  // ingress framing
  localparam int BEAT_SYMS = 10;
  localparam int BEATS_PER_CW = 55;
  localparam int LAST_BEAT_SYMS = 4;
  localparam int REL_BITS = 3;

  // Chase search
  localparam int N_TRACK = 3;
  localparam int N_PATTERN = 8;

  // Chien search positions per cycle (10 to 16)
  localparam int CHIEN_PAR = 10;
  localparam int CHIEN_CYCLES = (N_SYM + CHIEN_PAR - 1) / CHIEN_PAR;

  // riBM
  localparam int N_PE = 3 * T_CORR + 1;
  localparam int KES_ITERATIONS = N_SYN;

  // egress
  localparam int OUT_COUNT_BITS = 5;

  // GF(2^10) product, reduced by x^10+x^3+1
  function automatic logic [SYM_BITS-1:0] gf_mul(input logic [SYM_BITS-1:0] a, input logic [SYM_BITS-1:0] b);
    logic [2*SYM_BITS-2:0] wide;
    wide = '0;
    for (int i = 0; i < SYM_BITS; i++) begin
      if (b[i]) begin
        wide = wide ^ ((2*SYM_BITS-1)'(a) << i);
      end
    end
    for (int i = 2*SYM_BITS-2; i >= SYM_BITS; i--) begin
      if (wide[i]) begin
        wide = wide ^ ((2*SYM_BITS-1)'(GF_POLY) << (i - SYM_BITS));
      end
    end
    return wide[SYM_BITS-1:0];
  endfunction

  // alpha^e for any integer e, for constant multipliers
  function automatic logic [SYM_BITS-1:0] gf_alpha_pow(input int e);
    logic [SYM_BITS-1:0] value;
    int steps;
    steps = e % 1023;
    if (steps < 0) begin
      steps = steps + 1023;
    end
    value = SYM_BITS'(1);
    for (int i = 0; i < steps; i++) begin
      value = gf_mul(value, SYM_BITS'(2));
    end
    return value;
  endfunction

endpackage
