// Self-checking top-level testbench of fec_top
`timescale 1ps/1ps

module fec_top_tb;

  // case storage
  localparam int MAX_LINES = 16384;
  localparam int MAX_CW = 256;
  localparam int BEATS = 55;
  localparam int MAX_BEATS = MAX_CW * BEATS;
  localparam int SLOTS = 3;
  localparam int MAX_WRITES = 16;

  // checking windows
  localparam int RETRY_MAX = 5;
  localparam int CORE_RESET_WINDOW = 6;
  localparam int RING_RESET_WINDOW = 4;
  localparam int RING_LATENCY = 2;
  localparam int BURST_TIMEOUT = 400;
  localparam int DRAIN_TIMEOUT = 3000;
  localparam int RX_DEPTH = 4096;
  localparam int ERROR_PRINTS = 40;

  // The specification gives no figure for the configuration transfer, so we wait this many ring
  // cycles after a configuration write or a reset before a codeword may rely on it.
  localparam int CONFIG_SETTLE_RING = 24;

  // ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_LIMIT = 8'h03;
  localparam logic [7:0] REG_SNAPSHOT = 8'h04;
  localparam logic [7:0] REG_COUNTERS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4E46_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0002;
  localparam logic [31:0] LIMIT_RESET = 32'h0000_0020;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0003;
  localparam logic [31:0] THRESHOLD_MASK = 32'h0000_0007;
  localparam logic [31:0] LIMIT_MASK = 32'h0000_03FF;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [299:0] in_data = '0;
  logic [575:0] bus_in = '0;
  logic [575:0] bus_out;
  logic out_valid;
  logic out_start;
  logic [99:0] out_data;
  logic [4:0] out_count;
  logic out_uncorr;
  logic retry_req;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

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

  // clocks
  int clk_period_ps = 889;
  int ring_period_ps = 4000;
  real period_ns = 0.889;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    forever begin
      #(clk_period_ps - clk_period_ps / 2);
      clk = 1'b1;
      #(clk_period_ps / 2);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset, and 4000/889 keeps the phase walking.
  initial begin
    #1237;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ps / 2);
      ring_clk = 1'b0;
      #(ring_period_ps - ring_period_ps / 2);
    end
  end

  // edge numbers
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // error reporting
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_PRINTS) begin
      $display("ERROR [%0t ps, clk edge %0d] %s", $time, cycle, message);
    end
  endfunction

  // case files
  logic [303:0] stim_mem [SLOTS * MAX_LINES];
  logic [99:0] data_mem [SLOTS * MAX_BEATS];
  logic [31:0] info_mem [SLOTS * MAX_CW];
  logic [31:0] config_mem [SLOTS * 4];
  logic [31:0] counter_mem [SLOTS * 6];
  int line_cw [SLOTS * MAX_LINES];
  int cw_start [SLOTS * MAX_CW];
  int cw_end [SLOTS * MAX_CW];
  int line_total [SLOTS];
  logic [63:0] write_mem [SLOTS * MAX_WRITES];
  int write_total [SLOTS];
  int cw_total [SLOTS];
  string case_name [SLOTS];

  // expected egress and retries, in completion order
  int exp_slot_q [$];
  int exp_cw_q [$];
  int exp_edge_q [$];
  int retry_edge_q [$];
  int retry_cw_q [$];
  int retry_slot_q [$];
  bit retry_want_q [$];
  bit retry_seen_q [$];

  // expected counters since the last core reset or clear
  logic [31:0] acc [6];
  bit track_open = 1'b0;
  int track_beats = 0;

  // measured figures
  int output_latency = -1;
  int retry_latency = -1;
  int retry_latency_worst = -1;
  int spacing_worst = -1;
  int last_end_edge = -1;
  int bursts_checked = 0;
  int beats_checked = 0;
  int retries_checked = 0;
  int ring_bytes_checked = 0;
  int ring_frames_checked = 0;

  // egress monitor state
  bit check_out = 1'b1;
  bit burst_open = 1'b0;
  int burst_slot = 0;
  int burst_cw = -1;
  int burst_beat = 0;
  logic [4:0] held_count = '0;
  logic held_uncorr = 1'b0;
  bit held_known = 1'b0;
  bit retry_prev = 1'b0;
  bit late_reported = 1'b0;
  bit core_reset_active = 1'b0;
  bit core_flush_due = 1'b0;
  int core_reset_edge = 0;

  // ring monitor state
  logic hist_valid [16];
  logic [7:0] hist_data [16];
  int hist_pos [16];
  logic [7:0] rx_data [RX_DEPTH];
  int rx_edge [RX_DEPTH];
  int rx_count = 0;
  int ring_check_from = 32'h7FFF_FFFF;
  bit ring_reset_active = 1'b0;
  int ring_reset_edge = 0;

  // names
  function automatic string counter_name(input int index);
    case (index)
      0: return "CW_COUNT";
      1: return "CW_CORRECTED";
      2: return "CW_UNCORR";
      3: return "SYM_CORRECTED";
      4: return "RETRY_COUNT";
      default: return "FRAMING_EVENTS";
    endcase
  endfunction

  function automatic string cw_label(input int slot, input int k);
    return $sformatf("case %s cw %0d", case_name[slot], k);
  endfunction

  // pass-through bus pattern, a function of the edge that samples it
  function automatic logic [575:0] bus_word(input int count);
    logic [575:0] value;
    for (int w = 0; w < 18; w++) begin
      value[32 * w +: 32] = 32'(count + w) * 32'h9E37_79B1;
    end
    return value;
  endfunction

  function automatic logic [299:0] random_beat();
    logic [319:0] wide;
    for (int w = 0; w < 10; w++) begin
      wide[32 * w +: 32] = $urandom();
    end
    return wide[299:0];
  endfunction

  always @(negedge clk) begin
    bus_in <= bus_word(cycle);
  end

  // pass-through bus and scan outputs
  always @(posedge clk) begin : bus_monitor
    int s;
    s = cycle;
    if (s >= 2 && bus_out !== bus_word(s - 1)) begin
      fail($sformatf("bus_out at edge %0d differs from bus_in of the cycle before", s - 1));
    end
    if (s >= 8 && scan_out !== '0) begin
      fail($sformatf("scan_out %h is not low in function mode", scan_out));
    end
  end

  // expectation queues
  task automatic flush_expectations();
    exp_slot_q.delete();
    exp_cw_q.delete();
    exp_edge_q.delete();
    retry_edge_q.delete();
    retry_cw_q.delete();
    retry_slot_q.delete();
    retry_want_q.delete();
    retry_seen_q.delete();
    late_reported = 1'b0;
  endtask

  // egress and retry monitor
  always @(posedge clk) begin : egress_monitor
    int s;
    int x;
    int e;
    int k;
    int slot;
    int latency;
    int limit;
    bit tolerant;
    bit matched;
    logic [31:0] info;
    logic [99:0] want;
    s = cycle;
    x = s - 1;

    // core reset tracking
    if (!rst_n && !core_reset_active) begin
      core_reset_active = 1'b1;
      core_flush_due = 1'b1;
      core_reset_edge = s;
    end
    if (core_flush_due && s >= core_reset_edge + CORE_RESET_WINDOW) begin
      flush_expectations();
      burst_open = 1'b0;
      held_count = '0;
      held_uncorr = 1'b0;
      held_known = 1'b1;
      retry_prev = 1'b0;
      core_flush_due = 1'b0;
    end
    if (rst_n && core_reset_active && !core_flush_due) begin
      core_reset_active = 1'b0;
    end
    tolerant = core_flush_due;

    if (core_reset_active && !core_flush_due) begin
      if (out_valid !== 1'b0 || out_start !== 1'b0 || retry_req !== 1'b0 || out_data !== '0 ||
          out_count !== '0 || out_uncorr !== 1'b0) begin
        fail($sformatf("egress not cleared during core reset: valid %b start %b retry %b count %0d uncorr %b data %h",
                       out_valid, out_start, retry_req, out_count, out_uncorr, out_data));
      end
    end else if (check_out) begin

      // bursts
      if (out_valid === 1'b1) begin
        if (out_start === 1'b1) begin
          if (burst_open && !tolerant) begin
            fail($sformatf("%s: out_start at beat %0d of its burst", cw_label(burst_slot, burst_cw), burst_beat));
          end
          burst_open = 1'b1;
          burst_beat = 0;
          burst_cw = -1;
          if (exp_cw_q.size() == 0) begin
            if (!tolerant) begin
              fail($sformatf("out_start raised at edge %0d with no completed codeword waiting", x));
            end
          end else begin
            slot = exp_slot_q.pop_front();
            k = exp_cw_q.pop_front();
            e = exp_edge_q.pop_front();
            late_reported = 1'b0;
            burst_slot = slot;
            burst_cw = k;
            latency = x - e;
            if (output_latency < 0) begin
              output_latency = latency;
            end else if (latency != output_latency) begin
              fail($sformatf("%s: first output beat at E+%0d, earlier codewords at E+%0d",
                             cw_label(slot, k), latency, output_latency));
            end
            info = info_mem[slot * MAX_CW + k];
            if (out_count !== info[4:0] || out_uncorr !== info[5]) begin
              fail($sformatf("%s: out_count %0d out_uncorr %b, expected %0d and %b",
                             cw_label(slot, k), out_count, out_uncorr, info[4:0], info[5]));
            end
            bursts_checked = bursts_checked + 1;
          end
          held_count = out_count;
          held_uncorr = out_uncorr;
          held_known = 1'b1;
        end else if (!burst_open && !tolerant) begin
          fail($sformatf("out_valid high at edge %0d outside a burst without out_start", x));
        end
        if (burst_open) begin
          if (burst_cw >= 0) begin
            want = data_mem[burst_slot * MAX_BEATS + burst_cw * BEATS + burst_beat];
            if (out_data !== want) begin
              fail($sformatf("%s beat %0d: out_data expected %h got %h",
                             cw_label(burst_slot, burst_cw), burst_beat, want, out_data));
            end
            beats_checked = beats_checked + 1;
          end
          if (out_count !== held_count || out_uncorr !== held_uncorr) begin
            fail($sformatf("%s beat %0d: out_count/out_uncorr changed inside the burst (%0d %b, held %0d %b)",
                           cw_label(burst_slot, burst_cw), burst_beat, out_count, out_uncorr, held_count,
                           held_uncorr));
          end
          burst_beat = burst_beat + 1;
          if (burst_beat == BEATS) begin
            burst_open = 1'b0;
          end
        end
      end else begin
        if (burst_open && !tolerant) begin
          fail($sformatf("%s: burst cut after %0d beats", cw_label(burst_slot, burst_cw), burst_beat));
        end
        burst_open = 1'b0;
        if (out_start !== 1'b0 && !tolerant) begin
          fail($sformatf("out_start without out_valid at edge %0d", x));
        end
        if (out_data !== '0 && !tolerant) begin
          fail($sformatf("out_data %h not zero in an idle cycle (edge %0d)", out_data, x));
        end
        if (held_known && !tolerant && (out_count !== held_count || out_uncorr !== held_uncorr)) begin
          fail($sformatf("out_count/out_uncorr changed between bursts (%0d %b, held %0d %b)", out_count, out_uncorr,
                         held_count, held_uncorr));
          held_count = out_count;
          held_uncorr = out_uncorr;
        end
      end

      // missing bursts
      if (exp_edge_q.size() > 0) begin
        if (output_latency >= 0 && x > exp_edge_q[0] + output_latency && !late_reported && !tolerant) begin
          fail($sformatf("%s: no out_start at E+%0d", cw_label(exp_slot_q[0], exp_cw_q[0]), output_latency));
          late_reported = 1'b1;
        end
        limit = BURST_TIMEOUT;
        if (x > exp_edge_q[0] + limit) begin
          if (!tolerant) begin
            fail($sformatf("%s: no burst within %0d edges of E", cw_label(exp_slot_q[0], exp_cw_q[0]), limit));
          end
          void'(exp_slot_q.pop_front());
          void'(exp_cw_q.pop_front());
          void'(exp_edge_q.pop_front());
          late_reported = 1'b0;
        end
      end

      // retry pulses
      if (retry_req === 1'b1) begin
        if (retry_prev) begin
          if (!tolerant) begin
            fail($sformatf("retry_req high for more than one cycle (edge %0d)", x));
          end
        end else begin
          matched = 1'b0;
          for (int i = 0; i < retry_edge_q.size(); i++) begin
            if (!matched && x - retry_edge_q[i] >= 1 && x - retry_edge_q[i] <= RETRY_MAX && retry_want_q[i] &&
                !retry_seen_q[i]) begin
              matched = 1'b1;
              retry_seen_q[i] = 1'b1;
              latency = x - retry_edge_q[i];
              if (retry_latency < 0) begin
                retry_latency = latency;
              end else if (latency != retry_latency) begin
                fail($sformatf("%s: retry_req raised at E+%0d, earlier codewords at E+%0d",
                               cw_label(retry_slot_q[i], retry_cw_q[i]), latency, retry_latency));
              end
              if (latency > retry_latency_worst) begin
                retry_latency_worst = latency;
              end
              retries_checked = retries_checked + 1;
            end
          end
          if (!matched && !tolerant) begin
            if (retry_edge_q.size() > 0) begin
              fail($sformatf("unexpected retry_req raised at edge %0d (%s ended at edge %0d, retry expected %b)", x,
                             cw_label(retry_slot_q[0], retry_cw_q[0]), retry_edge_q[0], retry_want_q[0]));
            end else begin
              fail($sformatf("unexpected retry_req raised at edge %0d with no codeword ending in the 5 edges before",
                             x));
            end
          end
        end
      end
      while (retry_edge_q.size() > 0 && x - retry_edge_q[0] > RETRY_MAX) begin
        if (retry_want_q[0] && !retry_seen_q[0] && !tolerant) begin
          fail($sformatf("%s: no retry_req within %0d edges of E (edge %0d)", cw_label(retry_slot_q[0], retry_cw_q[0]),
                         RETRY_MAX, retry_edge_q[0]));
        end
        void'(retry_edge_q.pop_front());
        void'(retry_cw_q.pop_front());
        void'(retry_slot_q.pop_front());
        void'(retry_want_q.pop_front());
        void'(retry_seen_q.pop_front());
      end
    end
    retry_prev = (retry_req === 1'b1);
  end

  // ring monitor: every byte leaves two ring_clk cycles after it arrived
  always @(posedge ring_clk) begin : ring_monitor
    int u;
    int a;
    int p;
    int i;
    logic [7:0] cmd;
    logic [7:0] hop;
    bit have_hop;
    bit exec;
    bit ok;
    u = ring_cycle;
    hist_valid[u & 15] = ring_in_valid;
    hist_data[u & 15] = ring_in_data;
    if (ring_in_valid !== 1'b1) begin
      hist_pos[u & 15] = -1;
    end else if (hist_valid[(u - 1) & 15] === 1'b1 && hist_pos[(u - 1) & 15] >= 0 && hist_pos[(u - 1) & 15] < 6) begin
      hist_pos[u & 15] = hist_pos[(u - 1) & 15] + 1;
    end else begin
      hist_pos[u & 15] = 0;
    end
    if (ring_out_valid === 1'b1) begin
      rx_data[rx_count % RX_DEPTH] = ring_out_data;
      rx_edge[rx_count % RX_DEPTH] = u;
      rx_count = rx_count + 1;
    end

    // ring reset
    if (!ring_rst_n) begin
      if (!ring_reset_active) begin
        ring_reset_active = 1'b1;
        ring_reset_edge = u;
        ring_check_from = 32'h7FFF_FFFF;
      end else if (u >= ring_reset_edge + RING_RESET_WINDOW && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high during ring reset (ring edge %0d)", u));
      end
    end else begin
      ring_reset_active = 1'b0;
    end

    // byte check
    a = u - RING_LATENCY;
    if (a >= ring_check_from && u >= RING_LATENCY) begin
      i = a & 15;
      if (hist_valid[i] !== 1'b1) begin
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid high at ring edge %0d with no byte sampled at edge %0d", u, a));
        end
      end else begin
        p = hist_pos[i];
        if (a - p >= ring_check_from) begin
          if (ring_out_valid !== 1'b1) begin
            fail($sformatf("ring byte %0d of a frame sampled at ring edge %0d was not passed on at edge %0d", p, a, u));
          end else begin
            cmd = hist_data[(a - p) & 15];
            have_hop = (p >= 1) || (hist_valid[(a + 1) & 15] === 1'b1 && hist_pos[(a + 1) & 15] == 1);
            hop = (p >= 1) ? hist_data[(a - p + 1) & 15] : hist_data[(a + 1) & 15];
            exec = !cmd[7] && have_hop && hop == 8'h00;
            case (p)
              0: ok = (ring_out_data == cmd) || (!cmd[7] && (!have_hop || hop == 8'h00) && ring_out_data == (cmd | 8'h80));
              1: ok = (ring_out_data == ((cmd[7] || hop == 8'h00) ? hop : hop - 8'd1));
              2: ok = (ring_out_data == hist_data[i]);
              default: ok = exec || (ring_out_data == hist_data[i]);
            endcase
            if (!ok) begin
              fail($sformatf("ring byte %0d (CMD %h HOP %h) in %h, out %h at ring edge %0d", p, cmd, hop, hist_data[i],
                             ring_out_data, u));
            end
            ring_bytes_checked = ring_bytes_checked + 1;
          end
        end
      end
    end
  end

  // waits
  task automatic wait_clk(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_ring(input int n);
    repeat (n) @(negedge ring_clk);
  endtask

  // flags shared between forked threads
  int last_first_edge = -1;
  bit pulse_busy = 1'b0;
  bit snapshot_done = 1'b0;
  bit reset_point = 1'b0;
  bit ring_done = 1'b0;

  // ring controller
  task automatic ring_send(input logic [55:0] frame, input int length, output int first_edge);
    first_edge = 0;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[55 - 8 * i -: 8];
      if (i == 0) begin
        first_edge = ring_cycle;
        last_first_edge = ring_cycle;
      end
    end
  endtask

  task automatic ring_idle(input int n);
    repeat (n) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic ring_collect(input int first_edge, input int length, output logic [55:0] frame, output int found);
    int index;
    while (ring_cycle < first_edge + length + RING_LATENCY) begin
      @(negedge ring_clk);
    end
    frame = '0;
    found = 0;
    for (int i = 0; i < length; i++) begin
      for (int j = 1; j <= 64 && j <= rx_count; j++) begin
        index = (rx_count - j) % RX_DEPTH;
        if (rx_edge[index] == first_edge + RING_LATENCY + i) begin
          frame[55 - 8 * i -: 8] = rx_data[index];
          found = found + 1;
        end
      end
    end
  endtask

  function automatic int rx_bytes_between(input int first, input int last);
    int n;
    n = 0;
    for (int j = 1; j <= 256 && j <= rx_count; j++) begin
      if (rx_edge[(rx_count - j) % RX_DEPTH] >= first && rx_edge[(rx_count - j) % RX_DEPTH] <= last) begin
        n = n + 1;
      end
    end
    return n;
  endfunction

  function automatic logic [55:0] expected_response(input logic [55:0] sent);
    logic [7:0] cmd;
    logic [7:0] hop;
    cmd = sent[55:48];
    hop = sent[47:40];
    if (cmd[7] || hop != 8'h00) begin
      return {cmd, cmd[7] ? hop : hop - 8'd1, sent[39:0]};
    end
    return {cmd | 8'h80, 8'h00, sent[39:0]};
  endfunction

  // check a complete frame's response; DATA is left to the caller for a read executed here
  task automatic check_response(input logic [55:0] sent, input logic [55:0] got, input int found, input string what);
    logic [55:0] want;
    bit read_here;
    want = expected_response(sent);
    read_here = !sent[55] && !sent[54] && sent[47:40] == 8'h00;
    ring_frames_checked = ring_frames_checked + 1;
    if (found != 7) begin
      fail($sformatf("%s: frame %h gave %0d of 7 response bytes two cycles after each byte", what, sent, found));
    end else if (read_here ? (got[55:32] != want[55:32]) : (got != want)) begin
      fail($sformatf("%s: frame %h gave response %h, expected %h%s", what, sent, got,
                     read_here ? {32'h0, want[55:32]} : want, read_here ? " plus read data" : ""));
    end
  endtask

  task automatic ring_access(input logic [7:0] cmd, input logic [7:0] hop, input logic [7:0] addr,
                             input logic [31:0] wdata, output logic [31:0] rdata);
    logic [55:0] sent;
    logic [55:0] got;
    int e0;
    int found;
    sent = {cmd, hop, addr, wdata};
    ring_send(sent, 7, e0);
    ring_idle(1);
    ring_collect(e0, 7, got, found);
    check_response(sent, got, found, $sformatf("ring access to index %h", addr));
    rdata = got[31:0];
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    ring_access(8'h00, 8'h00, addr, 32'h0, value);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] echo;
    ring_access(8'h40, 8'h00, addr, value, echo);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, got, value));
    end
  endtask

  task automatic ring_check_resume();
    ring_idle(3);
    ring_check_from = ring_cycle;
  endtask

  // counters
  task automatic acc_clear();
    for (int i = 0; i < 6; i++) begin
      acc[i] = '0;
    end
  endtask

  function automatic logic [191:0] acc_packed();
    logic [191:0] value;
    for (int i = 0; i < 6; i++) begin
      value[32 * i +: 32] = acc[i];
    end
    return value;
  endfunction

  task automatic compare_counters(input logic [191:0] got, input logic [191:0] want, input string what);
    for (int i = 0; i < 6; i++) begin
      if (got[32 * i +: 32] !== want[32 * i +: 32]) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i), got[32 * i +: 32], want[32 * i +: 32]));
      end
    end
  endtask

  task automatic read_counters(output logic [191:0] values);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_COUNTERS + 8'(i), value);
      values[32 * i +: 32] = value;
    end
  endtask

  task automatic snapshot_status(output logic [31:0] status);
    reg_read(REG_SNAPSHOT, status);
    if (status[31:17] != '0) begin
      fail($sformatf("SNAPSHOT reads %h, bits 31:17 not zero", status));
    end
  endtask

  task automatic snapshot_wait(input logic [15:0] count, output logic [31:0] status);
    int polls;
    polls = 0;
    snapshot_status(status);
    while ((status[16] || status[15:0] == count) && polls < 40) begin
      snapshot_status(status);
      polls = polls + 1;
    end
  endtask

  task automatic snapshot(input bit clear, output logic [191:0] values);
    logic [31:0] status;
    logic [15:0] count;
    snapshot_status(status);
    count = status[15:0];
    reg_write(REG_SNAPSHOT, clear ? 32'h3 : 32'h1);
    snapshot_wait(count, status);
    if (status[16] || status[15:0] != count + 16'd1) begin
      fail($sformatf("snapshot %s did not complete: SNAPSHOT reads %h, count before %0d", clear ? "with clear" : "",
                     status, count));
    end
    read_counters(values);
  endtask

  // configuration
  function automatic logic [95:0] case_config(input int slot);
    return {config_mem[slot * 4 + 2], config_mem[slot * 4 + 1], config_mem[slot * 4]};
  endfunction

  function automatic bit config_is_reset(input int slot);
    return (config_mem[slot * 4] & CONTROL_MASK) == CONTROL_RESET &&
           (config_mem[slot * 4 + 1] & THRESHOLD_MASK) == THRESHOLD_RESET &&
           (config_mem[slot * 4 + 2] & LIMIT_MASK) == LIMIT_RESET;
  endfunction

  task automatic write_config_values(input logic [95:0] values, input bit settle);
    reg_write(REG_CONTROL, values[31:0]);
    reg_write(REG_THRESHOLD, values[63:32]);
    reg_write(REG_LIMIT, values[95:64]);
    expect_reg(REG_CONTROL, values[31:0] & CONTROL_MASK, "configuration");
    expect_reg(REG_THRESHOLD, values[63:32] & THRESHOLD_MASK, "configuration");
    expect_reg(REG_LIMIT, values[95:64] & LIMIT_MASK, "configuration");
    if (settle) begin
      wait_ring(CONFIG_SETTLE_RING);
    end
  endtask

  task automatic write_config(input int slot);
    write_config_values(case_config(slot), 1'b1);
  endtask

  // case loading
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
    end
    $fclose(fd);
  endtask

  task automatic load_case(input int slot, input string name);
    string dir;
    int lines;
    int n;
    int beats;
    int start;
    int line;
    logic [31:0] info;
    logic [31:0] sums [6];
    bit open;
    int open_beats;
    int fd;
    dir = {"tests/cases/", name, "/"};
    case_name[slot] = name;
    require_file({dir, "stim.hex"});
    require_file({dir, "config.hex"});
    require_file({dir, "expect_data.hex"});
    require_file({dir, "expect_info.hex"});
    require_file({dir, "expect_counters.hex"});
    for (int i = 0; i < MAX_CW; i++) begin
      info_mem[slot * MAX_CW + i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      line_cw[slot * MAX_LINES + i] = -1;
    end
    $readmemh({dir, "config.hex"}, config_mem, slot * 4);
    $readmemh({dir, "expect_counters.hex"}, counter_mem, slot * 6);
    $readmemh({dir, "expect_info.hex"}, info_mem, slot * MAX_CW);
    lines = int'(config_mem[slot * 4 + 3]);
    if (lines <= 0 || lines > MAX_LINES) begin
      fail($sformatf("case %s: %0d stimulus lines, the bench holds %0d", name, lines, MAX_LINES));
      finish_bench();
    end
    line_total[slot] = lines;
    $readmemh({dir, "stim.hex"}, stim_mem, slot * MAX_LINES);
    n = 0;
    while (n < MAX_CW && info_mem[slot * MAX_CW + n] != 32'hFFFF_FFFF) begin
      n = n + 1;
    end
    cw_total[slot] = n;
    $readmemh({dir, "expect_data.hex"}, data_mem, slot * MAX_BEATS);

    // optional ring writes, each due before its stimulus line
    write_total[slot] = 0;
    for (int i = 0; i < MAX_WRITES; i++) begin
      write_mem[slot * MAX_WRITES + i] = '1;
    end
    fd = $fopen({dir, "writes.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({dir, "writes.hex"}, write_mem, slot * MAX_WRITES);
      while (write_total[slot] < MAX_WRITES && write_mem[slot * MAX_WRITES + write_total[slot]] !== '1) begin
        if (write_total[slot] > 0 &&
            write_mem[slot * MAX_WRITES + write_total[slot]][63:48] < write_mem[slot * MAX_WRITES + write_total[slot] - 1][63:48]) begin
          fail($sformatf("case %s: ring writes out of line order", name));
        end
        write_total[slot] = write_total[slot] + 1;
      end
    end

    // codeword spans and a check of the files against the framing rules
    for (int i = 0; i < 6; i++) begin
      sums[i] = '0;
    end
    for (int k = 0; k < n; k++) begin
      info = info_mem[slot * MAX_CW + k];
      line = int'(info[31:16]);
      if (line >= lines || (k > 0 && line <= cw_end[slot * MAX_CW + k - 1]) ||
          stim_mem[slot * MAX_LINES + line][301] !== 1'b1) begin
        fail($sformatf("case %s cw %0d: end line %0d is not a beat after the previous codeword", name, k, line));
        finish_bench();
      end
      cw_end[slot * MAX_CW + k] = line;
      line_cw[slot * MAX_LINES + line] = k;
      start = line;
      while (start >= 0 && !(stim_mem[slot * MAX_LINES + start][301] === 1'b1 &&
                             stim_mem[slot * MAX_LINES + start][300] === 1'b1)) begin
        start = start - 1;
      end
      beats = 0;
      for (int i = (start < 0 ? 0 : start); i <= line; i++) begin
        beats = beats + (stim_mem[slot * MAX_LINES + i][301] === 1'b1 ? 1 : 0);
      end
      if (start < 0 || beats != BEATS) begin
        fail($sformatf("case %s cw %0d: %0d beats from its start to line %0d", name, k, beats, line));
        finish_bench();
      end
      cw_start[slot * MAX_CW + k] = start;
      if (data_mem[slot * MAX_BEATS + k * BEATS + BEATS - 1][99:40] !== '0) begin
        fail($sformatf("case %s cw %0d: expected beat 54 has data above bit 39", name, k));
      end
      sums[0] = sums[0] + 1;
      sums[1] = sums[1] + (info[4:0] != 0 ? 1 : 0);
      sums[2] = sums[2] + 32'(info[5]);
      sums[3] = sums[3] + 32'(info[4:0]);
      sums[4] = sums[4] + 32'(info[6]);
    end
    open = 1'b0;
    open_beats = 0;
    for (int i = 0; i < lines; i++) begin
      if (stim_mem[slot * MAX_LINES + i][301] === 1'b1) begin
        if (stim_mem[slot * MAX_LINES + i][300] === 1'b1) begin
          sums[5] = sums[5] + (open ? 1 : 0);
          open = 1'b1;
          open_beats = 1;
        end else if (open) begin
          open_beats = open_beats + 1;
          if (open_beats == BEATS) begin
            open = 1'b0;
          end
        end
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (sums[i] != counter_mem[slot * 6 + i]) begin
        fail($sformatf("case %s: expect_counters gives %s %0d, expect_info and stim give %0d", name, counter_name(i),
                       counter_mem[slot * 6 + i], sums[i]));
      end
    end
    $display("case %s: %0d lines, %0d codewords, %0d ring writes, CONTROL %h threshold %0d limit %0d", name, lines, n,
             write_total[slot], config_mem[slot * 4], config_mem[slot * 4 + 1], config_mem[slot * 4 + 2]);
  endtask

  // ingress
  task automatic tracker_reset();
    track_open = 1'b0;
    track_beats = 0;
  endtask

  task automatic count_beat(input bit valid, input bit start);
    if (valid) begin
      if (start) begin
        if (track_open) begin
          acc[5] = acc[5] + 1;
        end
        track_open = 1'b1;
        track_beats = 1;
      end else if (track_open) begin
        track_beats = track_beats + 1;
        if (track_beats == BEATS) begin
          track_open = 1'b0;
        end
      end
    end
  endtask

  task automatic push_codeword(input int slot, input int k, input int edge_e);
    logic [31:0] info;
    info = info_mem[slot * MAX_CW + k];
    exp_slot_q.push_back(slot);
    exp_cw_q.push_back(k);
    exp_edge_q.push_back(edge_e);
    retry_edge_q.push_back(edge_e);
    retry_cw_q.push_back(k);
    retry_slot_q.push_back(slot);
    retry_want_q.push_back(info[6]);
    retry_seen_q.push_back(1'b0);
    acc[0] = acc[0] + 1;
    acc[1] = acc[1] + (info[4:0] != 0 ? 1 : 0);
    acc[2] = acc[2] + 32'(info[5]);
    acc[3] = acc[3] + 32'(info[4:0]);
    acc[4] = acc[4] + 32'(info[6]);
    if (last_end_edge >= 0 && edge_e - last_end_edge > spacing_worst) begin
      spacing_worst = edge_e - last_end_edge;
    end
    last_end_edge = edge_e;
  endtask

  // Drive one stimulus line in the current cycle (call just after a falling edge). With expect_out
  // the ingress is open and the line's completed codeword is expected at the egress.
  task automatic apply_line(input int slot, input int line, input bit expect_out);
    logic [303:0] word;
    int k;
    word = stim_mem[slot * MAX_LINES + line];
    in_valid = word[301];
    in_start = word[300];
    in_data = word[299:0];
    if (expect_out) begin
      count_beat(word[301], word[300]);
      k = line_cw[slot * MAX_LINES + line];
      if (k >= 0) begin
        push_codeword(slot, k, cycle);
      end
    end
  endtask

  task automatic apply_idle();
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
  endtask

  task automatic idle(input int n);
    repeat (n) begin
      @(negedge clk);
      apply_idle();
    end
  endtask

  // The case's ring writes due at a line are made with ingress idle, and the configuration is given
  // time to reach the core before the line is driven.
  task automatic apply_writes(input int slot, input int line);
    logic [63:0] entry;
    bit any;
    any = 1'b0;
    for (int i = 0; i < write_total[slot]; i++) begin
      entry = write_mem[slot * MAX_WRITES + i];
      if (int'(entry[63:48]) == line) begin
        if (!any) begin
          apply_idle();
        end
        any = 1'b1;
        reg_write(entry[39:32], entry[31:0]);
        expect_reg(entry[39:32], entry[31:0] & (entry[39:32] == REG_CONTROL ? CONTROL_MASK :
                                                entry[39:32] == REG_THRESHOLD ? THRESHOLD_MASK : LIMIT_MASK),
                   $sformatf("ring write before line %0d of case %s", line, case_name[slot]));
      end
    end
    if (any) begin
      wait_ring(CONFIG_SETTLE_RING);
      @(negedge clk);
    end
  endtask

  task automatic play_lines(input int slot, input int first, input int last, input bit expect_out);
    for (int line = first; line <= last; line++) begin
      @(negedge clk);
      apply_writes(slot, line);
      apply_line(slot, line, expect_out);
    end
  endtask

  task automatic play_case(input int slot);
    play_lines(slot, 0, line_total[slot] - 1, 1'b1);
    idle(1);
  endtask

  task automatic play_codeword(input int slot, input int k, input bit expect_out);
    play_lines(slot, cw_start[slot * MAX_CW + k], cw_end[slot * MAX_CW + k], expect_out);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((exp_cw_q.size() != 0 || burst_open || retry_edge_q.size() != 0) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      apply_idle();
      waited = waited + 1;
    end
    if (waited >= DRAIN_TIMEOUT) begin
      fail($sformatf("egress did not drain: %0d codewords still expected", exp_cw_q.size()));
      flush_expectations();
    end
    idle(8);
  endtask

  // Re-arm egress checking after a phase without expectations, once the egress has been idle.
  task automatic resume_egress_checks();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < BURST_TIMEOUT && waited < 2 * DRAIN_TIMEOUT) begin
      @(negedge clk);
      quiet = (out_valid === 1'b0 && retry_req === 1'b0) ? quiet + 1 : 0;
      waited = waited + 1;
    end
    if (waited >= 2 * DRAIN_TIMEOUT) begin
      fail("egress never went idle");
    end
    flush_expectations();
    burst_open = 1'b0;
    held_known = 1'b0;
    check_out = 1'b1;
  endtask

  // resets
  function automatic int min_reset_ps();
    int core_ps;
    int ring_ps;
    core_ps = 8 * clk_period_ps;
    ring_ps = 3 * ring_period_ps;
    return (core_ps > ring_ps ? core_ps : ring_ps) + 1;
  endfunction

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_clk(24);
    wait_ring(2);
    #(ring_period_ps / 3);
    ring_rst_n = 1'b1;
    wait_clk(3);
    rst_n = 1'b1;
    wait_ring(6);
    ring_check_resume();
    expect_reg(REG_ID, ID_VALUE, "start-up");
  endtask

  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished) begin
      wait (1'b0);
    end
    finished = 1'b1;
    if (exp_cw_q.size() != 0) begin
      fail($sformatf("%0d completed codewords never left (first: %s)", exp_cw_q.size(),
                     cw_label(exp_slot_q[0], exp_cw_q[0])));
    end
    $display("summary: %0d bursts and %0d beats compared, %0d retry pulses matched, %0d ring bytes and %0d frames checked",
             bursts_checked, beats_checked, retries_checked, ring_bytes_checked, ring_frames_checked);
    if (output_latency >= 0) begin
      $display("output latency E+%0d", output_latency);
    end
    if (retry_latency >= 0) begin
      $display("retry latency E+%0d", retry_latency);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish(0);
    wait (1'b0);
  endtask

  // run: one case from its start, with a final snapshot against the model's counters
  task automatic run_case_plain(input string name);
    logic [191:0] values;
    load_case(0, name);
    start_up();
    write_config(0);
    acc_clear();
    tracker_reset();
    play_case(0);
    drain();
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), $sformatf("case %s counters", name));
  endtask

  // run: sustained workload, with clearing snapshots taken in mid-traffic
  task automatic test_workload();
    logic [191:0] values;
    logic [191:0] sum;
    string name;
    name = "workload";
    void'($value$plusargs("case=%s", name));
    load_case(0, name);
    start_up();
    write_config(0);
    acc_clear();
    tracker_reset();
    sum = '0;
    fork
      play_case(0);
      begin
        for (int i = 0; i < 3; i++) begin
          wait_clk(int'($urandom_range(200, 500)));
          snapshot(1'b1, values);
          for (int c = 0; c < 6; c++) begin
            sum[32 * c +: 32] = sum[32 * c +: 32] + values[32 * c +: 32];
          end
        end
      end
    join
    drain();
    snapshot(1'b0, values);
    for (int c = 0; c < 6; c++) begin
      sum[32 * c +: 32] = sum[32 * c +: 32] + values[32 * c +: 32];
    end
    compare_counters(sum, acc_packed(), "counters summed over clearing snapshots");
    $display("FIGURE cycles_per_codeword %0d", spacing_worst);
    $display("FIGURE retry_latency_cycles %0d", retry_latency_worst);
    $display("FIGURE output_latency_cycles %0d", output_latency);
  endtask

  // run: a configuration change inside every codeword must not reach it
  task automatic test_config();
    logic [95:0] base;
    logic [95:0] other;
    logic [191:0] values;
    int k;
    string name;
    name = "config";
    void'($value$plusargs("case=%s", name));
    load_case(0, name);
    start_up();
    write_config(0);
    base = case_config(0);
    other[31:0] = base[31:0] ^ CONTROL_MASK;
    other[63:32] = (base[63:32] & THRESHOLD_MASK) >= 4 ? 32'h0 : 32'h7;
    other[95:64] = (base[95:64] & LIMIT_MASK) >= 512 ? 32'h0 : 32'h3FF;
    acc_clear();
    tracker_reset();
    k = 0;
    for (int line = 0; line < line_total[0]; line++) begin
      @(negedge clk);
      apply_line(0, line, 1'b1);
      if (k < cw_total[0] && line == cw_start[k]) begin
        idle(1);
        write_config_values(other, 1'b1);
      end
      if (k < cw_total[0] && line == cw_end[k]) begin
        idle(1);
        write_config_values(base, 1'b1);
        k = k + 1;
      end
    end
    idle(1);
    drain();
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), $sformatf("case %s counters", name));

    // CONTROL written inside a codeword that the next one follows back to back
    load_case(1, "switch");
    write_config(1);
    play_case(1);
    drain();
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), "counters after case switch");
  endtask

  // run: ring protocol and registers
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] status;
    logic [191:0] values;
    logic [55:0] frames [4];
    logic [55:0] got;
    logic [55:0] sent;
    int edges [4];
    int found;
    int e0;
    logic [7:0] unlisted [12];
    logic [15:0] count;
    int in_progress_until;
    load_case(0, "workload");
    start_up();

    // reset values
    expect_reg(REG_ID, ID_VALUE, "reset value");
    expect_reg(REG_CONTROL, CONTROL_RESET, "reset value");
    expect_reg(REG_THRESHOLD, THRESHOLD_RESET, "reset value");
    expect_reg(REG_LIMIT, LIMIT_RESET, "reset value");
    expect_reg(REG_SNAPSHOT, 32'h0, "reset value");
    for (int i = 0; i < 6; i++) begin
      expect_reg(REG_COUNTERS + 8'(i), 32'h0, "reset value");
    end
    unlisted = '{8'h05, 8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h11, 8'h40, 8'h7F, 8'h80, 8'hC4, 8'hFF};
    foreach (unlisted[i]) begin
      expect_reg(unlisted[i], 32'h0, "unlisted index");
    end

    // writes and field masks
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL field mask");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_CONTROL, 32'h3, "CONTROL field mask");
    reg_write(REG_CONTROL, 32'h1);
    expect_reg(REG_CONTROL, 32'h1, "CONTROL write");
    reg_write(REG_CONTROL, 32'h2);
    expect_reg(REG_CONTROL, 32'h2, "CONTROL write");
    reg_write(REG_THRESHOLD, 32'hFFFF_FFF8);
    expect_reg(REG_THRESHOLD, 32'h0, "RETRY_THRESHOLD field mask");
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    expect_reg(REG_THRESHOLD, 32'h7, "RETRY_THRESHOLD field mask");
    reg_write(REG_THRESHOLD, 32'h5);
    expect_reg(REG_THRESHOLD, 32'h5, "RETRY_THRESHOLD write");
    reg_write(REG_LIMIT, 32'hFFFF_FC00);
    expect_reg(REG_LIMIT, 32'h0, "RETRY_LIMIT field mask");
    reg_write(REG_LIMIT, 32'hFFFF_FFFF);
    expect_reg(REG_LIMIT, 32'h3FF, "RETRY_LIMIT field mask");
    reg_write(REG_LIMIT, 32'h155);
    expect_reg(REG_LIMIT, 32'h155, "RETRY_LIMIT write");

    // read-only and unlisted writes
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "write to ID");
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_COUNTERS + 8'(i), 32'hFFFF_FFFF);
      expect_reg(REG_COUNTERS + 8'(i), 32'h0, "write to a counter");
    end
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hDEAD_BEEF);
      expect_reg(unlisted[i], 32'h0, "write to an unlisted index");
    end
    expect_reg(REG_CONTROL, 32'h2, "after unlisted writes");
    expect_reg(REG_THRESHOLD, 32'h5, "after unlisted writes");
    expect_reg(REG_LIMIT, 32'h155, "after unlisted writes");
    expect_reg(REG_SNAPSHOT, 32'h0, "after unlisted writes");

    // requests for later nodes and responses pass through
    ring_access(8'h40, 8'h01, REG_CONTROL, 32'h0, value);
    ring_access(8'h40, 8'h05, REG_THRESHOLD, 32'h0, value);
    ring_access(8'h40, 8'hFF, REG_LIMIT, 32'h0, value);
    ring_access(8'h00, 8'h80, REG_ID, 32'h1234_5678, value);
    ring_access(8'hC0, 8'h00, REG_CONTROL, 32'h0, value);
    ring_access(8'h80, 8'h00, REG_THRESHOLD, 32'h0, value);
    ring_access(8'hC0, 8'h03, REG_LIMIT, 32'h0, value);
    ring_access(8'h80, 8'h00, REG_SNAPSHOT, 32'h3, value);
    expect_reg(REG_CONTROL, 32'h2, "after frames for other nodes");
    expect_reg(REG_THRESHOLD, 32'h5, "after frames for other nodes");
    expect_reg(REG_LIMIT, 32'h155, "after frames for other nodes");
    expect_reg(REG_SNAPSHOT, 32'h0, "after frames for other nodes");

    // cut frames are passed on and executed by no node
    for (int len = 1; len <= 6; len++) begin
      sent = {8'h40, 8'h00, REG_CONTROL, 32'h0000_0001};
      ring_send(sent, len, e0);
      ring_idle(2);
      ring_collect(e0, len, got, found);
      wait_ring(3);
      if (found != len || rx_bytes_between(e0 + RING_LATENCY + len, e0 + RING_LATENCY + len + 1) != 0) begin
        fail($sformatf("cut write of %0d bytes came out as %0d bytes", len, found));
      end
      sent = {8'h00, 8'h03, REG_ID, 32'hCAFE_F00D};
      ring_send(sent, len, e0);
      ring_idle(1);
      ring_collect(e0, len, got, found);
      if (found != len) begin
        fail($sformatf("cut frame for a later node of %0d bytes came out as %0d bytes", len, found));
      end
      ring_frames_checked = ring_frames_checked + 2;
    end
    expect_reg(REG_CONTROL, 32'h2, "after cut writes");
    sent = {8'h40, 8'h00, REG_SNAPSHOT, 32'h0000_0001};
    ring_send(sent, 6, e0);
    ring_idle(1);
    wait_ring(40);
    expect_reg(REG_SNAPSHOT, 32'h0, "after a cut SNAPSHOT write");

    // frames with no gap, the last one cut
    frames[0] = {8'h00, 8'h00, REG_ID, 32'h0};
    frames[1] = {8'h40, 8'h00, REG_THRESHOLD, 32'h0000_0006};
    frames[2] = {8'h00, 8'h00, REG_THRESHOLD, 32'h0};
    frames[3] = {8'h40, 8'h02, REG_CONTROL, 32'h0000_0000};
    for (int f = 0; f < 4; f++) begin
      ring_send(frames[f], 7, edges[f]);
    end
    ring_send({8'h00, 8'h01, REG_ID, 32'h0}, 3, e0);
    ring_idle(1);
    for (int f = 0; f < 4; f++) begin
      ring_collect(edges[f], 7, got, found);
      check_response(frames[f], got, found, $sformatf("back-to-back frame %0d", f));
      if (f == 0 && got[31:0] != ID_VALUE) begin
        fail($sformatf("back-to-back read of ID gave %h", got[31:0]));
      end
      if (f == 2 && got[31:0] != 32'h6) begin
        fail($sformatf("back-to-back read of RETRY_THRESHOLD after its write gave %h", got[31:0]));
      end
    end
    ring_collect(e0, 3, got, found);
    if (found != 3) begin
      fail($sformatf("cut frame after back-to-back frames came out as %0d bytes", found));
    end
    expect_reg(REG_CONTROL, 32'h2, "after back-to-back frames");

    // traffic for the counters
    write_config(0);
    acc_clear();
    tracker_reset();
    play_case(0);
    drain();

    // bit 1 alone takes no snapshot and clears nothing
    reg_write(REG_SNAPSHOT, 32'h2);
    wait_ring(40);
    expect_reg(REG_SNAPSHOT, 32'h0, "SNAPSHOT write of bit 1 alone");
    reg_write(REG_SNAPSHOT, 32'hFFFF_FFFC);
    wait_ring(40);
    expect_reg(REG_SNAPSHOT, 32'h0, "SNAPSHOT write without bit 0");
    expect_reg(REG_COUNTERS, 32'h0, "readable counters before any snapshot");

    // snapshots with and without clear
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), "first snapshot");
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), "second snapshot");
    snapshot(1'b1, values);
    compare_counters(values, acc_packed(), "snapshot with clear");
    snapshot(1'b0, values);
    compare_counters(values, '0, "snapshot after clear");
    expect_reg(REG_SNAPSHOT, 32'h4, "snapshot count");

    // how long a snapshot stays in progress, read g ring cycles after the write's frame
    in_progress_until = -1;
    count = 16'h4;
    for (int g = 0; g <= 6; g++) begin
      ring_send({8'h40, 8'h00, REG_SNAPSHOT, 32'h1}, 7, edges[0]);
      if (g > 0) begin
        ring_idle(g);
      end
      frames[1] = {8'h00, 8'h00, REG_SNAPSHOT, 32'h0};
      ring_send(frames[1], 7, edges[1]);
      ring_idle(1);
      ring_collect(edges[1], 7, got, found);
      check_response(frames[1], got, found, "SNAPSHOT read behind a SNAPSHOT write");
      if (got[16] && in_progress_until == g - 1) begin
        in_progress_until = g;
      end
      snapshot_wait(count, value);
      count = count + 16'd1;
      if (value[16] || value[15:0] != count) begin
        fail($sformatf("SNAPSHOT write %0d: SNAPSHOT reads %h, expected count %0d", g, value, count));
        count = value[15:0];
      end
    end
    $display("SNAPSHOT read g ring cycles behind a SNAPSHOT write shows bit 16 up to g = %0d", in_progress_until);

    // two writes 7 ring cycles apart: the second lands after the first has completed or is ignored
    frames[0] = {8'h40, 8'h00, REG_SNAPSHOT, 32'h1};
    frames[2] = {8'h40, 8'h00, REG_SNAPSHOT, 32'h1};
    ring_send(frames[0], 7, edges[0]);
    ring_send(frames[2], 7, edges[2]);
    ring_idle(1);
    ring_collect(edges[2], 7, got, found);
    check_response(frames[2], got, found, "second SNAPSHOT write");
    snapshot_wait(count, value);
    wait_ring(40);
    snapshot_status(value);
    if (value[16] || (value[15:0] != count + 16'd1 && value[15:0] != count + 16'd2)) begin
      fail($sformatf("two SNAPSHOT writes 7 ring cycles apart: count went from %0d to %0d", count, value[15:0]));
    end
    $display("two SNAPSHOT writes 7 ring cycles apart took %0d snapshots", value[15:0] - count);
    count = value[15:0];

    // A snapshot completes within one frame time, so the colliding pair is sent while the core is held
    // in reset, which may keep the first one in progress. If the read behind them still shows it in
    // progress and not complete, at most one snapshot may complete.
    wait_clk(2);
    rst_n = 1'b0;
    wait_ring(4);
    frames[0] = {8'h40, 8'h00, REG_SNAPSHOT, 32'h1};
    frames[1] = {8'h00, 8'h00, REG_SNAPSHOT, 32'h0};
    ring_send(frames[0], 7, edges[0]);
    ring_send(frames[0], 7, edges[2]);
    ring_send(frames[1], 7, edges[1]);
    ring_idle(1);
    ring_collect(edges[1], 7, got, found);
    check_response(frames[1], got, found, "SNAPSHOT read during core reset");
    status = got[31:0];
    wait_ring(20);
    rst_n = 1'b1;
    wait_ring(CONFIG_SETTLE_RING);
    snapshot_status(value);
    for (int polls = 0; polls < 10 && value[16]; polls++) begin
      snapshot_status(value);
    end
    $display("SNAPSHOT writes during core reset: %h read behind them, %h after the reset", status, value);
    if (value[16]) begin
      fail($sformatf("snapshot still in progress after the core reset ended (SNAPSHOT %h)", value));
    end else if (status[16] && status[15:0] == count && value[15:0] != count && value[15:0] != count + 16'd1) begin
      fail($sformatf("SNAPSHOT write during a snapshot was not ignored: count went from %0d to %0d", count,
                     value[15:0]));
    end else if (value[15:0] != count && value[15:0] != count + 16'd1 && value[15:0] != count + 16'd2) begin
      fail($sformatf("SNAPSHOT writes during core reset: count went from %0d to %0d", count, value[15:0]));
    end
    read_counters(values);
    compare_counters(values, '0, "snapshots after clear");
  endtask

  // run: core reset in mid-traffic, then a start in the first cycle after it
  task automatic test_core_reset();
    logic [191:0] values;
    logic [95:0] base;
    int reset_line;
    int length_ps;
    int line;
    int probe;
    load_case(0, "workload");
    start_up();
    write_config(0);
    base = case_config(0);
    acc_clear();
    tracker_reset();
    reset_line = cw_end[5] + int'($urandom_range(0, 80));
    length_ps = min_reset_ps() + int'($urandom_range(0, 60)) * clk_period_ps;
    pulse_busy = 1'b0;
    line = 0;
    probe = 6;
    while (line < line_total[0]) begin
      @(negedge clk);
      if (line > reset_line && !pulse_busy) begin
        break;
      end
      apply_line(0, line, rst_n && !pulse_busy);
      if (line == reset_line) begin
        pulse_busy = 1'b1;
        fork
          begin
            #(int'($urandom_range(30, clk_period_ps / 2 - 30)));
            rst_n = 1'b0;
            acc_clear();
            tracker_reset();
            #(length_ps);
            @(posedge clk);
            #(clk_period_ps / 8);
            rst_n = 1'b1;
            pulse_busy = 1'b0;
          end
          begin
            #(clk_period_ps);
            expect_reg(REG_CONTROL, base[31:0] & CONTROL_MASK, "ring read during core reset");
          end
        join_none
      end
      line = line + 1;
    end

    // beats from the first cycle after the reset are dropped until the configuration is back
    apply_line(0, cw_start[probe], 1'b0);
    play_lines(0, cw_start[probe] + 1, cw_end[probe], 1'b0);
    idle(1);
    wait_ring(CONFIG_SETTLE_RING);
    $display("core reset at line %0d for %0d ps, probe codeword %0d started in the first cycle after it", reset_line,
             length_ps, probe);
    for (int k = 0; k < 4; k++) begin
      play_codeword(0, k, 1'b1);
    end
    idle(1);
    drain();
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), "counters after core reset");
    expect_reg(REG_CONTROL, base[31:0] & CONTROL_MASK, "CONTROL kept through core reset");
    expect_reg(REG_THRESHOLD, base[63:32] & THRESHOLD_MASK, "RETRY_THRESHOLD kept through core reset");
    expect_reg(REG_LIMIT, base[95:64] & LIMIT_MASK, "RETRY_LIMIT kept through core reset");
  endtask

  // run: ring reset in mid-traffic, with the reset configuration reaching the core afterwards
  task automatic test_ring_reset();
    logic [191:0] values;
    logic [55:0] got;
    logic [55:0] sent;
    int found;
    int e0;
    int n_out;
    int reset_cw;
    int reset_line;
    int length;
    load_case(0, "workload");
    load_case(1, "noncodeword");
    if (!config_is_reset(1)) begin
      fail("ring_reset needs a second case with the reset configuration");
      finish_bench();
    end
    start_up();
    write_config(0);
    acc_clear();
    tracker_reset();
    snapshot_done = 1'b0;
    reset_point = 1'b0;
    ring_done = 1'b0;
    reset_cw = -1;
    reset_line = -1;
    fork
      begin
        for (int line = 0; line < line_total[0]; line++) begin
          @(negedge clk);
          apply_line(0, line, 1'b1);
          if (reset_cw < 0 && snapshot_done) begin
            for (int k = 0; k < cw_total[0]; k++) begin
              if (cw_start[k] == line + 1) begin
                reset_cw = k;
                reset_line = line + 1 + int'($urandom_range(5, 45));
              end
            end
          end
          if (line == reset_line) begin
            reset_point = 1'b1;
          end
          if (reset_cw >= 0 && line == cw_end[reset_cw]) begin
            break;
          end
        end
        reset_point = 1'b1;
        idle(1);
        wait (ring_done);
        for (int k = 0; k < cw_total[1]; k++) begin
          play_codeword(1, k, 1'b1);
        end
        idle(1);
      end
      begin
        wait (bursts_checked >= 2);
        snapshot(1'b0, values);
        snapshot_done = 1'b1;
        wait (reset_point);

        // a write sent entirely inside the reset must be dropped
        @(posedge ring_clk);
        #(ring_period_ps / 4);
        ring_rst_n = 1'b0;
        $display("ring_rst_n falls after ring edge %0d", ring_cycle);
        length = int'($urandom_range(8, 12));
        sent = {8'h40, 8'h00, REG_CONTROL, 32'h0};
        ring_send(sent, 7, e0);
        ring_idle(length - 7);
        @(posedge ring_clk);
        #(ring_period_ps / 8);
        ring_rst_n = 1'b1;
        $display("ring_rst_n rises after ring edge %0d", ring_cycle);

        // the first cycle after the reset: all or nothing
        sent = {8'h00, 8'h00, REG_ID, 32'h0};
        ring_send(sent, 7, e0);
        ring_idle(1);
        ring_collect(e0, 7, got, found);
        wait_ring(4);
        n_out = rx_bytes_between(e0, e0 + 14);
        if (found == 7 && n_out == 7) begin
          check_response(sent, got, found, "read in the first ring cycle after ring reset");
          if (got[31:0] != ID_VALUE) begin
            fail($sformatf("read in the first ring cycle after ring reset gave %h", got[31:0]));
          end
          $display("ring access in the first cycle after ring reset: executed");
        end else if (n_out == 0) begin
          $display("ring access in the first cycle after ring reset: dropped whole");
        end else begin
          fail($sformatf("read in the first ring cycle after ring reset (byte 0 sampled at ring edge %0d) gave %0d stray bytes",
                         e0, n_out));
          for (int j = 1; j <= 32 && j <= rx_count; j++) begin
            if (rx_edge[(rx_count - j) % RX_DEPTH] >= e0 - 12) begin
              $display("  ring_out byte %h at ring edge %0d", rx_data[(rx_count - j) % RX_DEPTH],
                       rx_edge[(rx_count - j) % RX_DEPTH]);
            end
          end
        end
        ring_check_resume();

        // registers back to reset values while traffic goes on
        expect_reg(REG_ID, ID_VALUE, "after ring reset");
        expect_reg(REG_CONTROL, CONTROL_RESET, "after ring reset");
        expect_reg(REG_THRESHOLD, THRESHOLD_RESET, "after ring reset");
        expect_reg(REG_LIMIT, LIMIT_RESET, "after ring reset");
        expect_reg(REG_SNAPSHOT, 32'h0, "after ring reset");
        read_counters(values);
        compare_counters(values, '0, "readable snapshot after ring reset");
        wait_ring(CONFIG_SETTLE_RING);
        ring_done = 1'b1;
      end
    join
    $display("ring reset inside %s cw %0d for %0d ring cycles", case_name[0], reset_cw, length);
    drain();
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), "counters through a ring reset");
  endtask

  // random stimulus: ingress beats and ring frames, with the ring configuration tracked
  logic [31:0] shadow [4];

  task automatic random_ingress(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = ($urandom_range(0, 9) < 8);
      in_start = in_valid && ($urandom_range(0, 99) < 2);
      in_data = random_beat();
    end
  endtask

  task automatic random_ring(input int until_cycle);
    logic [55:0] frame;
    logic [7:0] cmd;
    logic [7:0] hop;
    logic [7:0] addr;
    int length;
    int e0;
    while (cycle < until_cycle) begin
      case ($urandom_range(0, 3))
        0: cmd = 8'h00;
        1: cmd = 8'h40;
        2: cmd = 8'h80;
        default: cmd = 8'hC0;
      endcase
      hop = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(0, 255)) : 8'h00;
      addr = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, 13));
      frame = {cmd, hop, addr, 32'($urandom())};
      length = ($urandom_range(0, 3) == 0) ? int'($urandom_range(1, 6)) : 7;
      ring_send(frame, length, e0);
      if (length == 7 && cmd == 8'h40 && hop == 8'h00 && addr >= REG_CONTROL && addr <= REG_LIMIT) begin
        shadow[addr[1:0]] = frame[31:0];
      end
      if (length < 7 || $urandom_range(0, 1) == 0) begin
        ring_idle(int'($urandom_range(1, 3)));
      end
    end
    ring_idle(1);
  endtask

  task automatic random_phase(input int cycles);
    check_out = 1'b0;
    fork
      random_ingress(cycles);
      random_ring(cycle + cycles);
    join
  endtask

  task automatic reset_pulse(input bit core, input bit ring);
    #(int'($urandom_range(10, 400)));
    apply_idle();
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(min_reset_ps());
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    acc_clear();
    tracker_reset();
  endtask

  task automatic check_block(input int first_cw, input string what);
    logic [191:0] values;
    acc_clear();
    tracker_reset();
    for (int k = first_cw; k < first_cw + 3; k++) begin
      play_codeword(0, k, 1'b1);
    end
    idle(1);
    drain();
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), what);
  endtask

  // run: both resets at their minimum length, together and alone, each from a random state
  task automatic test_min_reset();
    logic [191:0] values;
    logic [95:0] base;
    load_case(0, "gaps");
    start_up();
    write_config(0);
    base = case_config(0);
    for (int i = 1; i <= 3; i++) begin
      shadow[i] = base[32 * (i - 1) +: 32];
    end

    // both together
    random_phase(int'($urandom_range(300, 500)));
    reset_pulse(1'b1, 1'b1);
    in_valid = 1'b0;
    in_start = 1'b0;
    check_out = 1'b1;
    wait_ring(4);
    ring_check_resume();
    expect_reg(REG_CONTROL, CONTROL_RESET, "after both resets");
    expect_reg(REG_THRESHOLD, THRESHOLD_RESET, "after both resets");
    expect_reg(REG_LIMIT, LIMIT_RESET, "after both resets");
    expect_reg(REG_SNAPSHOT, 32'h0, "after both resets");
    read_counters(values);
    compare_counters(values, '0, "readable snapshot after both resets");
    write_config(0);
    check_block(0, "counters after both resets");

    // core alone
    for (int i = 1; i <= 3; i++) begin
      shadow[i] = base[32 * (i - 1) +: 32];
    end
    random_phase(int'($urandom_range(300, 500)));
    reset_pulse(1'b1, 1'b0);
    in_valid = 1'b0;
    in_start = 1'b0;
    check_out = 1'b1;
    wait_ring(4);
    expect_reg(REG_CONTROL, shadow[1] & CONTROL_MASK, "CONTROL kept through core reset");
    expect_reg(REG_THRESHOLD, shadow[2] & THRESHOLD_MASK, "RETRY_THRESHOLD kept through core reset");
    expect_reg(REG_LIMIT, shadow[3] & LIMIT_MASK, "RETRY_LIMIT kept through core reset");
    write_config(0);
    check_block(3, "counters after core reset");

    // ring alone: traffic goes on, so the egress is checked again once the random words have left
    random_phase(int'($urandom_range(300, 500)));
    reset_pulse(1'b0, 1'b1);
    in_valid = 1'b0;
    in_start = 1'b0;
    wait_ring(4);
    ring_check_resume();
    expect_reg(REG_CONTROL, CONTROL_RESET, "after ring reset");
    expect_reg(REG_THRESHOLD, THRESHOLD_RESET, "after ring reset");
    expect_reg(REG_LIMIT, LIMIT_RESET, "after ring reset");
    expect_reg(REG_SNAPSHOT, 32'h0, "after ring reset");
    read_counters(values);
    compare_counters(values, '0, "readable snapshot after ring reset");

    // A ring reset leaves ingress open, so a random codeword may still be open. A whole junk codeword
    // closes it before the counters are cleared.
    @(negedge clk);
    in_valid = 1'b1;
    in_start = 1'b1;
    in_data = random_beat();
    repeat (BEATS - 1) begin
      @(negedge clk);
      in_start = 1'b0;
      in_data = random_beat();
    end
    idle(1);
    resume_egress_checks();
    write_config(0);
    snapshot(1'b1, values);
    check_block(6, "counters after ring reset");
  endtask

  // run: a core reset in each cycle of a snapshot transfer
  task automatic test_snapshot_reset();
    logic [191:0] values;
    logic [191:0] old_values;
    logic [191:0] new_values;
    logic [31:0] status;
    logic [55:0] sent;
    logic [55:0] got;
    logic [15:0] count;
    int e0;
    int found;
    int steps;
    int outcome [3];
    load_case(0, "workload");
    start_up();
    write_config(0);
    steps = 52;
    void'($value$plusargs("steps=%d", steps));
    old_values = '0;
    outcome = '{0, 0, 0};
    for (int d = 0; d < steps; d++) begin

      // counts that differ from the last snapshot in every register
      acc_clear();
      tracker_reset();
      for (int f = 0; f <= d % 3; f++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_start = 1'b1;
        in_data = random_beat();
        count_beat(1'b1, 1'b1);
      end
      for (int k = 0; k <= d % 2; k++) begin
        play_codeword(0, (d + k) % 4, 1'b1);
      end
      idle(1);
      drain();
      new_values = acc_packed();

      // SNAPSHOT write, with the core reset d core cycles from one ring cycle before it lands
      snapshot_status(status);
      count = status[15:0];
      sent = {8'h40, 8'h00, REG_SNAPSHOT, 32'h1};
      last_first_edge = -1;
      fork
        begin
          ring_send(sent, 7, e0);
          ring_idle(1);
        end
        begin
          wait (last_first_edge >= 0);
          @(posedge ring_clk);
          while (ring_cycle != last_first_edge + 5) begin
            @(posedge ring_clk);
          end
          #(d * clk_period_ps + 137);
          rst_n = 1'b0;
          #(min_reset_ps());
          rst_n = 1'b1;
        end
      join
      ring_collect(e0, 7, got, found);
      check_response(sent, got, found, "SNAPSHOT write");
      acc_clear();
      tracker_reset();
      wait_ring(CONFIG_SETTLE_RING);
      snapshot_status(status);
      for (int polls = 0; polls < 10 && status[16]; polls++) begin
        snapshot_status(status);
      end
      if (status[16]) begin
        fail($sformatf("step %0d: snapshot still in progress after the core reset (SNAPSHOT %h)", d, status));
      end
      read_counters(values);
      if (status[15:0] == count) begin
        if (values != old_values) begin
          fail($sformatf("step %0d: no snapshot completed, yet the counters changed", d));
        end
        outcome[0] = outcome[0] + 1;
      end else if (status[15:0] == count + 16'd1) begin
        if (values == new_values) begin
          outcome[1] = outcome[1] + 1;
        end else if (values == '0) begin
          outcome[2] = outcome[2] + 1;
        end else begin
          fail($sformatf("step %0d: snapshot holds neither the new counts nor zero", d));
          compare_counters(values, new_values, $sformatf("step %0d", d));
        end
      end else begin
        fail($sformatf("step %0d: snapshot count went from %0d to %0d", d, count, status[15:0]));
      end
      old_values = values;
    end
    $display("core reset across a snapshot, %0d steps: %0d kept the old snapshot, %0d a new one, %0d a zero one",
             steps, outcome[0], outcome[1], outcome[2]);

    // and a plain snapshot still works
    acc_clear();
    tracker_reset();
    play_codeword(0, 1, 1'b1);
    idle(1);
    drain();
    snapshot(1'b0, values);
    compare_counters(values, acc_packed(), "snapshot after the reset steps");
  endtask


  // Pick a codeword of a case for the configuration steps, preferring one that flags retry or uncorr.
  function automatic int telling_cw(input int slot, input int nth);
    int found;
    found = 0;
    for (int k = 0; k < cw_total[slot]; k++) begin
      if (info_mem[slot * MAX_CW + k][6] || info_mem[slot * MAX_CW + k][5]) begin
        if (found == nth) begin
          return k;
        end
        found = found + 1;
      end
    end
    return (found == 0) ? nth % cw_total[slot] : telling_cw(slot, nth % found);
  endfunction

  // run: a core reset or a ring reset in each cycle of a configuration transfer
  task automatic test_config_reset();
    logic [95:0] target_config;
    logic [55:0] sent;
    logic [55:0] got;
    int target;
    int steps;
    int e0;
    int found;
    bit ring_kind;
    load_case(0, "workload");
    load_case(1, "config");
    load_case(2, "noncodeword");
    if (!config_is_reset(2)) begin
      fail("config_reset needs a third case with the reset configuration");
      finish_bench();
    end
    start_up();
    write_config(0);
    steps = 30;
    void'($value$plusargs("steps=%d", steps));
    for (int step = 0; step < 2 * steps; step++) begin
      ring_kind = step[0];
      target = ring_kind ? 2 : ((step / 2) % 2 == 0 ? 1 : 0);
      target_config = case_config(target);

      // Before a ring reset we load retry on every weak symbol with Chase off, so a core left without
      // the reset values would raise retries and miss corrections in the reset-configuration case.
      if (ring_kind) begin
        target_config = {32'h0, 32'h7, 32'h1};
      end

      // the new thresholds, then CONTROL with the reset around its transfer
      reg_write(REG_THRESHOLD, target_config[63:32]);
      reg_write(REG_LIMIT, target_config[95:64]);
      sent = {8'h40, 8'h00, REG_CONTROL, target_config[31:0]};
      last_first_edge = -1;
      fork
        begin
          ring_send(sent, 7, e0);
          ring_idle(1);
        end
        begin
          wait (last_first_edge >= 0);
          @(posedge ring_clk);
          while (ring_cycle != last_first_edge + 5) begin
            @(posedge ring_clk);
          end
          #((step / 2) * clk_period_ps + 137);
          if (ring_kind) begin
            ring_rst_n = 1'b0;
          end else begin
            rst_n = 1'b0;
          end
          #(min_reset_ps());
          rst_n = 1'b1;
          ring_rst_n = 1'b1;
        end
      join
      if (!ring_kind) begin
        ring_collect(e0, 7, got, found);
        check_response(sent, got, found, "CONTROL write around a core reset");
      end
      acc_clear();
      tracker_reset();
      wait_ring(4);
      ring_check_resume();
      if (ring_kind) begin
        expect_reg(REG_CONTROL, CONTROL_RESET, $sformatf("step %0d, ring reset", step));
        expect_reg(REG_LIMIT, LIMIT_RESET, $sformatf("step %0d, ring reset", step));
      end else begin
        expect_reg(REG_CONTROL, target_config[31:0] & CONTROL_MASK, $sformatf("step %0d, core reset", step));
      end
      wait_ring(CONFIG_SETTLE_RING);

      // one codeword whose result depends on the configuration the core now holds
      play_codeword(target, telling_cw(target, step / 2), 1'b1);
      idle(1);
      drain();
    end
    $display("configuration transfers cut by a core or ring reset: %0d steps of each", steps);
  endtask

  // watchdog
  initial begin : watchdog
    longint limit_ps;
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    limit_ps = longint'(limit_us) * 1000000;
    #(limit_ps);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_bench();
  end

  // main
  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, seed %0d, clk %0d ps, ring_clk %0d ps", test_name, seed, clk_period_ps, ring_period_ps);
    for (int i = 0; i < 16; i++) begin
      hist_valid[i] = 1'b0;
      hist_data[i] = '0;
      hist_pos[i] = -1;
    end
    acc_clear();
    case (test_name)
      "workload": test_workload();
      "gaps": run_case_plain("gaps");
      "noncodeword": run_case_plain("noncodeword");
      "config": test_config();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "min_reset": test_min_reset();
      "snapshot_reset": test_snapshot_reset();
      "config_reset": test_config_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
