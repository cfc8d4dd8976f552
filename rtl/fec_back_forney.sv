// Forney error value of one position, W / Lo by Itoh-Tsujii inversion (a^1022) over five register stages
module fec_back_forney
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                root,
  input  logic [SYM_BITS-1:0] locator_odd,
  input  logic [SYM_BITS-1:0] evaluator,
  output logic [SYM_BITS-1:0] error_value
);

  // alpha^(2i) for the squaring map
  function automatic logic [SYM_BITS*SYM_BITS-1:0] square_basis();
    logic [SYM_BITS*SYM_BITS-1:0] basis;
    for (int i = 0; i < SYM_BITS; i++) begin
      basis[SYM_BITS*i +: SYM_BITS] = gf_alpha_pow(2 * i);
    end
    return basis;
  endfunction

  localparam logic [SYM_BITS*SYM_BITS-1:0] SQUARE_BASIS = square_basis();

  function automatic logic [SYM_BITS-1:0] gf_square(input logic [SYM_BITS-1:0] value);
    logic [SYM_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < SYM_BITS; i++) begin
      if (value[i]) begin
        result = result ^ SQUARE_BASIS[SYM_BITS*i +: SYM_BITS];
      end
    end
    return result;
  endfunction

  function automatic logic [SYM_BITS-1:0] gf_square_n(input logic [SYM_BITS-1:0] value, input int n);
    logic [SYM_BITS-1:0] result;
    result = value;
    for (int i = 0; i < n; i++) begin
      result = gf_square(result);
    end
    return result;
  endfunction

  // One general multiply a stage. A position that is no root enters as 0, whose inverse is 0.
  logic [SYM_BITS-1:0] stage1_power3;
  logic [SYM_BITS-1:0] stage1_base;
  logic [SYM_BITS-1:0] stage2_power15;
  logic [SYM_BITS-1:0] stage2_base;
  logic [SYM_BITS-1:0] stage3_power255;
  logic [SYM_BITS-1:0] stage3_base;
  logic [SYM_BITS-1:0] stage4_inverse;

  always_ff @(posedge clk) begin
    stage1_power3 <= root ? gf_mul(gf_square(locator_odd), locator_odd) : '0;
    stage1_base <= root ? locator_odd : '0;
    stage2_power15 <= gf_mul(gf_square_n(stage1_power3, 2), stage1_power3);
    stage2_base <= stage1_base;
    stage3_power255 <= gf_mul(gf_square_n(stage2_power15, 4), stage2_power15);
    stage3_base <= stage2_base;
    stage4_inverse <= gf_square(gf_mul(gf_square(stage3_power255), stage3_base));
  end

  // The evaluator arrives with the inverse, four cycles after the locator.
  always_ff @(posedge clk) begin
    error_value <= gf_mul(stage4_inverse, evaluator);
  end

endmodule
