// Ingress front end. The ports are registered as they arrive, and the next cycle forms the ten RS symbols
// of the beat with their reliabilities and flip values while the framing state decides whether the beat
// belongs to a codeword. A start inside an open codeword abandons it and raises ev_framing, a beat with
// no open codeword is dropped, and nothing is taken while cfg_valid is low.
module fec_ingress
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic         cfg_retry_en,
  input  logic         cfg_chase_en,
  input  logic [2:0]   cfg_rel_threshold,
  input  logic [9:0]   cfg_retry_limit,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [299:0] in_data,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [5:0]   beat_index,
  output logic [99:0]  beat_sym,
  output logic [29:0]  beat_rel,
  output logic [99:0]  beat_flip,
  output logic         cw_retry_en,
  output logic         cw_chase_en,
  output logic [2:0]   cw_rel_threshold,
  output logic [9:0]   cw_retry_limit,
  output logic         ev_framing
);

  localparam int PAM_BITS = 6;
  localparam int PAM_PER_SYM = 5;

  // port flops
  logic         in_valid_q;
  logic         in_start_q;
  logic [299:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_start_q <= in_start;
    in_data_q <= in_data;
  end

  // framing
  logic       open_q;
  logic [5:0] count_q;
  logic       take_start;
  logic       take_beat;
  logic       take_last;

  assign take_start = cfg_valid & in_valid_q & in_start_q;
  assign take_beat = take_start | (cfg_valid & in_valid_q & open_q);
  assign take_last = take_beat & !take_start & (count_q == 6'(BEATS_PER_CW - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (take_start) begin
      open_q <= 1'b1;
    end else if (take_last) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      count_q <= 6'd1;
    end else if (take_beat) begin
      count_q <= count_q + 6'd1;
    end
  end

  // symbols, reliabilities and flip values
  logic [99:0] sym_d;
  logic [29:0] rel_d;
  logic [99:0] flip_d;

  for (genvar r = 0; r < BEAT_SYMS; r++) begin : g_symbol
    logic [PAM_PER_SYM-1:0] gray_high;
    logic [PAM_PER_SYM-1:0] gray_low;
    logic [PAM_PER_SYM-1:0][2:0] distance;
    logic [PAM_PER_SYM-1:0] side;
    logic [PAM_PER_SYM-1:0] weakest;
    logic [PAM_PER_SYM-1:0] upper;
    logic [2:0] reliability;
    logic       keep;

    // only symbols 0 to 3 of the last beat are part of the codeword
    if (r < LAST_BEAT_SYMS) begin : g_full
      assign keep = 1'b1;
    end else begin : g_masked
      assign keep = !take_last;
    end

    always_comb begin
      for (int i = 0; i < PAM_PER_SYM; i++) begin
        gray_low[i] = in_data_q[PAM_BITS*(PAM_PER_SYM*r+i)];
        gray_high[i] = in_data_q[PAM_BITS*(PAM_PER_SYM*r+i)+1];
        distance[i] = in_data_q[PAM_BITS*(PAM_PER_SYM*r+i)+2 +: 3];
        side[i] = in_data_q[PAM_BITS*(PAM_PER_SYM*r+i)+5];
      end
    end

    // weakest decision, the earliest among equal distances
    always_comb begin
      for (int i = 0; i < PAM_PER_SYM; i++) begin
        weakest[i] = 1'b1;
        for (int k = 0; k < PAM_PER_SYM; k++) begin
          if (k < i) begin
            weakest[i] = weakest[i] & (distance[i] < distance[k]);
          end
          if (k > i) begin
            weakest[i] = weakest[i] & (distance[i] <= distance[k]);
          end
        end
      end
    end

    // A Gray step changes the upper bit only from level 1 up or from level 2 down. Levels 0 and 3 have
    // their lower bit clear, so they always change the lower bit whatever the side says.
    always_comb begin
      for (int i = 0; i < PAM_PER_SYM; i++) begin
        upper[i] = gray_low[i] & (gray_high[i] ^ side[i]);
      end
    end

    always_comb begin
      reliability = '0;
      for (int i = 0; i < PAM_PER_SYM; i++) begin
        reliability = reliability | ({3{weakest[i]}} & distance[i]);
      end
    end

    always_comb begin
      for (int i = 0; i < PAM_PER_SYM; i++) begin
        sym_d[SYM_BITS*r+9-2*i] = keep & gray_high[i];
        sym_d[SYM_BITS*r+8-2*i] = keep & gray_low[i];
        flip_d[SYM_BITS*r+9-2*i] = keep & weakest[i] & upper[i];
        flip_d[SYM_BITS*r+8-2*i] = keep & weakest[i] & !upper[i];
      end
    end

    assign rel_d[REL_BITS*r +: REL_BITS] = {REL_BITS{keep}} & reliability;
  end

  // beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      beat_valid <= take_beat;
      beat_first <= take_start;
      beat_last <= take_last;
      ev_framing <= take_start & open_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= take_start ? 6'd0 : count_q;
    beat_sym <= sym_d;
    beat_rel <= rel_d;
    beat_flip <= flip_d;
  end

  // codeword settings
  always_ff @(posedge clk) begin
    if (take_start) begin
      cw_retry_en <= cfg_retry_en;
      cw_chase_en <= cfg_chase_en;
      cw_rel_threshold <= cfg_rel_threshold;
      cw_retry_limit <= cfg_retry_limit;
    end
  end

endmodule
