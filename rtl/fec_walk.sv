// Chase pattern walk. Step 0 loads the codeword's syndromes, and each of steps 1 to 7 adds the term
// vector of the one tracked symbol whose flip changes between Gray patterns g(k-1) and g(k), so tile k
// receives pattern g(k) = k ^ (k >> 1). The syndrome register drives the dispatch bus directly, and the
// all-zero flag is taken from the next-state value in the same cycle so that it leaves with its pattern.
module fec_walk
  import fec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        walk_start,
  input  logic [N_SYN*SYM_BITS-1:0]   syn_in,
  input  logic [N_SYN*SYM_BITS-1:0]   term0,
  input  logic [N_SYN*SYM_BITS-1:0]   term1,
  input  logic [N_SYN*SYM_BITS-1:0]   term2,
  output logic [N_PATTERN-1:0]        disp_load,
  output logic [N_SYN*SYM_BITS-1:0]   disp_syn,
  output logic                        disp_zero,
  output logic [N_TRACK-1:0]          disp_mask
);

  // step state
  logic                 walk_active;
  logic [2:0]           step;
  logic [2:0]           next_step;
  logic [N_TRACK-1:0]   term_select;
  logic [N_TRACK-1:0]   next_select;

  assign next_step = step + 3'd1;

  // Step k flips the lowest set bit of k.
  always_comb begin
    next_select = '0;
    if (next_step[0]) begin
      next_select = 3'b001;
    end else if (next_step[1]) begin
      next_select = 3'b010;
    end else if (next_step[2]) begin
      next_select = 3'b100;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      step <= '0;
      term_select <= '0;
      disp_load <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      step <= 3'd1;
      term_select <= 3'b001;
      disp_load <= 8'b0000_0001;
    end else if (walk_active) begin
      walk_active <= step != 3'd7;
      step <= next_step;
      term_select <= step == 3'd7 ? '0 : next_select;
      disp_load <= 8'(1) << step;
    end else begin
      disp_load <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      disp_mask <= '0;
    end else if (walk_active) begin
      disp_mask <= step ^ (step >> 1);
    end
  end

  // syndrome update
  // With no term selected the register keeps its value, so it needs no enable.
  logic [N_SYN*SYM_BITS-1:0] syndrome;
  logic [N_SYN*SYM_BITS-1:0] term;
  logic [N_SYN*SYM_BITS-1:0] stepped;

  assign term = ({N_SYN*SYM_BITS{term_select[0]}} & term0)
              | ({N_SYN*SYM_BITS{term_select[1]}} & term1)
              | ({N_SYN*SYM_BITS{term_select[2]}} & term2);
  assign stepped = syndrome ^ term;

  always_ff @(posedge clk) begin
    syndrome <= walk_start ? syn_in : stepped;
  end

  // zero check
  // The load path takes its flag straight from the held syndromes to keep the mux off the check.
  always_ff @(posedge clk) begin
    disp_zero <= walk_start ? syn_in == '0 : stepped == '0;
  end

  assign disp_syn = syndrome;

endmodule
