// Four-state check of fec_top's control outputs after both resets at their minimum length
`timescale 1ps/1ps

module fec_xcheck_tb;

  localparam int MAX_LINES = 2200;
  localparam int MAX_CODEWORDS = 40;
  localparam string CASE_DIR = "tests/cases/workload/";

  // clocks, 889 ps and 4 ns
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  always begin
    #2000 ring_clk = ~ring_clk;
  end

  // ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_start = 1'b0;
  logic [299:0] in_data = '0;
  logic [575:0] bus_in = '0;
  logic [575:0] bus_out;
  logic         out_valid;
  logic         out_start;
  logic [99:0]  out_data;
  logic [4:0]   out_count;
  logic         out_uncorr;
  logic         retry_req;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  fec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_data(out_data),
    .out_count(out_count),
    .out_uncorr(out_uncorr),
    .retry_req(retry_req),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // monitors
  // Core outputs are sampled at every falling edge of clk and ring_out_valid at every
  // falling edge of ring_clk, once the reset of their domain has been released.
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown_cycles = 0;
  int unknown_count [0:6];
  int starts_seen = 0;
  int retries_seen = 0;
  string port_name [0:6] = '{"out_valid", "out_start", "out_count", "out_uncorr", "retry_req", "scan_out", "ring_out_valid"};

  initial begin
    for (int p = 0; p < 7; p++) begin
      unknown_count[p] = 0;
    end
  end

  task automatic note_unknown(input int port, input string value);
    if (unknown_count[port] == 0) begin
      $display("XCHECK first unknown on %s = %s at %0t ps", port_name[port], value, $time);
    end
    unknown_count[port] = unknown_count[port] + 1;
  endtask

  // scan_out must also be low, since function mode holds it there.
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles = core_cycles + 1;
      if ($isunknown(out_valid)) begin
        note_unknown(0, $sformatf("%b", out_valid));
      end
      if ($isunknown(out_start)) begin
        note_unknown(1, $sformatf("%b", out_start));
      end
      if ($isunknown(out_count)) begin
        note_unknown(2, $sformatf("%b", out_count));
      end
      if ($isunknown(out_uncorr)) begin
        note_unknown(3, $sformatf("%b", out_uncorr));
      end
      if ($isunknown(retry_req)) begin
        note_unknown(4, $sformatf("%b", retry_req));
      end
      if (scan_out !== '0) begin
        note_unknown(5, $sformatf("%b", scan_out));
      end
      if ($isunknown({out_valid, out_start, out_count, out_uncorr, retry_req}) || scan_out !== '0) begin
        unknown_cycles = unknown_cycles + 1;
      end
      if (out_valid === 1'b1 && out_start === 1'b1) begin
        starts_seen = starts_seen + 1;
      end
      if (retry_req === 1'b1) begin
        retries_seen = retries_seen + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles = ring_cycles + 1;
      if ($isunknown(ring_out_valid)) begin
        note_unknown(6, $sformatf("%b", ring_out_valid));
        unknown_cycles = unknown_cycles + 1;
      end
    end
  end

  // ring access
  // Bytes go in after the falling edge of ring_clk. The response of a single node
  // leaves two cycles behind each byte, so it is collected while the frame goes in.
  logic [55:0] response;
  int response_bytes;

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    logic [55:0] frame;
    frame = {command, 8'h00, address, data};
    response = '0;
    response_bytes = 0;
    for (int i = 0; i < 7 + 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = i < 7;
      ring_in_data = i < 7 ? frame[55 - 8 * i -: 8] : 8'h00;
      if (ring_out_valid === 1'b1 && response_bytes < 7) begin
        response[55 - 8 * response_bytes -: 8] = ring_out_data;
        response_bytes = response_bytes + 1;
      end
    end
  endtask

  // stimulus
  logic [303:0] stim [0:MAX_LINES-1];
  logic [31:0]  config_words [0:3];
  logic [31:0]  info [0:MAX_CODEWORDS-1];
  logic [31:0]  id_value;
  bit           ring_ok;
  string        ring_text;
  int           codewords = 0;
  int           retries = 0;
  int           lines = 0;

  // Codewords 0 and 1 start from reset, and 25 to 28 bring retry requests and two
  // uncorrectable words.
  task automatic apply_codewords(input int first, input int last);
    int line;
    line = first == 0 ? 0 : int'(info[first - 1][31:16]) + 1;
    while (line <= int'(info[last][31:16])) begin
      @(negedge clk);
      {in_valid, in_start, in_data} = stim[line][301:0];
      line = line + 1;
      lines = lines + 1;
    end
    for (int k = first; k <= last; k++) begin
      codewords = codewords + 1;
      retries = retries + int'(info[k][6]);
    end
  endtask

  initial begin
    $readmemh({CASE_DIR, "config.hex"}, config_words);
    $readmemh({CASE_DIR, "expect_info.hex"}, info);
    $readmemh({CASE_DIR, "stim.hex"}, stim);
    if ($isunknown(info[MAX_CODEWORDS-1]) || $isunknown(config_words[3]) || $isunknown(stim[MAX_LINES-1])) begin
      $display("XCHECK FAIL: the workload case could not be read from %s", CASE_DIR);
      $finish;
    end

    // Both resets are held over exactly three ring_clk edges, which span eleven clk
    // edges, the minimum of both in the interface's reset table.
    repeat (3) @(posedge ring_clk);
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_checking = 1'b1;
    ring_checking = 1'b1;

    // configuration of the case, then a read of ID
    repeat (6) @(negedge ring_clk);
    ring_frame(8'h40, 8'h01, config_words[0]);
    ring_frame(8'h40, 8'h02, config_words[1]);
    ring_frame(8'h40, 8'h03, config_words[2]);
    ring_frame(8'h00, 8'h00, 32'h0);
    id_value = response[31:0];
    ring_ok = response_bytes == 7 && response[55:48] == 8'h80 && id_value == 32'h4E46_0001;

    // workload codewords, one stimulus line a cycle
    repeat (40) @(negedge clk);
    apply_codewords(0, 1);
    apply_codewords(25, 28);
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;

    // drain, then one more ring read behind the traffic
    repeat (260) @(negedge clk);
    ring_frame(8'h00, 8'h01, 32'h0);
    ring_ok = ring_ok && response_bytes == 7 && response[31:0] == config_words[0];
    repeat (20) @(negedge clk);

    $display("XCHECK figures: %0d core cycles and %0d ring cycles checked, %0d stimulus lines, %0d codewords in, %0d out_start, %0d of %0d retry_req",
             core_cycles, ring_cycles, lines, codewords, starts_seen, retries_seen, retries);
    if (ring_ok) begin
      ring_text = "as expected";
    end else begin
      ring_text = "wrong";
    end
    $display("XCHECK ring: ID read 0x%08h, CONTROL read back 0x%08h, %s", id_value, response[31:0], ring_text);
    for (int p = 0; p < 7; p++) begin
      if (unknown_count[p] > 0) begin
        $display("XCHECK unknown: %s in %0d cycles", port_name[p], unknown_count[p]);
      end
    end
    if (unknown_cycles == 0 && starts_seen == codewords && retries_seen == retries && ring_ok) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output, %0d of %0d bursts, %0d of %0d retries, ring reads %s",
               unknown_cycles, starts_seen, codewords, retries_seen, retries, ring_text);
    end
    $finish;
  end

endmodule
