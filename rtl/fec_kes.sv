// Key-equation solver, reformulated inversionless Berlekamp-Massey (riBM) with 3t+1 processing elements.
// A kes_start loads the pending pattern and the array then runs one iteration per cycle for 30 cycles.
// The discrepancy, gamma and the sign of k are kept once per group of six elements, so every copy drives
// its own group only. Two cycles after the last iteration we hand the locator, evaluator and degree check
// to the result bank. A zero pattern keeps the array clock off and is written as locator 1.
module fec_kes
  import fec_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              disp_load,
  input  logic [N_SYN*SYM_BITS-1:0]         disp_syn,
  input  logic                              disp_zero,
  input  logic [N_TRACK-1:0]                disp_mask,
  input  logic                              kes_start,
  output logic                              wr_valid,
  output logic                              wr_bank,
  output logic                              wr_zero,
  output logic [N_TRACK-1:0]                wr_mask,
  output logic                              wr_ok,
  output logic [3:0]                        wr_degree,
  output logic [(T_CORR+1)*SYM_BITS-1:0]    wr_locator,
  output logic [T_CORR*SYM_BITS-1:0]        wr_evaluator
);

  localparam int GROUP_SIZE = 6;
  localparam int N_GROUPS = (N_PE + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int N_UPPER = N_PE - T_CORR;
  localparam int K_BITS = 6;

  // pending pattern
  logic                      pattern_clk;
  logic [N_SYN*SYM_BITS-1:0] pattern_syn_q;
  logic                      pattern_zero_q;
  logic [N_TRACK-1:0]        pattern_mask_q;

  fec_clock_gate u_pattern_gate (
    .clk       (clk),
    .enable    (disp_load),
    .test_mode (test_mode),
    .gclk      (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    pattern_syn_q <= disp_syn;
    pattern_zero_q <= disp_zero;
    pattern_mask_q <= disp_mask;
  end

  // iteration control
  logic       busy_q;
  logic       finish_q;
  logic       write_q;
  logic       bank_q;
  logic [4:0] step_q;
  logic       zero_q;
  logic [N_TRACK-1:0] mask_q;
  logic       write_bank_q;
  logic       last_step;

  assign last_step = busy_q && step_q == 5'(KES_ITERATIONS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      finish_q <= 1'b0;
      write_q <= 1'b0;
      bank_q <= 1'b0;
    end else begin
      finish_q <= last_step;
      write_q <= finish_q;
      if (kes_start) begin
        busy_q <= 1'b1;
        bank_q <= ~bank_q;
      end else if (last_step) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kes_start) begin
      step_q <= '0;
      zero_q <= pattern_zero_q;
      mask_q <= pattern_mask_q;
      write_bank_q <= bank_q;
    end else if (busy_q) begin
      step_q <= step_q + 5'd1;
    end
  end

  // array clock, off for a zero pattern
  logic pe_enable;

  assign pe_enable = (kes_start && !pattern_zero_q) || (busy_q && !zero_q);

  // initial values: delta_i = theta_i = S_i below 2t, and 1 in the top element
  logic [SYM_BITS-1:0] initial_value [N_PE];

  for (genvar i = 0; i < N_PE; i++) begin : init
    if (i < N_SYN) begin : syndrome
      assign initial_value[i] = pattern_syn_q[SYM_BITS*i +: SYM_BITS];
    end else if (i == N_PE - 1) begin : one
      assign initial_value[i] = SYM_BITS'(1);
    end else begin : none
      assign initial_value[i] = '0;
    end
  end

  // per-group discrepancy, gamma and sign of k
  logic                group_clk [N_GROUPS];
  logic [SYM_BITS-1:0] discrepancy [N_GROUPS];
  logic [SYM_BITS-1:0] gamma [N_GROUPS];
  logic                swap [N_GROUPS];
  logic [SYM_BITS-1:0] delta [N_PE + 1];
  logic [SYM_BITS-1:0] delta_next [N_PE];
  logic [K_BITS-1:0]   k_q;
  logic [K_BITS-1:0]   k_next;

  assign delta[N_PE] = '0;

  for (genvar g = 0; g < N_GROUPS; g++) begin : group
    logic [SYM_BITS-1:0] gamma_q;
    logic                nonneg_q;

    fec_clock_gate u_gate (
      .clk       (clk),
      .enable    (pe_enable),
      .test_mode (test_mode),
      .gclk      (group_clk[g])
    );

    // group 0 takes the discrepancy straight from element 0
    if (g == 0) begin : head
      assign discrepancy[g] = delta[0];
    end else begin : copy
      logic [SYM_BITS-1:0] disc_q;

      always_ff @(posedge group_clk[g]) begin
        if (kes_start) begin
          disc_q <= initial_value[0];
        end else begin
          disc_q <= delta_next[0];
        end
      end

      assign discrepancy[g] = disc_q;
    end

    always_ff @(posedge group_clk[g]) begin
      if (kes_start) begin
        gamma_q <= SYM_BITS'(1);
        nonneg_q <= 1'b1;
      end else begin
        if (swap[g]) begin
          gamma_q <= discrepancy[g];
        end
        nonneg_q <= !k_next[K_BITS-1];
      end
    end

    assign gamma[g] = gamma_q;
    assign swap[g] = (|discrepancy[g]) && nonneg_q;
  end

  // processing elements
  for (genvar i = 0; i < N_PE; i++) begin : pe
    localparam int G = i / GROUP_SIZE;
    logic [SYM_BITS-1:0] delta_q;
    logic [SYM_BITS-1:0] theta_q;

    assign delta_next[i] = gf_mul(gamma[G], delta[i + 1]) ^ gf_mul(discrepancy[G], theta_q);

    always_ff @(posedge group_clk[G]) begin
      if (kes_start) begin
        delta_q <= initial_value[i];
        theta_q <= initial_value[i];
      end else begin
        delta_q <= delta_next[i];
        if (swap[G]) begin
          theta_q <= delta[i + 1];
        end
      end
    end

    assign delta[i] = delta_q;
  end

  // length of the key equation
  assign k_next = swap[0] ? ~k_q : k_q + K_BITS'(1);

  always_ff @(posedge group_clk[0]) begin
    if (kes_start) begin
      k_q <= '0;
    end else begin
      k_q <= k_next;
    end
  end

  // Locator degree over delta_15 to delta_45, because a failed decode leaves terms above degree 15.
  // It is taken in the cycle after the last iteration and compared with the length in the next one.
  logic [4:0] degree;
  logic [4:0] degree_q;
  logic       nonzero_q;
  logic [4:0] length;

  always_comb begin
    degree = '0;
    for (int j = 1; j < N_UPPER; j++) begin
      if (|delta[T_CORR + j]) begin
        degree = 5'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    degree_q <= degree;
    nonzero_q <= degree != '0 || |delta[T_CORR];
  end

  assign length = 5'(T_CORR) - {1'b0, k_q[4:1]};

  // result to the bank
  assign wr_valid = write_q;
  assign wr_bank = write_bank_q;
  assign wr_zero = zero_q;
  assign wr_mask = mask_q;
  assign wr_ok = nonzero_q && !k_q[K_BITS-1] && degree_q == length;
  assign wr_degree = degree_q[3:0];

  for (genvar i = 0; i <= T_CORR; i++) begin : locator
    assign wr_locator[SYM_BITS*i +: SYM_BITS] = delta[T_CORR + i];
  end

  for (genvar i = 0; i < T_CORR; i++) begin : evaluator
    assign wr_evaluator[SYM_BITS*i +: SYM_BITS] = delta[i];
  end

endmodule
