// Codeword schedule. Four short counters, none busy for more than the 55 cycles between codeword ends,
// time the term vectors and walk, the fetch and stream, and the selection start from the edge that
// samples cw_done. The per-codeword state that outlives 55 cycles moves through a four-entry queue
// whose entries advance with the schedule: the tracker's own hold until kes_start, then the entries
// here for the key equation, the stream and the selection.
module fec_sequencer
  import fec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cw_done,
  input  logic                        cw_chase_en,
  input  logic [N_TRACK*SYM_BITS-1:0] cw_deg,
  input  logic [N_TRACK*SYM_BITS-1:0] cw_flip,
  output logic                        term_shift,
  output logic                        term_first,
  output logic                        walk_start,
  output logic                        kes_start,
  output logic                        fetch_start,
  output logic                        stream_step,
  output logic                        stream_begin,
  output logic                        stream_end,
  output logic [N_TRACK*SYM_BITS-1:0] stream_deg,
  output logic                        sel_start,
  output logic                        sel_bank,
  output logic                        sel_chase_en,
  output logic [N_TRACK*SYM_BITS-1:0] sel_deg,
  output logic [N_TRACK*SYM_BITS-1:0] sel_flip
);

  // Cycle counts from the edge that samples cw_done. Terms shift at edges 0 to 29, walk step k launches
  // at edge 29+k (step 0 needs no term, step 1 needs the vector of the last shift), and kes_start at 37.
  localparam int TERM_STEPS = N_SYN;
  localparam int WALK_FIRST = TERM_STEPS - 1;
  localparam int KES_EDGE = WALK_FIRST + N_PATTERN;

  // Counted from the edge that samples kes_start, the first stream cycle launches at edge 33 and reaches
  // the tiles at edge 34. The window needs its first read four edges before that launch.
  localparam int STREAM_EDGE = 33;
  localparam int FETCH_LEAD = 4;

  // The tile's result follows its last stream cycle by six edges, with sel_start in the same cycle.
  localparam int RESULT_DELAY = 7;

  // terms and walk
  logic [5:0] front_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_count <= '0;
    end else if (cw_done) begin
      front_count <= 6'd1;
    end else if (front_count == 6'(KES_EDGE)) begin
      front_count <= '0;
    end else if (front_count != '0) begin
      front_count <= front_count + 6'd1;
    end
  end

  assign term_first = cw_done;
  assign term_shift = cw_done || (front_count != '0 && front_count < 6'(TERM_STEPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start <= 1'b0;
      kes_start <= 1'b0;
    end else begin
      walk_start <= front_count == 6'(WALK_FIRST - 1);
      kes_start <= front_count == 6'(KES_EDGE);
    end
  end

  // key equation to stream
  logic [5:0] lead_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_count <= '0;
    end else if (kes_start) begin
      lead_count <= 6'd1;
    end else if (lead_count == 6'(STREAM_EDGE - 1)) begin
      lead_count <= '0;
    end else if (lead_count != '0) begin
      lead_count <= lead_count + 6'd1;
    end
  end

  assign fetch_start = lead_count == 6'(STREAM_EDGE - FETCH_LEAD);

  // stream
  logic [5:0] stream_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_count <= '0;
    end else if (lead_count == 6'(STREAM_EDGE - 1)) begin
      stream_count <= 6'd1;
    end else if (stream_count == 6'(CHIEN_CYCLES)) begin
      stream_count <= '0;
    end else if (stream_count != '0) begin
      stream_count <= stream_count + 6'd1;
    end
  end

  assign stream_step = stream_count != '0;
  assign stream_begin = stream_count == 6'd1;
  assign stream_end = stream_count == 6'(CHIEN_CYCLES);

  // result wait
  logic [2:0] result_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
    end else if (stream_end) begin
      result_count <= 3'd1;
    end else if (result_count == 3'(RESULT_DELAY)) begin
      result_count <= '0;
    end else if (result_count != '0) begin
      result_count <= result_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_start <= 1'b0;
    end else begin
      sel_start <= result_count == 3'(RESULT_DELAY);
    end
  end

  // codeword queue
  logic                        result_bank;
  logic                        kes_bank;
  logic                        kes_chase_en;
  logic [N_TRACK*SYM_BITS-1:0] kes_deg;
  logic [N_TRACK*SYM_BITS-1:0] kes_flip;
  logic                        stream_bank;
  logic                        stream_chase_en;
  logic [N_TRACK*SYM_BITS-1:0] stream_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_bank <= 1'b0;
    end else if (front_count == 6'(KES_EDGE)) begin
      result_bank <= !result_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (front_count == 6'(KES_EDGE)) begin
      kes_bank <= result_bank;
      kes_chase_en <= cw_chase_en;
      kes_deg <= cw_deg;
      kes_flip <= cw_flip;
    end
  end

  always_ff @(posedge clk) begin
    if (lead_count == 6'(STREAM_EDGE - 1)) begin
      stream_bank <= kes_bank;
      stream_chase_en <= kes_chase_en;
      stream_deg <= kes_deg;
      stream_flip <= kes_flip;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_end) begin
      sel_bank <= stream_bank;
      sel_chase_en <= stream_chase_en;
      sel_deg <= stream_deg;
      sel_flip <= stream_flip;
    end
  end

endmodule
