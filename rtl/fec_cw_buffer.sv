// Codeword buffer: two banks of two SRAMs, one 100-bit beat to a 128-bit word, eight slots of 32 words.
// Consecutive accepted beats alternate banks across codeword ends, and each slot keeps the bank of its
// beat 0, so a codeword read back one beat per cycle alternates banks by the same rule. A read has
// priority, and a write that meets it waits one cycle in the skid register. Completed codewords are
// read in completion order, and an abandoned codeword leaves its slot to the start that abandoned it.
module fec_cw_buffer
  import fec_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             wr_valid,
  input  logic                             wr_first,
  input  logic                             wr_last,
  input  logic [BEAT_SYMS*SYM_BITS-1:0]    wr_data,
  input  logic                             rd_start,
  output logic [BEAT_SYMS*SYM_BITS-1:0]    rd_data
);

  localparam int BEAT_BITS = BEAT_SYMS * SYM_BITS;
  localparam int N_SLOTS = 8;
  localparam int SRAM_BITS = 64;

  // write side
  logic                 wr_open;
  logic [5:0]           wr_beat;
  logic [2:0]           wr_slot;
  logic                 wr_bank;
  logic [N_SLOTS-1:0]   start_bank;
  logic                 in_accept;
  logic [7:0]           in_addr;

  assign in_accept = wr_valid && (wr_first || wr_open);
  assign in_addr = {wr_slot, wr_first ? 5'd0 : wr_beat[5:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_open <= 1'b0;
      wr_beat <= '0;
      wr_slot <= '0;
      wr_bank <= 1'b0;
    end else if (in_accept) begin
      wr_open <= !wr_last;
      wr_beat <= wr_first ? 6'd1 : wr_beat + 6'd1;
      wr_bank <= !wr_bank;
      if (wr_last) begin
        wr_slot <= wr_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept && wr_first) begin
      start_bank[wr_slot] <= wr_bank;
    end
  end

  // read sequencer
  logic       rd_active;
  logic [5:0] rd_beat;
  logic [2:0] rd_slot;
  logic [2:0] rd_next_slot;
  logic       rd_bank;
  logic [7:0] rd_addr;

  assign rd_addr = {rd_slot, rd_beat[5:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_beat <= '0;
      rd_slot <= '0;
      rd_next_slot <= '0;
      rd_bank <= 1'b0;
    end else if (rd_start) begin
      rd_active <= 1'b1;
      rd_beat <= '0;
      rd_slot <= rd_next_slot;
      rd_next_slot <= rd_next_slot + 3'd1;
      rd_bank <= start_bank[rd_next_slot];
    end else if (rd_active) begin
      rd_active <= rd_beat != 6'(BEATS_PER_CW - 1);
      rd_beat <= rd_beat + 6'd1;
      rd_bank <= !rd_bank;
    end
  end

  // bank arbitration
  logic                 skid_valid;
  logic                 skid_bank;
  logic [7:0]           skid_addr;
  logic [BEAT_BITS-1:0] skid_data;
  logic [1:0]           read_here;
  logic [1:0]           skid_here;
  logic [1:0]           in_here;
  logic                 skid_written;
  logic                 in_written;

  for (genvar b = 0; b < 2; b++) begin : claim
    assign read_here[b] = rd_active && rd_bank == 1'(b);
    assign skid_here[b] = skid_valid && skid_bank == 1'(b) && !read_here[b];
    assign in_here[b] = in_accept && wr_bank == 1'(b) && !read_here[b] && !skid_here[b];
  end

  assign skid_written = |skid_here;
  assign in_written = |in_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (in_accept && !in_written) begin
      skid_valid <= 1'b1;
    end else if (skid_written) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept && !in_written) begin
      skid_bank <= wr_bank;
      skid_addr <= in_addr;
      skid_data <= wr_data;
    end
  end

  // Reads alternate banks within a codeword and bursts of codewords separated by an abandoned one are
  // at least one cycle apart, so the skid always drains in the cycle after it fills.
  // The checks start after the first reset, since the state before it is arbitrary. checks_on feeds
  // nothing else, so synthesis drops it with the assertions.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      skid_wait: assert (!skid_valid || skid_written);
      skid_overflow: assert (!(in_accept && !in_written) || !skid_valid || skid_written);
      skid_order: assert (!(in_accept && skid_valid) || wr_bank != skid_bank);
    end
  end

  // SRAM ports from flops
  logic [1:0]           port_ce;
  logic [1:0]           port_we;
  logic [1:0][7:0] port_addr;
  logic [1:0][BEAT_BITS-1:0] port_wdata;
  logic [1:0][2*SRAM_BITS-1:0] port_rdata;

  for (genvar b = 0; b < 2; b++) begin : bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ce[b] <= 1'b0;
        port_we[b] <= 1'b0;
      end else begin
        port_ce[b] <= read_here[b] || skid_here[b] || in_here[b];
        port_we[b] <= skid_here[b] || in_here[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_here[b]) begin
        port_addr[b] <= rd_addr;
      end else if (skid_here[b]) begin
        port_addr[b] <= skid_addr;
      end else begin
        port_addr[b] <= in_addr;
      end
      port_wdata[b] <= skid_here[b] ? skid_data : wr_data;
    end

    fec_sram_256x64 u_low (
      .clk   (clk),
      .ce    (port_ce[b]),
      .we    (port_we[b]),
      .addr  (port_addr[b]),
      .wdata (port_wdata[b][SRAM_BITS-1:0]),
      .rdata (port_rdata[b][SRAM_BITS-1:0])
    );

    fec_sram_256x64 u_high (
      .clk   (clk),
      .ce    (port_ce[b]),
      .we    (port_we[b]),
      .addr  (port_addr[b]),
      .wdata ({(2*SRAM_BITS-BEAT_BITS)'(0), port_wdata[b][BEAT_BITS-1:SRAM_BITS]}),
      .rdata (port_rdata[b][2*SRAM_BITS-1:SRAM_BITS])
    );
  end

  // read data, two edges after the read left the sequencer
  // (the bank's word is selected apart from its low bits, since Icarus rejects a
  // part select behind a variable index into a packed array)
  logic [1:0] rd_bank_pipe;
  logic [2*SRAM_BITS-1:0] rd_word;

  assign rd_word = port_rdata[rd_bank_pipe[1]];

  always_ff @(posedge clk) begin
    rd_bank_pipe <= {rd_bank_pipe[0], rd_bank};
    rd_data <= rd_word[BEAT_BITS-1:0];
  end

endmodule
