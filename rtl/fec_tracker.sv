// Least-reliable tracker. In the first cycle we rank the symbols of a beat by reliability, the lower
// position first among equals, and keep the best three with their flip value and alpha^degree. In the
// second cycle they merge with the three held from earlier beats, which win ties because they came first.
// Tracked symbol 0 is the weakest, and the set is held from the end of a codeword until the next one ends.
module fec_tracker
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [5:0]  beat_index,
  input  logic [29:0] beat_rel,
  input  logic [99:0] beat_flip,
  input  logic        chase_en,
  output logic        cw_chase_en,
  output logic [29:0] cw_deg,
  output logic [29:0] cw_flip,
  output logic [29:0] cw_alpha
);

  localparam logic [9:0] FIRST_DEGREE = SYM_BITS'(N_SYM - 1);
  localparam logic [9:0] FIRST_ALPHA = gf_alpha_pow(N_SYM - 1);
  localparam logic [9:0] NEXT_BEAT_ALPHA = gf_alpha_pow(-BEAT_SYMS);

  // alpha^(-p) for position p, in bits [10p+9:10p]
  function automatic logic [99:0] position_steps();
    logic [99:0] steps;
    for (int p = 0; p < BEAT_SYMS; p++) begin
      steps[SYM_BITS*p +: SYM_BITS] = gf_alpha_pow(-p);
    end
    return steps;
  endfunction

  localparam logic [99:0] POSITION_STEPS = position_steps();

  // sort keys, with the unused positions of the last beat behind every symbol
  logic [BEAT_SYMS-1:0][3:0] key;
  logic [BEAT_SYMS-1:0][3:0] rank;

  always_comb begin
    for (int r = 0; r < BEAT_SYMS; r++) begin
      key[r] = {beat_last && r >= LAST_BEAT_SYMS, beat_rel[REL_BITS*r +: REL_BITS]};
    end
  end

  always_comb begin
    for (int r = 0; r < BEAT_SYMS; r++) begin
      rank[r] = '0;
      for (int s = 0; s < BEAT_SYMS; s++) begin
        if (s < r) begin
          rank[r] = rank[r] + 4'(key[s] <= key[r]);
        end
        if (s > r) begin
          rank[r] = rank[r] + 4'(key[s] < key[r]);
        end
      end
    end
  end

  // alpha^degree of every position
  logic [9:0]                beat_alpha;
  logic [9:0]                alpha_run_q;
  logic [BEAT_SYMS-1:0][9:0] position_alpha;

  assign beat_alpha = beat_first ? FIRST_ALPHA : alpha_run_q;

  always_comb begin
    for (int r = 0; r < BEAT_SYMS; r++) begin
      position_alpha[r] = gf_mul(beat_alpha, POSITION_STEPS[SYM_BITS*r +: SYM_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      alpha_run_q <= gf_mul(beat_alpha, NEXT_BEAT_ALPHA);
    end
  end

  // best three of the beat
  logic [N_TRACK-1:0][2:0] pick_rel;
  logic [N_TRACK-1:0][3:0] pick_offset;
  logic [N_TRACK-1:0][9:0] pick_flip;
  logic [N_TRACK-1:0][9:0] pick_alpha;

  always_comb begin
    for (int m = 0; m < N_TRACK; m++) begin
      pick_rel[m] = '0;
      pick_offset[m] = '0;
      pick_flip[m] = '0;
      pick_alpha[m] = '0;
      for (int r = 0; r < BEAT_SYMS; r++) begin
        pick_rel[m] = pick_rel[m] | ({REL_BITS{rank[r] == 4'(m)}} & beat_rel[REL_BITS*r +: REL_BITS]);
        pick_offset[m] = pick_offset[m] | ({4{rank[r] == 4'(m)}} & 4'(r));
        pick_flip[m] = pick_flip[m] | ({SYM_BITS{rank[r] == 4'(m)}} & beat_flip[SYM_BITS*r +: SYM_BITS]);
        pick_alpha[m] = pick_alpha[m] | ({SYM_BITS{rank[r] == 4'(m)}} & position_alpha[r]);
      end
    end
  end

  logic                    step_valid_q;
  logic                    step_first_q;
  logic                    step_last_q;
  logic                    step_chase_q;
  logic [9:0]              step_degree_q;
  logic [N_TRACK-1:0][2:0] new_rel_q;
  logic [N_TRACK-1:0][3:0] new_offset_q;
  logic [N_TRACK-1:0][9:0] new_flip_q;
  logic [N_TRACK-1:0][9:0] new_alpha_q;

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
    step_chase_q <= chase_en;
    step_degree_q <= FIRST_DEGREE - SYM_BITS'(beat_index) * SYM_BITS'(BEAT_SYMS);
    for (int m = 0; m < N_TRACK; m++) begin
      new_rel_q[m] <= pick_rel[m];
      new_offset_q[m] <= pick_offset[m];
      new_flip_q[m] <= pick_flip[m];
      new_alpha_q[m] <= pick_alpha[m];
    end
  end

  // merge with the held set
  logic [N_TRACK-1:0][2:0] held_rel_q;
  logic [N_TRACK-1:0][9:0] held_deg_q;
  logic [N_TRACK-1:0][9:0] held_flip_q;
  logic [N_TRACK-1:0][9:0] held_alpha_q;
  logic [N_TRACK-1:0][9:0] new_deg;
  logic [N_TRACK-1:0][2:0] held_rank;
  logic [N_TRACK-1:0][2:0] new_rank;
  logic [N_TRACK-1:0][2:0] next_rel;
  logic [N_TRACK-1:0][9:0] next_deg;
  logic [N_TRACK-1:0][9:0] next_flip;
  logic [N_TRACK-1:0][9:0] next_alpha;

  always_comb begin
    for (int k = 0; k < N_TRACK; k++) begin
      new_deg[k] = step_degree_q - SYM_BITS'(new_offset_q[k]);
    end
  end

  // The first beat of a codeword pushes every held entry out of the ranks, so nothing stale survives.
  always_comb begin
    for (int i = 0; i < N_TRACK; i++) begin
      held_rank[i] = 3'(i);
      for (int k = 0; k < N_TRACK; k++) begin
        held_rank[i] = held_rank[i] + 3'(new_rel_q[k] < held_rel_q[i]);
      end
      if (step_first_q) begin
        held_rank[i] = 3'(N_TRACK);
      end
    end
    for (int k = 0; k < N_TRACK; k++) begin
      new_rank[k] = 3'(k);
      for (int i = 0; i < N_TRACK; i++) begin
        new_rank[k] = new_rank[k] + 3'(!step_first_q && held_rel_q[i] <= new_rel_q[k]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < N_TRACK; m++) begin
      next_rel[m] = '0;
      next_deg[m] = '0;
      next_flip[m] = '0;
      next_alpha[m] = '0;
      for (int i = 0; i < N_TRACK; i++) begin
        next_rel[m] = next_rel[m] | ({REL_BITS{held_rank[i] == 3'(m)}} & held_rel_q[i]);
        next_deg[m] = next_deg[m] | ({SYM_BITS{held_rank[i] == 3'(m)}} & held_deg_q[i]);
        next_flip[m] = next_flip[m] | ({SYM_BITS{held_rank[i] == 3'(m)}} & held_flip_q[i]);
        next_alpha[m] = next_alpha[m] | ({SYM_BITS{held_rank[i] == 3'(m)}} & held_alpha_q[i]);
      end
      for (int k = 0; k < N_TRACK; k++) begin
        next_rel[m] = next_rel[m] | ({REL_BITS{new_rank[k] == 3'(m)}} & new_rel_q[k]);
        next_deg[m] = next_deg[m] | ({SYM_BITS{new_rank[k] == 3'(m)}} & new_deg[k]);
        next_flip[m] = next_flip[m] | ({SYM_BITS{new_rank[k] == 3'(m)}} & new_flip_q[k]);
        next_alpha[m] = next_alpha[m] | ({SYM_BITS{new_rank[k] == 3'(m)}} & new_alpha_q[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < N_TRACK; m++) begin
      if (step_valid_q) begin
        held_rel_q[m] <= next_rel[m];
        held_deg_q[m] <= next_deg[m];
        held_flip_q[m] <= next_flip[m];
        held_alpha_q[m] <= next_alpha[m];
      end
    end
  end

  // tracked set of the last finished codeword
  always_ff @(posedge clk) begin
    if (rst_n & step_valid_q & step_last_q) begin
      cw_chase_en <= step_chase_q;
      for (int m = 0; m < N_TRACK; m++) begin
        cw_deg[SYM_BITS*m +: SYM_BITS] <= next_deg[m];
        cw_flip[SYM_BITS*m +: SYM_BITS] <= next_flip[m];
        cw_alpha[SYM_BITS*m +: SYM_BITS] <= next_alpha[m];
      end
    end
  end

endmodule
