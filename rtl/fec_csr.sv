// Ring registers, core event counters and every crossing between ring_clk and clk. The ring side
// sends its configuration to core copies over a toggle handshake after either reset and after every
// write to a configuration register. A snapshot request travels the same way: the core copies its
// counters into a holding register that has no reset and toggles an acknowledge, and the ring side
// loads its readable copy when that toggle arrives. Each side sees the other's reset as a synchronized
// level, holds its end of both handshakes in the reset state while the level is set, and takes a new
// request only once the far end shows the reset state as well.
module fec_csr (
  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic        cfg_retry_en,
  output logic        cfg_chase_en,
  output logic [2:0]  cfg_rel_threshold,
  output logic [9:0]  cfg_retry_limit,
  input  logic        ev_out,
  input  logic [4:0]  ev_out_count,
  input  logic        ev_out_uncorr,
  input  logic        ev_retry,
  input  logic        ev_framing,
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_RETRY_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_RETRY_LIMIT = 8'h03;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h04;
  localparam logic [7:0] ADDR_CW_COUNT = 8'h08;
  localparam logic [7:0] ADDR_CW_CORRECTED = 8'h09;
  localparam logic [7:0] ADDR_CW_UNCORR = 8'h0A;
  localparam logic [7:0] ADDR_SYM_CORRECTED = 8'h0B;
  localparam logic [7:0] ADDR_RETRY_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_FRAMING_EVENTS = 8'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4E46_0001;
  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [2:0] THRESHOLD_RESET = 3'd2;
  localparam logic [9:0] LIMIT_RESET = 10'h020;

  // counter order: CW_COUNT, CW_CORRECTED, CW_UNCORR, SYM_CORRECTED, RETRY_COUNT, FRAMING_EVENTS,
  // so counter i reads at index 8 + i
  localparam int COUNTERS = 6;

  // ring side
  logic                      core_rst_n_ring;
  logic                      cfg_ack_ring;
  logic                      snap_ack_ring;
  logic [1:0]                control;
  logic [2:0]                retry_threshold;
  logic [9:0]                retry_limit;
  logic                      write_control;
  logic                      write_threshold;
  logic                      write_limit;
  logic                      write_snapshot;
  logic                      cfg_pending;
  logic                      cfg_start;
  logic                      cfg_req;
  logic [14:0]               cfg_hold;
  logic                      snap_start;
  logic                      snap_done;
  logic                      snap_req;
  logic                      snap_busy;
  logic                      snap_clear_hold;
  logic [15:0]               snap_count;
  logic [COUNTERS-1:0][31:0] snapshot;

  // core side
  logic                      ring_rst_n_core;
  logic                      cfg_req_core;
  logic                      snap_req_core;
  logic                      handshake_rst_n;
  logic                      handshake_clear;
  logic                      core_accept;
  logic                      cfg_armed;
  logic                      cfg_load;
  logic                      cfg_ack;
  logic                      snap_armed;
  logic                      snap_request;
  logic                      snap_take;
  logic                      snap_commit;
  logic                      snap_clear;
  logic                      snap_ack;
  logic [COUNTERS-1:0][4:0]  increment;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] holding;

  // synchronizers into the ring domain
  fec_sync u_core_reset_to_ring (
    .clk(ring_clk),
    .d(rst_n),
    .q(core_rst_n_ring)
  );

  fec_sync u_cfg_ack_to_ring (
    .clk(ring_clk),
    .d(cfg_ack),
    .q(cfg_ack_ring)
  );

  fec_sync u_snap_ack_to_ring (
    .clk(ring_clk),
    .d(snap_ack),
    .q(snap_ack_ring)
  );

  // synchronizers into the core domain
  fec_sync u_ring_reset_to_core (
    .clk(clk),
    .d(ring_rst_n),
    .q(ring_rst_n_core)
  );

  fec_sync u_cfg_req_to_core (
    .clk(clk),
    .d(cfg_req),
    .q(cfg_req_core)
  );

  fec_sync u_snap_req_to_core (
    .clk(clk),
    .d(snap_req),
    .q(snap_req_core)
  );

  // ring registers
  assign write_control = reg_write & (reg_addr == ADDR_CONTROL);
  assign write_threshold = reg_write & (reg_addr == ADDR_RETRY_THRESHOLD);
  assign write_limit = reg_write & (reg_addr == ADDR_RETRY_LIMIT);
  assign write_snapshot = reg_write & (reg_addr == ADDR_SNAPSHOT) & reg_write_data[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control <= CONTROL_RESET;
      retry_threshold <= THRESHOLD_RESET;
      retry_limit <= LIMIT_RESET;
    end else begin
      if (write_control) begin
        control <= reg_write_data[1:0];
      end
      if (write_threshold) begin
        retry_threshold <= reg_write_data[2:0];
      end
      if (write_limit) begin
        retry_limit <= reg_write_data[9:0];
      end
    end
  end

  // configuration send
  // A write that lands in the cycle a transfer starts leaves the pending flag set, so the new
  // value follows in a second transfer.
  assign cfg_start = cfg_pending & (cfg_req == cfg_ack_ring) & core_rst_n_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_rst_n_ring) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (write_control || write_threshold || write_limit) begin
        cfg_pending <= 1'b1;
      end else if (cfg_start) begin
        cfg_pending <= 1'b0;
      end
      if (cfg_start) begin
        cfg_req <= ~cfg_req;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_start) begin
      cfg_hold <= {control, retry_threshold, retry_limit};
    end
  end

  // snapshot request and readable copy
  // A core reset drops a snapshot in flight, and SNAPSHOT writes are ignored until the handshake
  // is back in its reset state on both sides.
  assign snap_start = write_snapshot & ~snap_busy & (snap_req == snap_ack_ring) & core_rst_n_ring;
  assign snap_done = snap_busy & (snap_req == snap_ack_ring) & core_rst_n_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_rst_n_ring) begin
      snap_req <= 1'b0;
      snap_busy <= 1'b0;
    end else if (snap_start) begin
      snap_req <= ~snap_req;
      snap_busy <= 1'b1;
    end else if (snap_done) begin
      snap_busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snap_start) begin
      snap_clear_hold <= reg_write_data[1];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_count <= 16'd0;
      snapshot <= '0;
    end else if (snap_done) begin
      snap_count <= snap_count + 16'd1;
      snapshot <= holding;
    end
  end

  // register read
  always_comb begin
    reg_read_data = 32'h0000_0000;
    case (reg_addr)
      ADDR_ID: reg_read_data = ID_VALUE;
      ADDR_CONTROL: reg_read_data = {30'd0, control};
      ADDR_RETRY_THRESHOLD: reg_read_data = {29'd0, retry_threshold};
      ADDR_RETRY_LIMIT: reg_read_data = {22'd0, retry_limit};
      ADDR_SNAPSHOT: reg_read_data = {15'd0, snap_busy, snap_count};
      ADDR_CW_COUNT,
      ADDR_CW_CORRECTED,
      ADDR_CW_UNCORR,
      ADDR_SYM_CORRECTED,
      ADDR_RETRY_COUNT,
      ADDR_FRAMING_EVENTS: reg_read_data = snapshot[reg_addr[2:0]];
      default: reg_read_data = 32'h0000_0000;
    endcase
  end

  // core handshake reset
  // The handshake flops leave their state one cycle after the rest of the core enters reset, and
  // no request is taken in that cycle. The ring then sees the core reset level at least two clk
  // cycles before it can see an acknowledge fall, and never takes that fall for a completion.
  always_ff @(posedge clk) begin
    handshake_rst_n <= rst_n;
  end

  assign handshake_clear = ~handshake_rst_n | ~ring_rst_n_core;
  assign core_accept = rst_n & ring_rst_n_core;

  // configuration receive
  // Out of the reset state, a side is armed only once the request shows the reset state too, so a
  // toggle that was in flight when either side reset is never taken.
  assign cfg_load = cfg_armed & core_accept & (cfg_req_core != cfg_ack);

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      cfg_armed <= ~cfg_req_core;
      cfg_ack <= 1'b0;
    end else begin
      if (cfg_req_core == cfg_ack) begin
        cfg_armed <= 1'b1;
      end
      if (cfg_load) begin
        cfg_ack <= cfg_req_core;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_chase_en <= CONTROL_RESET[1];
      cfg_retry_en <= CONTROL_RESET[0];
      cfg_rel_threshold <= THRESHOLD_RESET;
      cfg_retry_limit <= LIMIT_RESET;
    end else if (cfg_load) begin
      cfg_valid <= 1'b1;
      {cfg_chase_en, cfg_retry_en, cfg_rel_threshold, cfg_retry_limit} <= cfg_hold;
    end
  end

  // snapshot receive
  // The request is taken in one cycle and committed in the next, so the clear bit from the ring
  // side is captured under the synchronized request before it steers the counters.
  assign snap_request = snap_armed & core_accept & ~snap_take & (snap_req_core != snap_ack);
  assign snap_commit = snap_take & core_accept;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      snap_armed <= ~snap_req_core;
      snap_take <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      if (snap_req_core == snap_ack) begin
        snap_armed <= 1'b1;
      end
      snap_take <= snap_request;
      if (snap_commit) begin
        snap_ack <= ~snap_ack;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_request) begin
      snap_clear <= snap_clear_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_commit) begin
      holding <= count;
    end
  end

  // event counters
  // An event in the cycle of a clearing commit is counted after the clear.
  assign increment[0] = {4'd0, ev_out};
  assign increment[1] = {4'd0, ev_out & (ev_out_count != 5'd0)};
  assign increment[2] = {4'd0, ev_out & ev_out_uncorr};
  assign increment[3] = ev_out ? ev_out_count : 5'd0;
  assign increment[4] = {4'd0, ev_retry};
  assign increment[5] = {4'd0, ev_framing};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count[i] <= 32'd0;
      end else if (snap_commit && snap_clear) begin
        count[i] <= {27'd0, increment[i]};
      end else begin
        count[i] <= count[i] + {27'd0, increment[i]};
      end
    end
  end

endmodule
