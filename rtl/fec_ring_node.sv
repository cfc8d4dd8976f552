// Control ring node. Every byte passes an input and an output flop, so it leaves two ring_clk
// cycles after it arrived. We decide a request's fate from its first two bytes, since CMD leaves
// before the rest of the frame is in: with HOP above zero the frame leaves with HOP decremented,
// and with HOP zero it leaves as this node's response, carrying the read data in DATA. A write is
// committed only once its seventh byte has arrived, so a frame cut short is never executed.
module fec_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [7:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam logic [2:0] POS_CMD = 3'd0;
  localparam logic [2:0] POS_HOP = 3'd1;
  localparam logic [2:0] POS_ADDR = 3'd2;
  localparam logic [2:0] POS_LAST = 3'd6;

  logic        discard;
  logic        accept;
  logic [2:0]  in_pos;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [2:0]  byte_pos;
  logic        byte_is_data;
  logic        to_this_node;
  logic        frame_request;
  logic        frame_write;
  logic        frame_target;
  logic [31:0] read_data;
  logic [7:0]  read_byte;
  logic [7:0]  byte_out;

  // frame alignment
  // A byte seen during reset can be the middle of a frame, so after reset we drop bytes up to
  // the next cycle with ring_in_valid low and take the byte after it as a CMD.
  assign accept = ring_in_valid & ~discard;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      discard <= ring_in_valid;
      in_pos <= POS_CMD;
    end else begin
      if (!ring_in_valid) begin
        discard <= 1'b0;
      end
      if (!accept || in_pos == POS_LAST) begin
        in_pos <= POS_CMD;
      end else begin
        in_pos <= in_pos + 3'd1;
      end
    end
  end

  // input stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_valid <= 1'b0;
      byte_pos <= POS_CMD;
    end else begin
      byte_valid <= accept;
      byte_pos <= in_pos;
    end
  end

  always_ff @(posedge ring_clk) begin
    byte_data <= ring_in_data;
  end

  // frame decode
  // While CMD sits in the input stage, its HOP byte is on the port.
  assign to_this_node = accept & (in_pos == POS_HOP) & ~byte_data[7] & (ring_in_data == 8'h00);
  assign byte_is_data = byte_valid & (byte_pos > POS_ADDR);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_request <= 1'b0;
      frame_write <= 1'b0;
      frame_target <= 1'b0;
    end else if (byte_valid && byte_pos == POS_CMD) begin
      frame_request <= ~byte_data[7];
      frame_write <= byte_data[6];
      frame_target <= to_this_node;
    end
  end

  // outgoing byte
  assign read_byte = read_data[31:24];

  always_comb begin
    byte_out = byte_data;
    case (byte_pos)
      POS_CMD: begin
        if (to_this_node) begin
          byte_out = byte_data | 8'h80;
        end
      end
      POS_HOP: begin
        if (frame_request && byte_data != 8'h00) begin
          byte_out = byte_data - 8'd1;
        end
      end
      POS_ADDR: begin
        byte_out = byte_data;
      end
      default: begin
        if (frame_target && !frame_write) begin
          byte_out = read_byte;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data <= byte_valid ? byte_out : 8'h00;
    end
  end

  // register access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_addr <= 8'h00;
    end else if (accept && in_pos == POS_ADDR && frame_target) begin
      reg_addr <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_valid && byte_pos == POS_ADDR && frame_target && !frame_write) begin
      read_data <= reg_read_data;
    end else if (byte_is_data && frame_target && !frame_write) begin
      read_data <= {read_data[23:0], 8'h00};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_is_data && frame_target && frame_write) begin
      reg_write_data <= {reg_write_data[23:0], byte_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= byte_valid && byte_pos == POS_LAST && frame_target && frame_write;
    end
  end

endmodule
