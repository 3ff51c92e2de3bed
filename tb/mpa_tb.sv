// Self-checking top-level testbench of Molerat-PA, driven by the reference model's cases.
module mpa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mpa_tb_pkg::*;
  import mpa_tb_model::*;

  // RUN SELECTION
  string   test_name = "workload";
  string   case_name = "";
  realtime core_period = 1.0;
  realtime rx_ppm = 0.0;
  realtime rx_ratio = 1.0;
  bit      started = 1'b0;

  // CLOCKS AND RESETS
  wire        core_clk;
  wire        ring_clk;
  wire [3:0]  rx_clk;
  logic       core_rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic [3:0] rx_rst_n = 4'b1111;
  logic       trig_in = 1'b0;
  wire        trig_out;
  wire        ring_in_valid;
  wire  [7:0] ring_in_data;
  wire        ring_out_valid;
  wire  [7:0] ring_out_data;
  wire [19:0] rxd [4];
  wire [19:0] scan_out;

  mpa_tb_clock u_core_clock (.clk(core_clk));
  mpa_tb_clock u_ring_clock (.clk(ring_clk));

  // PHY LANES
  for (genvar k = 0; k < 4; k++) begin : g_lane
    mpa_tb_clock u_clock (.clk(rx_clk[k]));
    mpa_tb_phy u_phy (.rx_clk(rx_clk[k]), .rxd(rxd[k]));
  end

  // DESIGN
  mpa_top dut (
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rxd0           (rxd[0]),
    .rxd1           (rxd[1]),
    .rxd2           (rxd[2]),
    .rxd3           (rxd[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trig_in        (trig_in),
    .trig_out       (trig_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'h00000),
    .scan_out       (scan_out)
  );

  // RING MASTER
  mpa_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CASE LOADING AND LANE WORDS
  function automatic void load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};

    for (int i = 0; i < PARAMS_LINES; i++) begin
      params[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_status[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      symbols[i] = {1'b1, 130'd0};
    end

    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "frames.hex"}, frame_status);
    $readmemh({folder, "symbols.hex"}, symbols);
    $readmemh({folder, "info.hex"}, symbol_info);
    $readmemh({folder, "counters.hex"}, counters_expected);
    $readmemh({folder, "hist.hex"}, hist_expected);
    g_lane[0].u_phy.load({folder, "rxd0.hex"});
    g_lane[1].u_phy.load({folder, "rxd1.hex"});
    g_lane[2].u_phy.load({folder, "rxd2.hex"});
    g_lane[3].u_phy.load({folder, "rxd3.hex"});

    frames = int'(params[0]);
    check(frames > 0 && frames <= MAX_FRAMES && !frame_status[frames-1][32] && !symbols[frames*FRAME_SYMBOLS-1][130],
          "case_loaded", $sformatf("%s, %0d frames", case_name, frames));
    for (int k = 0; k < 4; k++) begin
      check(lane_word_count(k) == int'(params[1]), $sformatf("case_lane%0d_words", k),
            $sformatf("%0d words", lane_word_count(k)));
    end

    bench::index_case();
    added_slot = -1;
  endfunction

  function automatic int lane_word(int lane);
    case (lane)
      0: return g_lane[0].u_phy.next_word;
      1: return g_lane[1].u_phy.next_word;
      2: return g_lane[2].u_phy.next_word;
      default: return g_lane[3].u_phy.next_word;
    endcase
  endfunction

  function automatic int lane_word_count(int lane);
    case (lane)
      0: return g_lane[0].u_phy.word_count;
      1: return g_lane[1].u_phy.word_count;
      2: return g_lane[2].u_phy.word_count;
      default: return g_lane[3].u_phy.word_count;
    endcase
  endfunction

  // RECOVERED CLOCK STOP
  // The PHY holds a lane's clock low while it has no line, and the clock
  // returns in its old phase with the missed words lost.
  longint missed_before [4];

  task automatic stop_rx_clock(int lane);
    case (lane)
      0: begin missed_before[0] = g_lane[0].u_clock.missed_rises; g_lane[0].u_clock.gated = 1'b1; end
      1: begin missed_before[1] = g_lane[1].u_clock.missed_rises; g_lane[1].u_clock.gated = 1'b1; end
      2: begin missed_before[2] = g_lane[2].u_clock.missed_rises; g_lane[2].u_clock.gated = 1'b1; end
      default: begin missed_before[3] = g_lane[3].u_clock.missed_rises; g_lane[3].u_clock.gated = 1'b1; end
    endcase
  endtask

  task automatic restart_rx_clock(int lane);
    case (lane)
      0: begin g_lane[0].u_phy.skip(g_lane[0].u_clock.missed_rises - missed_before[0]); g_lane[0].u_clock.gated = 1'b0; end
      1: begin g_lane[1].u_phy.skip(g_lane[1].u_clock.missed_rises - missed_before[1]); g_lane[1].u_clock.gated = 1'b0; end
      2: begin g_lane[2].u_phy.skip(g_lane[2].u_clock.missed_rises - missed_before[2]); g_lane[2].u_clock.gated = 1'b0; end
      default: begin g_lane[3].u_phy.skip(g_lane[3].u_clock.missed_rises - missed_before[3]); g_lane[3].u_clock.gated = 1'b0; end
    endcase
  endtask

  // TRIGGER OUTPUT MONITOR
  // A pulse is logged with the edge that set the trig_out register, one
  // before the edge at which the testbench sees it.
  always @(posedge core_clk) begin
    if (watch_trigger && trig_out) begin
      trig_pulses.push_back(bench::core_now() - 1);
    end
  end


  // WAITS
  task automatic wait_core_edge(longint cycle);
    while (bench::core_now() < cycle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_lane_word(int lane, int word);
    while (lane_word(lane) < word) begin
      @(posedge core_clk);
    end
  endtask

  // RING ACCESS
  task automatic collect(int ticket, output logic [31:0] data);
    u_ring.wait_ticket(ticket);
    data = ring_requests::answer(ticket);
  endtask

  task automatic collect_any(int ticket, output logic [31:0] data, output bit lost);
    bit error;
    u_ring.wait_ticket(ticket);
    ring_requests::take(ticket, data, error, lost);
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    logic [31:0] echo;
    collect(bench::post_write(node, address, data), echo);
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] data);
    collect(bench::post_read(node, address), data);
  endtask

  task automatic poll_top(logic [7:0] address, logic [31:0] mask, logic [31:0] value, int limit,
                          output logic [31:0] data, output bit reached);
    reached = 1'b0;
    for (int i = 0; i < limit && !reached; i++) begin
      ring_read(0, address, data);
      reached = (data & mask) == value;
    end
  endtask

  task automatic wait_capture_state(int state, int limit, output bit reached);
    logic [31:0] data;
    poll_top(CAPTURE_STATUS, 32'h3, 32'(state), limit, data, reached);
  endtask

  task automatic wait_aligned(int limit, output bit reached);
    logic [31:0] data;
    poll_top(READ_STATUS, 32'h1_0000, 32'h1_0000, limit, data, reached);
  endtask

  // TRACE READ-OUT
  task automatic read_trace_entry(int entry, output logic [127:0] data, output logic [31:0] status);
    int tickets [4];
    logic [31:0] word;
    bit idle;
    ring_write(0, TRACE_READ, 32'(entry));
    poll_top(READ_STATUS, 32'h1, 32'h0, 20, status, idle);
    if (!idle) begin
      fail("trace_read", $sformatf("entry %0d still busy after 20 polls", entry));
    end
    for (int i = 0; i < 4; i++) begin
      tickets[i] = bench::post_read(0, TRACE_DATA0 + 8'(i));
    end
    for (int i = 0; i < 4; i++) begin
      collect(tickets[i], word);
      data[32*i +: 32] = word;
    end
  endtask

  // HISTOGRAM READ-OUT
  task automatic read_hist_word(int lane, int word, output logic [63:0] value, output logic [31:0] status,
                                output realtime issued, output realtime answered);
    int tickets [2];
    logic [31:0] data;
    bit idle;
    issued = $realtime;
    ring_write(0, HIST_READ, {22'd0, 2'(lane), 1'b0, 7'(word)});
    poll_top(READ_STATUS, 32'h2, 32'h0, 40, status, idle);
    answered = $realtime;
    if (!idle) begin
      fail("hist_read", $sformatf("lane %0d word %0d still busy after 40 polls", lane, word));
    end
    tickets[0] = bench::post_read(0, HIST_DATA0);
    tickets[1] = bench::post_read(0, HIST_DATA1);
    collect(tickets[0], data);
    value[31:0] = data;
    collect(tickets[1], data);
    value[63:32] = data;
  endtask

  // LANE COUNTERS
  task automatic snapshot_lanes();
    int tickets [12];
    logic [31:0] data;
    bit done;
    for (int k = 0; k < 4; k++) begin
      tickets[k] = bench::post_write(1 + k, SNAPSHOT, 32'd1);
    end
    for (int k = 0; k < 4; k++) begin
      collect(tickets[k], data);
    end

    for (int k = 0; k < 4; k++) begin
      done = 1'b0;
      for (int i = 0; i < 20 && !done; i++) begin
        ring_read(1 + k, STATUS, data);
        done = !data[3];
      end
      if (!done) begin
        fail("snapshot", $sformatf("lane %0d snapshot still in flight after 20 polls", k));
      end
    end

    for (int k = 0; k < 4; k++) begin
      tickets[3*k] = bench::post_read(1 + k, CORRECTED);
      tickets[3*k+1] = bench::post_read(1 + k, UNCORRECTABLE);
      tickets[3*k+2] = bench::post_read(1 + k, DROPS);
    end
    for (int k = 0; k < 4; k++) begin
      collect(tickets[3*k], lane_corrected[k]);
      collect(tickets[3*k+1], lane_uncorrectable[k]);
      collect(tickets[3*k+2], lane_drops[k]);
    end
  endtask

  // HISTOGRAM SAMPLES
  task automatic check_hist_ring_sample(string name, int limit);
    int read;
    int wrong;
    logic [63:0] value;
    logic [31:0] status;
    realtime issued;
    realtime answered;
    read = 0;
    wrong = 0;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 128 && read < limit * (k + 1); w++) begin
        if (hist_expected[128*k+w] != 64'd0 || w == 127 - k) begin
          read_hist_word(k, w, value, status, issued, answered);
          read++;
          if (value != hist_expected[128*k+w]) begin
            wrong++;
            fail(name, $sformatf("lane %0d word %0d read 0x%016x, model 0x%016x", k, w, value,
                                 hist_expected[128*k+w]));
          end
        end
      end
    end
    check(wrong == 0 && read > 0, name, $sformatf("%0d words read over the ring", read));
  endtask

  // COMMON STEPS
  task automatic apply_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    fec_watch = 1'b1;
    for (int k = 0; k < 4; k++) begin
      check(lane_word(k) < int'(params[14]), $sformatf("lane%0d_reset_release", k),
            $sformatf("released at word %0d, case limit %0d", lane_word(k), params[14]));
    end
    wait_ring_cycles(4);
    u_ring.watch_output = 1'b1;
    u_ring.enabled = 1'b1;
    repeat (4) begin
      @(posedge core_clk);
    end
    watch_trigger = 1'b1;
  endtask

  // A second case in the same run, after every reset has been held and the
  // recovered clocks have been started again at the new rate. With a late
  // lane, every other lane starts lag words into its file.
  task automatic replay(string name, realtime ratio, int late_lane = -1, int lag = 0);
    realtime base;
    int first_word [4];
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    #(RESET_LENGTH);

    case_name = name;
    rx_ratio = ratio;
    load_case();
    for (int k = 0; k < 4; k++) begin
      rx_period[k] = core_period * rx_ratio / (1.0 + rx_ppm * 1.0e-6);
      fec_restart(k);
    end
    base = $floor($realtime) + 10.0;
    g_lane[0].u_clock.restart(rx_period[0], base + 0.13);
    g_lane[1].u_clock.restart(rx_period[1], base + 0.37);
    g_lane[2].u_clock.restart(rx_period[2], base + 0.61);
    g_lane[3].u_clock.restart(rx_period[3], base + 0.89);
    for (int k = 0; k < 4; k++) begin
      first_word[k] = (late_lane >= 0 && k != late_lane) ? lag : 0;
    end
    g_lane[0].u_phy.next_word = first_word[0];
    g_lane[1].u_phy.next_word = first_word[1];
    g_lane[2].u_phy.next_word = first_word[2];
    g_lane[3].u_phy.next_word = first_word[3];
    $display("replay on case %s, rx clocks %0.4f ns, lanes from words %0d %0d %0d %0d", case_name, rx_period[0],
             first_word[0], first_word[1], first_word[2], first_word[3]);
    apply_reset();
  endtask

  // The capture may trigger before the first poll, so TRIGGERED counts as
  // armed here.
  task automatic arm_capture();
    logic [31:0] data;
    bit reached;
    arm_marks.push_back(trace_log.size());
    ring_write(0, CAPTURE_CMD, CMD_ARM);
    reached = 1'b0;
    for (int i = 0; i < 10 && !reached; i++) begin
      ring_read(0, CAPTURE_STATUS, data);
      reached = data[1:0] == 2'(STATE_ARMED) || data[1:0] == 2'(STATE_TRIGGERED);
    end
    check(reached, "armed", $sformatf("after %0d trace writes", trace_log.size()));
  endtask

  // Seeds and the arm command go first, because they must land before frame
  // 0 reaches the lane and the deskew, then the comparators and the
  // allocation table, which have until the first match and the first ACT.
  task automatic program_case(bit with_trigger);
    int tickets[$];
    logic [31:0] data;
    int last;

    for (int k = 0; k < 4; k++) begin
      if (params[2 + k][22:0] != bench::seed_default(k)) begin
        tickets.push_back(bench::post_write(1 + k, SEED, params[2 + k]));
      end
      if (params[28] != 32'h1) begin
        tickets.push_back(bench::post_write(1 + k, CONTROL, params[28]));
      end
    end
    if (with_trigger) begin
      tickets.push_back(bench::post_write(0, CAPTURE_CFG, params[20]));
    end
    arm_marks.push_back(trace_log.size());
    tickets.push_back(bench::post_write(0, CAPTURE_CMD, CMD_ARM));
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    for (int k = 0; k < 4; k++) begin
      check(lane_word(k) < int'(params[6 + k]), $sformatf("lane%0d_setup_in_time", k),
            $sformatf("seed and arm written by word %0d, frame 0 at word %0d", lane_word(k), params[6 + k]));
    end

    tickets.delete();
    if (with_trigger) begin
      last = bench::post_comparators();
      if (last >= 0) begin
        tickets.push_back(last);
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (params[68 + s] != 32'd0) begin
        tickets.push_back(bench::post_write(0, ALLOC_WRITE, {18'd0, params[68 + s][5:0], 2'b00, 6'(s)}));
      end
    end
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    check(lane_word(0) < int'(params[15]), "allocation_in_time",
          $sformatf("table written by lane 0 word %0d, first ACT at word %0d", lane_word(0), params[15]));
  endtask

  task automatic wait_case_events_done();
    int last_frame;
    last_frame = int'(params[25]) + 3;
    if (last_frame >= frames) begin
      last_frame = frames - 1;
    end
    wait_lane_word(0, bench::frame_start_word(last_frame));
  endtask

  task automatic wait_case_end();
    for (int k = 0; k < 4; k++) begin
      wait_lane_word(k, lane_word_count(k) + 600);
    end
  endtask

  task automatic check_register_map();
    logic [31:0] data;
    int tickets[$];
    logic [31:0] seeds [4];
    ring_read(0, TOP_INFO, data);
    check(data == (32'h5041_0000 | params[27]), "top_info", $sformatf("0x%08x", data));
    for (int k = 0; k < 4; k++) begin
      ring_read(1 + k, LANE_INFO, data);
      check(data == (32'h4C41_0000 | k), $sformatf("lane%0d_info", k), $sformatf("0x%08x", data));
      ring_read(1 + k, SEED, seeds[k]);
      check(seeds[k][22:0] == params[2 + k][22:0], $sformatf("lane%0d_seed", k), $sformatf("0x%06x", seeds[k]));
      ring_read(1 + k, CONTROL, data);
      check(data == params[28], $sformatf("lane%0d_control", k), $sformatf("0x%08x", data));
      ring_read(1 + k, STATUS, data);
      check(data[1:0] == 2'b11, $sformatf("lane%0d_status", k), $sformatf("0x%08x", data));

      // The copy that a CONTROL write starts crosses two synchronizers each
      // way, so a STATUS read right behind the write must find it in flight.
      tickets.delete();
      tickets.push_back(bench::post_write(1 + k, CONTROL, params[28]));
      tickets.push_back(bench::post_read(1 + k, STATUS));
      collect(tickets[0], data);
      collect(tickets[1], data);
      check(data[2], $sformatf("lane%0d_control_copy", k), $sformatf("STATUS 0x%08x behind a CONTROL write", data));
    end
    tickets.delete();

    tickets.push_back(bench::post_read(1, 8'h08, 1'b1));
    tickets.push_back(bench::post_write(2, LANE_INFO, 32'h1234_5678, 1'b1));
    tickets.push_back(bench::post_write(3, CORRECTED, 32'h0, 1'b1));
    tickets.push_back(bench::post_read(0, 8'h10 + 8'(16 * params[27]), 1'b1));
    tickets.push_back(bench::post_write(0, TOP_INFO, 32'h0, 1'b1));
    tickets.push_back(bench::post_read(0, 8'hA1, 1'b1));
    tickets.push_back(ring_requests::post(3'd0, 2'd0, CAPTURE_CFG, 32'h0, 1'b1));
    tickets.push_back(ring_requests::post(3'd2, 2'd3, CONTROL, 32'h0, 1'b1));
    tickets.push_back(ring_requests::post(3'd5, RING_OP_READ, 8'h00, 32'h0));
    tickets.push_back(ring_requests::post(3'd7, RING_OP_WRITE, 8'h01, 32'hCAFE_F00D));
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    check(u_ring.response_faults == 0, "ring_errors_and_pass_through",
          "unknown address, read-only write, bad op and nodes 5 and 7 answered as specified");
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    bit reached;
    logic [31:0] data;
    logic [127:0] entry;
    logic [31:0] status;
    int trigger_write;
    longint pulse;

    program_case(1'b1);
    wait_aligned(200, reached);
    check(reached, "aligned");
    check_register_map();

    wait_case_events_done();
    ring_read(0, LINK_COUNT, data);
    check(data == 32'd0, "no_realignment", $sformatf("LINK_COUNT 0x%08x, no realignment or MTP lock loss", data));
    snapshot_lanes();
    bench::check_counters_against_model();
    for (int k = 0; k < 4; k++) begin
      check(lane_drops[k][31:16] == 16'd0, $sformatf("lane%0d_no_overflow", k),
            $sformatf("elastic overflows %0d, dropped events %0d", lane_drops[k][23:16], lane_drops[k][31:24]));
    end

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "capture_stopped");
    check_trigger_result("workload_trigger", trigger_write);
    if (trigger_write >= 0) begin
      read_trace_entry(int'(params[21]), entry, status);
      check(entry == trace_log[trigger_write].data && !status[3], "trigger_entry_read",
            $sformatf("ring read %032x", entry));
      pulse = bench::core_edge(trace_log[trigger_write].stamp) - 2;
      if (bench::pulse_at(pulse)) begin
        bench::report_trigger_cycles(int'(bench::core_edge(trace_log[trigger_write].stamp) - (pulse - 4)));
      end else begin
        fail("trigger_cycles", "no trig_out pulse two cycles before the trigger entry was stored");
      end
    end

    bench::check_hist_shadow("hist_model", $realtime);
    check_hist_ring_sample("hist_ring", 6);
    wait_case_end();
    check(bench::pulses_between(0, bench::core_now()) == int'(params[26]), "match_count",
          $sformatf("%0d trig_out pulses, model %0d", bench::pulses_between(0, bench::core_now()), params[26]));
    check(pair_intervals > 100, "pair_measured", $sformatf("%0d pair intervals, %0d to %0d rx cycles", pair_intervals,
          pair_cycles_min, pair_cycles_max));
    check(pair_cycles_max <= PAIR_BOUND, "pair_cycles", $sformatf("longest %0d rx cycles", pair_cycles_max));
    $display("FIGURE pair_cycles %0d", pair_cycles_max);
  endtask

  // The case's trigger: the trace, the trigger entry and the stop point
  // against the model, for a capture armed before frame 0.
  task automatic check_trigger_result(string name, output int trigger_write);
    logic [31:0] trigger_address;
    logic [31:0] write_address;
    logic [31:0] state;
    int first;
    int trigger_symbol;
    int stored;

    ring_read(0, TRIGGER_ADDR, trigger_address);
    ring_read(0, WRITE_ADDR, write_address);
    ring_read(0, CAPTURE_STATUS, state);
    first = arm_marks[arm_marks.size()-1];
    bench::analyse_trace(first, trace_log.size());
    bench::check_trace_addresses({name, "_addresses"});

    stored = trace_log.size() - first;
    trigger_symbol = int'(params[18]) * FRAME_SYMBOLS + int'(params[19]);
    trigger_write = -1;
    for (int i = first; i < trace_log.size(); i++) begin
      if (write_symbol[i] == trigger_symbol) begin
        trigger_write = i;
      end
    end

    check(trace_mismatches == 0 && segments.size() == 1 && segments[0].frame == 0 && segments[0].write == first,
          {name, "_trace"}, $sformatf("%0d entries equal the model from frame %0d, %0d segments, %0d mismatches", stored,
                                      segments.size() > 0 ? segments[0].frame : -1, segments.size(), trace_mismatches));
    check(trigger_address[10:0] == params[21][10:0] && trigger_write >= 0 &&
          trace_log[trigger_write].entry == int'(params[21]), {name, "_position"},
          $sformatf("TRIGGER_ADDR %0d, model %0d", trigger_address[10:0], params[21]));
    check(write_address[10:0] == params[22][10:0] && stored % TRACE_ENTRIES == int'(params[22]), {name, "_stop"},
          $sformatf("WRITE_ADDR %0d after %0d writes, model %0d", write_address[10:0], stored, params[22]));
    check(state[3:0] == params[23][3:0], {name, "_status"},
          $sformatf("CAPTURE_STATUS 0x%x, model 0x%x", state[3:0], params[23][3:0]));
    bench::check_pulses_against_writes({name, "_pulses"}, first, trace_log.size());
  endtask

  // RUN: PPM AND LOWER RATES
  task automatic run_link(string phase = "");
    bit reached;
    int trigger_write;
    int aligned_word;
    program_case(1'b1);
    wait_aligned(200, reached);
    aligned_word = lane_word(0);
    check(reached, {phase, "aligned"});
    check(reached && aligned_word < bench::frame_start_word(ALIGN_FRAMES), {phase, "aligned_in_time"},
          $sformatf("seen at lane 0 word %0d, frame %0d starts at word %0d", aligned_word, ALIGN_FRAMES,
                    bench::frame_start_word(ALIGN_FRAMES)));
    wait_case_events_done();
    snapshot_lanes();
    bench::check_counters_against_model();
    bench::check_hist_shadow({phase, "hist_model"}, $realtime);

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, {phase, "capture_stopped"});
    check_trigger_result({phase, "link_trigger"}, trigger_write);
    check(pair_cycles_max <= PAIR_BOUND, {phase, "pair_cycles"}, $sformatf("longest %0d rx cycles", pair_cycles_max));
  endtask

  // The ppm runs go on at the lowest rate, 2.000 ns with the same offset,
  // where the 16 words of skew take 27 rx cycles, 54 core cycles.
  task automatic run_lowrate();
    replay("lowrate", LOW_RATE_RATIO);
    run_link("lowrate_");
  endtask

  // The trigger run goes on with the lowrate case at the UHBR13.5 period, where
  // the skew takes 27 rx cycles, 40 core cycles.
  task automatic run_uhbr13();
    replay("lowrate", UHBR13_RATIO);
    run_link("uhbr13_");
  endtask

  // Trace writes from first_write on, counted by the frame of their symbol.
  function automatic void stored_per_frame(int first_write, output int count [MAX_FRAMES], output int last_frame);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      count[f] = 0;
    end
    last_frame = -1;
    foreach (write_symbol[i]) begin
      if (i >= first_write && write_symbol[i] >= 0) begin
        count[bench::symbol_frame(write_symbol[i])]++;
        last_frame = bench::symbol_frame(write_symbol[i]);
      end
    end
  endfunction

  // RUN: FRAME LOCK LOSSES
  // The ppm runs go on at 1.000 ns with the framelock case: lanes 1 to 3 in turn lose frame lock
  // alone for one frame and keep block lock, while lane 0 runs 16 words ahead of lane 2. When the
  // link breaks, lane 0 still holds its share of the skew behind its AM of the damaged frame, and
  // a hold on that AM would overflow its elastic FIFO before the hold limits end it.
  //
  // The case then has pairs of losses in two lanes in consecutive frames. The first loss breaks
  // the link a frame early, so every lane has drained when the next frame's AMs arrive, and the
  // second lane never delivers its AM of that frame. The other lanes hold their AMs until the
  // cycle limit drops them, while the second lane, about 13 or 16 words behind lane 0, passes the
  // last words of the frame before. A limit that those words restart lets lane 0 overflow. The
  // capture is armed again after the losses alone, so that it holds the frames around the pairs.
  task automatic run_framelock(string phase);
    bit reached;
    logic [31:0] link_count;
    logic [31:0] trigger_address;
    logic [31:0] write_address;
    int count [MAX_FRAMES];
    int mark;
    int first_end;
    int last_frame;
    int losses;
    int broken;
    int read_word;
    int snapshot_word;
    int first_pair;
    int pairs;
    bit overflow;
    string drops;
    string seen;

    replay("framelock", 1.0);
    program_case(1'b1);
    wait_aligned(200, reached);
    check(reached, {phase, "framelock_aligned"});

    // LOSSES ALONE, THEN PAIRS
    first_pair = frames;
    for (int f = frames - 2; f > 0; f--) begin
      if (frame_status[f][3:0] != 4'hF && frame_status[f+1][3:0] != 4'hF) begin
        first_pair = f;
      end
    end
    last_frame = 0;
    for (int f = 1; f < first_pair; f++) begin
      if (frame_status[f][3:0] != 4'hF) begin
        last_frame = f;
      end
    end

    // COUNTERS AFTER THE LOSSES ALONE
    // The capture is armed again, and the counters are taken, before the
    // first pair starts on the line.
    wait_lane_word(0, bench::frame_start_word(last_frame + 3));
    ring_read(0, LINK_COUNT, link_count);
    read_word = lane_word(0);
    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, {phase, "framelock_capture_stopped"});
    ring_read(0, TRIGGER_ADDR, trigger_address);
    ring_read(0, WRITE_ADDR, write_address);
    mark = arm_marks[arm_marks.size()-1];
    first_end = trace_log.size();
    arm_capture();

    snapshot_word = lane_word(0);
    snapshot_lanes();
    overflow = 1'b0;
    drops = "";
    for (int k = 0; k < 4; k++) begin
      overflow |= lane_drops[k][23:16] != 8'd0;
      drops = {drops, $sformatf(" 0x%08x", lane_drops[k])};
    end
    check(!overflow && snapshot_word < bench::frame_start_word(first_pair), {phase, "framelock_no_overflow"},
          $sformatf("DROPS of lanes 0 to 3:%s, snapshot from lane 0 word %0d, first pair from word %0d", drops,
                    snapshot_word, bench::frame_start_word(first_pair)));

    bench::analyse_trace(mark, first_end);
    check(trace_mismatches == 0 && segments.size() > 0 && segments[0].frame == 0, {phase, "framelock_trace"},
          $sformatf("%0d entries equal the model in %0d segments, %0d mismatches", first_end - mark,
                    segments.size(), trace_mismatches));
    bench::check_segments_against_model({phase, "framelock_realignments_as_model"});

    // PER LOSS
    stored_per_frame(mark, count, last_frame);
    losses = 0;
    broken = 0;
    for (int f = 1; f + 1 < first_pair && f + 1 <= last_frame; f++) begin
      if (frame_status[f][3:0] != 4'hF) begin
        losses++;
        if (count[f-1] != FRAME_STORED || count[f] != 0 || count[f+1] != FRAME_STORED) begin
          broken++;
        end
        $display("frame lock loss in frame %0d: %0d, %0d and %0d symbols stored of frames %0d to %0d", f,
                 count[f-1], count[f], count[f+1], f - 1, f + 1);
      end
    end
    check(losses == FRAMELOCK_LOSSES && broken == 0, {phase, "framelock_frames_around_loss"},
          $sformatf("%0d of %0d losses in the capture leave the frame before or after short", broken, losses));
    check(link_count[15:0] == 16'(FRAMELOCK_LOSSES) && read_word < bench::frame_start_word(first_pair),
          {phase, "framelock_realignments"}, $sformatf("LINK_COUNT 0x%08x at lane 0 word %0d, %0d frame lock losses",
                                                       link_count, read_word, FRAMELOCK_LOSSES));
    check(trigger_address[10:0] == params[21][10:0] && write_address[10:0] == params[22][10:0],
          {phase, "framelock_trigger_and_stop"}, $sformatf("TRIGGER_ADDR %0d, WRITE_ADDR %0d, model %0d and %0d",
                                                           trigger_address[10:0], write_address[10:0], params[21],
                                                           params[22]));

    // PAIRS OF LOSSES
    // The lanes lose lock once more when their files run out, so the count
    // is read before the last whole frame starts.
    wait_case_events_done();
    ring_read(0, LINK_COUNT, link_count);
    read_word = lane_word(0);
    snapshot_lanes();
    bench::check_counters_against_model();
    overflow = 1'b0;
    drops = "";
    for (int k = 0; k < 4; k++) begin
      overflow |= lane_drops[k][23:16] != 8'd0;
      drops = {drops, $sformatf(" 0x%08x", lane_drops[k])};
    end
    check(!overflow, {phase, "framelock_pairs_no_overflow"}, {"DROPS of lanes 0 to 3:", drops});

    mark = arm_marks[arm_marks.size()-1];
    bench::analyse_trace(mark, trace_log.size(), 1'b1);
    check(trace_mismatches == 0 && segments.size() > 0, {phase, "framelock_pairs_trace"},
          $sformatf("%0d entries equal the model in %0d segments from frame %0d, %0d mismatches",
                    trace_log.size() - mark, segments.size(), segments.size() > 0 ? segments[0].frame : -1,
                    trace_mismatches));
    bench::check_segments_against_model({phase, "framelock_pairs_realignments_as_model"});

    // PER PAIR
    stored_per_frame(mark, count, last_frame);
    pairs = 0;
    broken = 0;
    seen = "";
    for (int f = first_pair; f + 2 < frames && f + 2 <= last_frame; f++) begin
      if (frame_status[f][3:0] != 4'hF && frame_status[f+1][3:0] != 4'hF) begin
        pairs++;
        if (count[f-1] != FRAME_STORED || count[f] != 0 || count[f+1] != 0 || count[f+2] != FRAME_STORED) begin
          broken++;
        end
        seen = {seen, $sformatf(" %0d (lanes %b, %b: %0d %0d %0d %0d)", f, ~frame_status[f][3:0],
                                ~frame_status[f+1][3:0], count[f-1], count[f], count[f+1], count[f+2])};
      end
    end
    check(pairs == FRAMELOCK_PAIRS && broken == 0, {phase, "framelock_pairs_frames_around"},
          $sformatf("%0d of %0d pairs in the capture leave a frame short; %s:%s", broken, pairs,
                    "first frame (lanes lost, symbols stored of the frame before to the second after)", seen));
    check(link_count[15:0] == 16'(FRAMELOCK_LOSSES + FRAMELOCK_PAIRS) &&
          read_word < bench::frame_start_word(frames - 1), {phase, "framelock_pairs_realignments"},
          $sformatf("LINK_COUNT 0x%08x at lane 0 word %0d, %0d losses alone and %0d pairs", link_count, read_word,
                    FRAMELOCK_LOSSES, FRAMELOCK_PAIRS));
  endtask

  // RUN: LANE BEYOND THE SKEW
  // The ppm_plus run goes on with lane 3 a further LATE_LANE_WORDS rx cycles behind, about 60
  // behind lane 0. Lane 3 then has about 30 words discarded past the other lanes' held AMs
  // before its own AM arrives, so every hold after frame 0 ends at the 24-word limit, and lane
  // 3's AM is dropped in turn once the others have passed 24 words. The link must never align,
  // and no lane may overflow.
  //
  // The late_relock pass puts lane 3 a further LATE_RELOCK_WORDS rx cycles behind (48 behind
  // lane 0, about 28 payload words), where the word limit alone keeps the link apart. At 1.000
  // ns lane 3's 24th word ends each hold about 40 cycles in, and its AM would arrive about 48
  // cycles in, a few cycles before the cycle limit. At the testbench's clock phases the link
  // stayed apart for further lags from 18 up, and with lane 3's word count held below the limit
  // it aligned at every lag up to 24. Each lane passes only a gap word ahead of its first AM
  // after lock, so frame 0 would align on the cycle limit. Lanes 0 to 2 are put back into rx
  // reset until frame 1 for that reason, and lock again on frames that lane 3 delivers whole
  // (by frame 9).
  task automatic run_late_lane(string name, int lag, bit relock, int first_frame, int last_frame);
    bit aligned_seen;
    bit lanes_up;
    int polls;
    int mark;
    logic [31:0] status;
    logic [31:0] link_count;

    replay("ppm_plus", 1.0, 3, lag);
    if (relock) begin
      rx_rst_n[2:0] = 3'b000;
      for (int k = 0; k < 3; k++) begin
        fec_restart(k);
      end
    end
    program_case(1'b0);
    mark = arm_marks[arm_marks.size()-1];
    if (relock) begin
      wait_lane_word(0, bench::frame_start_word(1));
      rx_rst_n[2:0] = 3'b111;
    end

    wait_lane_word(0, bench::frame_start_word(first_frame));
    aligned_seen = 1'b0;
    lanes_up = 1'b1;
    polls = 0;
    while (lane_word(0) < bench::frame_start_word(last_frame)) begin
      ring_read(0, READ_STATUS, status);
      polls++;
      aligned_seen |= status[16];
      lanes_up &= status[15:8] == 8'hFF;
    end
    ring_read(0, LINK_COUNT, link_count);
    snapshot_lanes();

    check(lanes_up && !aligned_seen, {name, "_never_aligned"},
          $sformatf("%0d READ_STATUS polls over frames %0d to %0d, every lane ready and locked %0d, aligned %0d", polls,
                    first_frame, last_frame, lanes_up, aligned_seen));
    check(link_count == 32'd0, {name, "_link_count"}, $sformatf("LINK_COUNT 0x%08x", link_count));
    check(trace_log.size() == mark, {name, "_nothing_stored"},
          $sformatf("%0d trace writes after the arm", trace_log.size() - mark));
    for (int k = 0; k < 4; k++) begin
      check(lane_drops[k] == 32'd0, $sformatf("%s%0d_drops", name, k), $sformatf("DROPS 0x%08x", lane_drops[k]));
    end
  endtask

  // RUN: BURST
  // Reads of the burst word are placed so that their arrival at the top
  // sweeps, in 2 ns steps, across the cycles in which the word is updated.
  // The updates repeat every frame, and ring edges fall on a 10 ns grid, so
  // each read waits for the burst whose phase gives the wanted offset.
  task automatic run_burst();
    bit reached;
    realtime bursts[$];
    realtime last_seen;
    realtime target;
    realtime send;
    realtime issued;
    realtime answered;
    logic [63:0] value;
    logic [31:0] status;
    int reads;
    int consistent;
    int racing;
    int lane;
    int word;
    int scanned;

    program_case(bench::case_has_trigger());
    wait_aligned(200, reached);
    check(reached, "aligned");

    lane = 0;
    word = 0;
    for (int w = 0; w < 128; w++) begin
      if (hist_expected[w] != 64'd0) begin
        word = w;
      end
    end

    last_seen = -100.0;
    scanned = 0;
    while (bursts.size() < 2 && lane_word(0) < bench::frame_start_word(frames - 8)) begin
      @(posedge core_clk);
      for (int i = scanned; i < hist_log.size(); i++) begin
        if (hist_log[i].lane == lane && int'(hist_log[i].word) == word && hist_log[i].data != 64'd0 &&
            hist_log[i].stamp > last_seen + 20.0) begin
          bursts.push_back(hist_log[i].stamp);
          last_seen = hist_log[i].stamp;
        end else if (hist_log[i].lane == lane && int'(hist_log[i].word) == word) begin
          last_seen = hist_log[i].stamp > last_seen ? hist_log[i].stamp : last_seen;
        end
      end
      scanned = hist_log.size();
    end
    check(bursts.size() >= 2 && cycles_between(bursts[0], bursts[1], core_period) == FRAME_WORDS, "burst_rhythm",
          $sformatf("lane %0d word %0d updated every %0d cycles", lane, word,
                    bursts.size() >= 2 ? cycles_between(bursts[0], bursts[1], core_period) : 0));

    reads = 0;
    consistent = 0;
    racing = 0;
    for (int i = 0; i < 8 && bursts.size() >= 2; i++) begin
      send = -1.0;
      for (int k = 1; k < 40 && send < 0.0; k++) begin
        target = bursts[1] + k * FRAME_WORDS * core_period - HIST_READ_LANDING - 2.0 * i;
        if (target > $realtime + 20.0 && u_ring_clock.rise_index(target) * RING_PERIOD + 3.3 - target < 1.0 &&
            target - (u_ring_clock.rise_index(target) * RING_PERIOD + 3.3) < 1.0) begin
          send = u_ring_clock.rise_time(u_ring_clock.rise_index(target));
        end
      end
      if (send < 0.0 || lane_word(0) > bench::frame_start_word(int'(params[25]))) begin
        break;
      end

      #(send - $realtime - 0.5 * RING_PERIOD);
      read_hist_word(lane, word, value, status, issued, answered);
      reads++;
      if (bench::hist_value_held(lane, word, value, issued, answered)) begin
        consistent++;
      end else begin
        fail("hist_read_race", $sformatf("read at %0.1f ns returned 0x%016x, never held between issue and answer",
                                         send, value));
      end
      if (bench::hist_writes_between(lane, word, send + HIST_READ_LANDING - 4.0, send + HIST_READ_LANDING + 16.0) > 0) begin
        racing++;
      end
    end
    check(reads >= 6 && consistent == reads, "hist_read_race",
          $sformatf("%0d reads during the bursts, all returned a value the word held, %0d beside an update", reads, racing));

    wait_case_events_done();
    snapshot_lanes();
    bench::check_counters_against_model();
    bench::check_hist_shadow("hist_model", $realtime);
    check_hist_ring_sample("hist_ring", 4);
    bench::analyse_trace(arm_marks[0], trace_log.size());
    check(trace_mismatches == 0 && segments.size() == 1 && segments[0].frame == 0, "trace",
          $sformatf("%0d entries equal the model, %0d segments", trace_log.size() - arm_marks[0], segments.size()));
  endtask

  // The burst run goes on with the phases case, whose pairs of events in one rx cycle reach every
  // write pointer phase of each lane's event FIFO. The burst case's pairs all start on even
  // entries, so only this case writes the second event of a pair into an even entry.
  task automatic run_phases();
    bit reached;
    replay("phases", 1.0);
    program_case(1'b0);
    wait_aligned(200, reached);
    check(reached, "phases_aligned");
    wait_case_events_done();
    snapshot_lanes();
    bench::check_counters_against_model();
    bench::check_hist_shadow("phases_hist_model", $realtime);
  endtask

  // Events of lane k posted between two times, from the model's histogram, in a case whose lanes
  // correct the same symbols in every frame that they correct.
  function automatic int events_posted(int lane, realtime first, realtime last);
    int frames_corrected;
    int count;
    realtime posted;
    frames_corrected = 0;
    count = 0;
    for (int f = 0; f < frames; f++) begin
      frames_corrected += frame_status[f][8 + lane] ? 1 : 0;
    end
    for (int f = 0; f < frames && frames_corrected > 0; f++) begin
      for (int p = 0; p < 256 && frame_status[f][8 + lane]; p++) begin
        posted = (bench::frame_start_word(f) + EVENT_AFTER_FRAME + p) * rx_period[lane];
        if (posted >= first && posted <= last) begin
          count += int'(hist_expected[128*lane + p/2][32*(p%2) +: 32]) / frames_corrected;
        end
      end
    end
    return count;
  endfunction

  // RUN: CLEAR
  // Clear commands 60 ns apart first keep the histograms clearing for about ten frames. No event
  // credit is granted meanwhile, so each lane's event FIFO fills and drops what follows. Then arm,
  // stop and clear arrive in one command while capture runs: stop wins over arm, and the clear
  // runs alongside. A histogram read posted right behind it must be served after the clear.
  // Last, each lane in turn takes a read that is pending while a clear runs over its word.
  task automatic run_clear();
    bit reached;
    int tickets[$];
    logic [31:0] data;
    logic [31:0] state;
    logic [31:0] status;
    logic [63:0] value;
    logic [63:0] held_before [4][128];
    realtime issued;
    realtime answered;
    realtime command_time;
    realtime cleared [4];
    bit waiting_seen;
    int word;
    int writes_at_stop;
    int lost;
    int total_model;
    int total_before;
    int total_after;
    realtime storm_time;
    realtime clearing_start;
    realtime clearing_end;
    int storm_first;
    int storm_last;
    int storm_drops [4];
    int total_storm [4];

    program_case(1'b0);
    wait_aligned(200, reached);
    check(reached, "aligned");
    word = 0;
    for (int w = 0; w < 128; w++) begin
      if (hist_expected[w] != 64'd0) begin
        word = w;
      end
    end
    // CLEAR STORM
    wait_lane_word(0, bench::frame_start_word(5));
    storm_time = $realtime;
    for (int i = 0; i < STORM_CLEARS; i++) begin
      tickets.push_back(bench::post_write(0, CAPTURE_CMD, CMD_CLEAR));
    end
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    tickets.delete();
    poll_top(READ_STATUS, 32'h4, 32'h0, 40, status, reached);
    snapshot_lanes();
    for (int k = 0; k < 4; k++) begin
      cleared[k] = bench::find_hist_clear(k, storm_time);
      total_storm[k] = 0;
      for (int w = 0; w < 128; w++) begin
        value = bench::hist_value_at(k, w, cleared[k] - 0.1);
        total_storm[k] += int'(value[31:0]) + int'(value[63:32]);
      end
      storm_drops[k] = int'(lane_drops[k][31:24]);

      // The clearing runs from the first clear write to the end of the last clear, which is the
      // first one to reach word 127.
      clearing_start = -1.0;
      foreach (hist_log[i]) begin
        if (clearing_start < 0.0 && hist_log[i].lane == k && hist_log[i].stamp > storm_time && hist_log[i].data == 64'd0) begin
          clearing_start = hist_log[i].stamp;
        end
      end
      clearing_end = cleared[k] + 127.0 * core_period;
      storm_first = events_posted(k, clearing_start + STORM_MARGIN, clearing_end - STORM_MARGIN) - 12;
      storm_last = events_posted(k, clearing_start - STORM_MARGIN, clearing_end + STORM_MARGIN);
      check(reached && cleared[k] > 0.0 && storm_drops[k] > 0 && storm_drops[k] >= storm_first &&
            storm_drops[k] <= storm_last && lane_drops[k][23:0] == 24'd0, $sformatf("storm_drops_lane%0d", k),
            $sformatf("DROPS 0x%08x after %0.0f ns of clearing, %0d to %0d events expected beyond the FIFO and credits",
                      lane_drops[k], clearing_end - clearing_start, storm_first, storm_last));
    end

    wait_lane_word(0, bench::frame_start_word(18));

    command_time = $realtime;
    tickets.push_back(bench::post_write(0, CAPTURE_CMD, CMD_ARM | CMD_STOP | CMD_CLEAR));
    tickets.push_back(bench::post_write(0, HIST_READ, 32'(word)));
    for (int i = 0; i < 8; i++) begin
      tickets.push_back(bench::post_read(0, READ_STATUS));
    end
    waiting_seen = 1'b0;
    for (int i = 0; i < tickets.size(); i++) begin
      collect(tickets[i], status);
      if (i >= 2 && status[2] && status[1]) begin
        waiting_seen = 1'b1;
      end
    end
    check(waiting_seen, "read_waits_for_clear", "READ_STATUS showed the histogram read busy while clearing");
    poll_top(READ_STATUS, 32'h6, 32'h0, 40, status, reached);
    answered = $realtime;
    ring_read(0, HIST_DATA0, data);
    value[31:0] = data;
    ring_read(0, HIST_DATA1, data);
    value[63:32] = data;
    ring_read(0, CAPTURE_STATUS, state);
    writes_at_stop = trace_log.size();
    check(state[1:0] == 2'(STATE_STOPPED), "stop_wins_over_arm", $sformatf("CAPTURE_STATUS 0x%x", state[3:0]));

    for (int k = 0; k < 4; k++) begin
      cleared[k] = bench::find_hist_clear(k, command_time);
    end
    check(cleared[0] > 0.0 && cleared[1] > 0.0 && cleared[2] > 0.0 && cleared[3] > 0.0, "clear_writes",
          "every word of every lane written with zero in order");
    check(cleared[0] > 0.0 && bench::hist_value_held(0, word, value, cleared[0], answered), "read_served_after_clear",
          $sformatf("word %0d read 0x%016x, held 0x%016x before the clear", word, value,
                    bench::hist_value_at(0, word, command_time)));

    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 128; w++) begin
        held_before[k][w] = bench::hist_value_at(k, w, cleared[k] - 0.1);
      end
    end
    wait_case_events_done();
    for (int k = 0; k < 4; k++) begin
      total_model = 0;
      total_before = 0;
      total_after = 0;
      for (int w = 0; w < 128; w++) begin
        value = bench::hist_value_at(k, w, $realtime);
        total_model += int'(hist_expected[128*k+w][31:0]) + int'(hist_expected[128*k+w][63:32]);
        total_before += int'(held_before[k][w][31:0]) + int'(held_before[k][w][63:32]);
        total_after += int'(value[31:0]) + int'(value[63:32]);
      end
      lost = total_model - total_storm[k] - total_before - total_after - storm_drops[k];
      check(total_before > 0 && lost >= 0 && lost <= 8, $sformatf("counts_restart_lane%0d", k),
            $sformatf("%0d before the storm, %0d before the clear, %0d after, %0d dropped, model %0d, %0d discarded in the skid buffer",
                      total_storm[k], total_before, total_after, storm_drops[k], total_model, lost));
    end
    check(trace_log.size() == writes_at_stop, "no_writes_after_stop",
          $sformatf("%0d trace writes after STOPPED was read", trace_log.size() - writes_at_stop));
    check_hist_ring_sample_shadow("hist_ring");

    // READS PENDING DURING A CLEAR
    for (int k = 0; k < 4; k++) begin
      read_during_clear(k);
    end
  endtask

  // The burst case counts a single word per lane, and no such word can be the one that a clear
  // writes when a read reaches it, so each lane replays the phases case, whose histograms hold
  // counts at word 60 or above. The clear command and the read cross into the core through
  // handshakes of the same depth. A read whose packet starts n ring cycles after the clear's
  // therefore reaches the histogram as the clear writes word 10n, which is at least 60 because a
  // packet takes six cycles. The read asks for that word, so a read served during the clear
  // returns its count from before the clear.
  task automatic read_during_clear(int lane);
    bit reached;
    int tickets[$];
    int word;
    int distance;
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] value;
    logic [63:0] counted;
    realtime command_time;
    realtime cleared;
    realtime clear_end;
    realtime answered;
    int words_per_ring;

    replay("phases", 1.0);
    program_case(1'b0);
    wait_aligned(200, reached);
    check(reached, $sformatf("clear_read_aligned_lane%0d", lane));
    wait_case_events_done();

    words_per_ring = int'(RING_PERIOD / core_period);
    word = -1;
    for (int w = 6 * words_per_ring; w < 128 && word < 0; w += words_per_ring) begin
      if (bench::hist_value_at(lane, w, $realtime) != 64'd0) begin
        word = w;
      end
    end
    if (word < 0) begin
      fail($sformatf("read_during_clear_lane%0d", lane), "no counted word that a clear can meet a read at");
      return;
    end
    distance = word / words_per_ring;

    command_time = $realtime;
    tickets.push_back(bench::post_write(0, CAPTURE_CMD, CMD_CLEAR));
    tickets.push_back(ring_requests::post(3'd0, RING_OP_WRITE, HIST_READ, {22'd0, 2'(lane), 1'b0, 7'(word)}, 1'b0, 6,
                                          distance - 6));
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    poll_top(READ_STATUS, 32'h6, 32'h0, 40, status, reached);
    answered = $realtime;
    ring_read(0, HIST_DATA0, data);
    value[31:0] = data;
    ring_read(0, HIST_DATA1, data);
    value[63:32] = data;

    cleared = bench::find_hist_clear(lane, command_time);
    clear_end = cleared + 127.0 * core_period;
    counted = bench::hist_value_at(lane, word, cleared - 0.1);
    check(reached && cleared > 0.0 && counted != 64'd0 && bench::hist_value_held(lane, word, value, clear_end, answered),
          $sformatf("read_during_clear_lane%0d", lane),
          $sformatf("word %0d read 0x%016x, held 0x%016x before the clear and 0x%016x when answered", word, value,
                    counted, bench::hist_value_at(lane, word, answered)));
  endtask

  // Ring reads compared with the histogram as its SRAM writes left it.
  task automatic check_hist_ring_sample_shadow(string name);
    int read;
    int wrong;
    logic [63:0] value;
    logic [31:0] status;
    realtime issued;
    realtime answered;
    read = 0;
    wrong = 0;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 128; w++) begin
        if (hist_expected[128*k+w] != 64'd0) begin
          read_hist_word(k, w, value, status, issued, answered);
          read++;
          if (value != bench::hist_value_at(k, w, answered)) begin
            wrong++;
            fail(name, $sformatf("lane %0d word %0d read 0x%016x, SRAM holds 0x%016x", k, w, value,
                                 bench::hist_value_at(k, w, answered)));
          end
        end
      end
    end
    check(wrong == 0 && read > 0, name, $sformatf("%0d words read over the ring", read));
  endtask

  // RUN: TRIGGER
  // Inputs change half a period away from the edge that samples them.
  task automatic pulse_trig_in(longint sample_edge);
    realtime rise;
    rise = u_core_clock.rise_time(sample_edge) - 0.5 * core_period;
    if (rise < $realtime) begin
      fail("trig_in", $sformatf("cycle %0d already passed", sample_edge));
      return;
    end
    #(rise - $realtime);
    trig_in = 1'b1;
    #(core_period);
    trig_in = 1'b0;
  endtask

  // One capture started by trig_in at a predicted presentation, with or
  // without a comparator match on the same symbol.
  task automatic trig_in_capture(string name, bit with_match);
    bit reached;
    int mark;
    int last_symbol;
    int target;
    int trigger_write;
    longint sample_edge;
    logic [31:0] trigger_address;

    arm_capture();
    mark = arm_marks[arm_marks.size()-1];
    while (trace_log.size() - mark < FRAME_STORED + 8) begin
      @(posedge core_clk);
    end
    bench::analyse_trace(mark, trace_log.size(), 1'b1);
    last_symbol = write_symbol[trace_log.size()-1];

    target = -1;
    sample_edge = -1;
    for (int p = (last_symbol >= 0 ? stored_position[last_symbol] + 8 : stored_list.size()); p < stored_list.size() &&
         target < 0; p++) begin
      if (symbol_info[stored_list[p]][24] && ((bench::symbol_matches(stored_list[p]) != 8'd0) == with_match) &&
          bench::neighbours_quiet(stored_list[p])) begin
        sample_edge = bench::predict_presentation(mark, stored_list[p]);
        if (sample_edge > bench::core_now() + 4) begin
          target = stored_list[p];
        end
      end
    end
    if (target < 0) begin
      fail(name, $sformatf("no symbol to aim trig_in at (prediction %0d)", sample_edge));
      return;
    end

    pulse_trig_in(sample_edge);
    wait_capture_state(STATE_STOPPED, 60, reached);
    check(reached, {name, "_stopped"});
    ring_read(0, TRIGGER_ADDR, trigger_address);
    bench::analyse_trace(mark, trace_log.size(), 1'b1);
    trigger_write = -1;
    for (int i = mark; i < trace_log.size(); i++) begin
      if (trace_log[i].entry == int'(trigger_address[10:0])) begin
        trigger_write = i;
      end
    end

    check(trace_mismatches == 0 && segments.size() == 1, {name, "_trace"},
          $sformatf("%0d entries equal the model", trace_log.size() - mark));
    check(bench::pulses_between(sample_edge - 3, sample_edge + 12) == 1 && bench::pulse_at(sample_edge + TRIG_OUT_LATENCY),
          {name, "_trig_out"}, $sformatf("%0d pulses, one expected %0d cycles after trig_in",
                                         bench::pulses_between(sample_edge - 3, sample_edge + 12), TRIG_OUT_LATENCY));
    if (trigger_write >= 0 && write_symbol[trigger_write] == target) begin
      check(bench::core_edge(trace_log[trigger_write].stamp) - sample_edge == STORE_LATENCY, {name, "_store_latency"},
            $sformatf("%0d cycles", bench::core_edge(trace_log[trigger_write].stamp) - sample_edge));
      bench::report_trigger_cycles(int'(bench::core_edge(trace_log[trigger_write].stamp) - sample_edge));
    end else begin
      fail({name, "_entry"}, $sformatf("TRIGGER_ADDR %0d does not hold frame %0d word %0d", trigger_address[10:0],
                                       bench::symbol_frame(target), target % FRAME_SYMBOLS));
    end
  endtask

  // Every comparator register reads back as the case wrote it.
  task automatic check_comparator_registers();
    int tickets[$];
    logic [31:0] data;
    logic [31:0] expected;
    int wrong;
    for (int k = 0; k < int'(params[27]); k++) begin
      for (int i = 0; i < 9; i++) begin
        tickets.push_back(bench::post_read(0, TRIG_BASE + 8'(16*k + i)));
      end
    end
    wrong = 0;
    for (int n = 0; n < tickets.size(); n++) begin
      collect(tickets[n], data);
      expected = params[32 + 9*(n/9) + n%9];
      if (n % 9 == 0) begin
        expected &= 32'h3F07;
      end
      if (data != expected) begin
        wrong++;
        fail("comparator_registers", $sformatf("comparator %0d register %0d reads 0x%08x, written 0x%08x", n / 9,
                                               n % 9, data, expected));
      end
    end
    check(wrong == 0, "comparator_registers", $sformatf("%0d registers read back", tickets.size()));
  endtask

  // Both comparators unmasked, each on one kind of symbol: trig_out must
  // pulse for exactly the symbols that the model gives those kinds.
  task automatic kind_capture(string name, logic [31:0] ctrl0, logic [31:0] ctrl1);
    int tickets[$];
    logic [31:0] data;
    bit reached;
    int mark;
    for (int k = 0; k < 2; k++) begin
      for (int i = 5; i < 9; i++) begin
        tickets.push_back(bench::post_write(0, TRIG_BASE + 8'(16*k + i), 32'd0));
      end
    end
    kinds_ctrl[0] = ctrl0;
    kinds_ctrl[1] = ctrl1;
    tickets.push_back(bench::post_write(0, TRIG_BASE, ctrl0));
    tickets.push_back(bench::post_write(0, TRIG_BASE + 8'd16, ctrl1));
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    wait_ring_cycles(40);

    arm_capture();
    mark = arm_marks[arm_marks.size()-1];
    wait_capture_state(STATE_STOPPED, 60, reached);
    check(reached, {name, "_stopped"});
    bench::analyse_trace(mark, trace_log.size(), 1'b1);
    check(trace_mismatches == 0 && segments.size() == 1, {name, "_trace"},
          $sformatf("%0d entries equal the model", trace_log.size() - mark));
    bench::check_pulses_against_writes({name, "_pulses"}, mark, trace_log.size(), MATCH_KINDS);
  endtask

  task automatic check_added_slot_seen(string name);
    int seen;
    seen = 0;
    for (int i = arm_marks[arm_marks.size()-1]; i < trace_log.size(); i++) begin
      if (write_symbol[i] >= 0 && bench::kind_match(kinds_ctrl[0], write_symbol[i])) begin
        seen++;
      end
    end
    check(seen > 0, name, $sformatf("%0d symbols of slot %0d stored", seen, ADDED_SLOT));
  endtask

  task automatic run_trigger();
    bit reached;
    int tickets[$];
    int trigger_write;
    logic [31:0] data;
    logic [31:0] status;
    logic [127:0] entry;
    longint sample_edge;
    int phase_one_entry;

    program_case(1'b1);

    // No case allocates slot 55 or VC 33, which sets bit 5 of the slot's row.
    ring_write(0, ALLOC_WRITE, {18'd0, 6'(ADDED_VC), 2'b00, 6'(ADDED_SLOT)});
    check(lane_word(0) < int'(params[15]), "added_allocation_in_time",
          $sformatf("slot %0d on VC %0d written by lane 0 word %0d, first ACT at word %0d", ADDED_SLOT, ADDED_VC,
                    lane_word(0), params[15]));
    bench::add_allocation(ADDED_SLOT, ADDED_VC);

    check_comparator_registers();
    wait_aligned(200, reached);
    check(reached, "aligned");

    read_trace_entry(5, entry, status);
    check(status[3] && entry == 128'd0, "trace_read_refused_while_armed",
          $sformatf("READ_STATUS 0x%08x, TRACE_DATA %032x", status, entry));

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "capture_stopped");
    check_trigger_result("case_trigger", trigger_write);
    phase_one_entry = int'(params[21]);
    if (trigger_write >= 0 && bench::pulse_at(bench::core_edge(trace_log[trigger_write].stamp) - 2)) begin
      bench::report_trigger_cycles(2 + TRIG_OUT_LATENCY);
    end

    trig_in_capture("coincident", 1'b1);

    // MTP headers and VC 2, then VC 1 and VC 3 (TRIG_CTRL: enable, kind, VC)
    kind_capture("kinds_header_vc2", 32'h0003, 32'h0207);
    kind_capture("kinds_vc1_vc3", 32'h0107, 32'h0307);
    kind_capture("kinds_vc33_header", 32'h2107, 32'h0003);
    check_added_slot_seen("kinds_vc33_stored");

    for (int k = 0; k < int'(params[27]); k++) begin
      tickets.push_back(bench::post_write(0, TRIG_BASE + 8'(16*k), 32'd0));
    end
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    trig_in_capture("trig_in_alone", 1'b0);

    ring_write(0, CAPTURE_CFG, CFG_TRIG_OUT_FORWARD | 32'd8);
    wait_ring_cycles(40);
    arm_capture();
    sample_edge = bench::core_now() + 6;
    pulse_trig_in(sample_edge);
    wait_core_edge(sample_edge + 20);
    ring_read(0, CAPTURE_STATUS, data);
    check(bench::pulse_at(sample_edge + TRIG_OUT_LATENCY) && data[1:0] == 2'(STATE_ARMED), "trig_in_disabled",
          $sformatf("forwarded to trig_out, CAPTURE_STATUS 0x%x", data[3:0]));
    ring_write(0, CAPTURE_CMD, CMD_STOP);
    ring_read(0, CAPTURE_STATUS, data);
    check(data[1:0] == 2'(STATE_STOPPED), "stop_command", $sformatf("CAPTURE_STATUS 0x%x", data[3:0]));

    read_trace_entry(phase_one_entry, entry, status);
    check(entry == bench::trace_value(phase_one_entry) && !status[3], "trace_read_served",
          $sformatf("entry %0d read over the ring equals the stored entry", phase_one_entry));
  endtask

  // RUN: ERRORS
  task automatic run_errors();
    bit reached;
    int trigger_write;
    int mark;
    int uncorrectable_frames;

    program_case(1'b1);
    wait_aligned(200, reached);
    check(reached, "aligned");
    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "capture_stopped");
    check_trigger_result("errors_trigger", trigger_write);

    arm_capture();
    mark = arm_marks[arm_marks.size()-1];
    wait_case_events_done();
    snapshot_lanes();
    bench::check_counters_against_model();
    bench::check_hist_shadow("hist_model", $realtime);
    check_hist_ring_sample("hist_ring", 4);

    bench::analyse_trace(mark, trace_log.size(), 1'b1);
    uncorrectable_frames = 0;
    for (int f = 0; f < frames; f++) begin
      if (frame_status[f][7:4] != 4'd0) begin
        uncorrectable_frames++;
      end
    end
    check(trace_mismatches == 0 && segments.size() >= 2, "trace_across_lock_losses",
          $sformatf("%0d entries equal the model in %0d segments, %0d frames hold an uncorrectable codeword",
                    trace_log.size() - mark, segments.size(), uncorrectable_frames));
    bench::check_segments_against_model("realignments_as_model");
  endtask

  // RUN: LANESTOP
  task automatic run_lanestop();
    bit reached;
    bit lane_seen_down;
    logic [31:0] status;
    logic [31:0] link_count;
    logic [31:0] trigger_address;
    logic [31:0] write_address;
    int realign_frame;
    int mark;

    program_case(1'b1);
    wait_aligned(200, reached);
    check(reached, "aligned");

    lane_seen_down = 1'b0;
    while (lane_word(0) < bench::frame_start_word(24)) begin
      ring_read(0, READ_STATUS, status);
      if (!status[14]) begin
        lane_seen_down = 1'b1;
      end
    end
    check(lane_seen_down, "lane2_lock_lost", "lane_locked of lane 2 seen low in READ_STATUS");
    wait_aligned(100, reached);
    check(reached, "realigned");
    wait_case_events_done();
    snapshot_lanes();
    bench::check_counters_against_model();

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "capture_stopped");
    ring_read(0, TRIGGER_ADDR, trigger_address);
    ring_read(0, WRITE_ADDR, write_address);
    ring_read(0, LINK_COUNT, link_count);
    mark = arm_marks[0];
    bench::analyse_trace(mark, trace_log.size());
    bench::check_trace_addresses("trace_addresses");

    realign_frame = bench::realign_frame_after(0);
    check(trace_mismatches == 0 && segments.size() == 2 && segments[0].frame == 0, "trace",
          $sformatf("%0d entries equal the model in %0d segments, none mixed", trace_log.size() - mark, segments.size()));
    check(segments.size() == 2 && segments[1].frame == realign_frame, "realigned_frame",
          $sformatf("second segment from frame %0d, first frame all lanes output whole %0d",
                    segments.size() == 2 ? segments[1].frame : -1, realign_frame));
    bench::check_segments_against_model("realignments_as_model");
    check(link_count[15:0] == 16'd1, "realignments", $sformatf("LINK_COUNT 0x%08x", link_count));
    check((write_address[10:0] - trigger_address[10:0]) % TRACE_ENTRIES == (params[20][10:0] + 1) % TRACE_ENTRIES &&
          write_symbol[trace_log.size()-1] >= 0 &&
          stored_position[write_symbol[trace_log.size()-1]] -
          stored_position[int'(params[18]) * FRAME_SYMBOLS + int'(params[19])] == int'(params[20][10:0]),
          "trigger_and_stop", $sformatf("TRIGGER_ADDR %0d, WRITE_ADDR %0d", trigger_address[10:0], write_address[10:0]));
    bench::check_hist_shadow("hist_model", $realtime);
  endtask

  // The lanestop run goes on with the lockloss case. Every frame that all
  // lanes received whole ahead of a lock loss must be stored whole, and
  // nothing of the damaged frame, and the link realigns as the model says.
  task automatic run_lockloss();
    bit reached;
    logic [31:0] trigger_address;
    logic [31:0] write_address;
    logic [31:0] state;
    logic [31:0] link_count;
    int count [MAX_FRAMES];
    int mark;
    int last_frame;
    int losses;
    int short_frames;
    int broken_frames;

    program_case(1'b1);
    wait_aligned(200, reached);
    check(reached, "lockloss_aligned");
    wait_case_events_done();
    snapshot_lanes();
    bench::check_counters_against_model();
    bench::check_hist_shadow("lockloss_hist_model", $realtime);

    // The lanes lose lock once more when their files run out, so the count
    // is read in the last whole frame.
    wait_lane_word(0, bench::frame_start_word(frames - 1));
    ring_read(0, LINK_COUNT, link_count);
    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "lockloss_capture_stopped");
    ring_read(0, TRIGGER_ADDR, trigger_address);
    ring_read(0, WRITE_ADDR, write_address);
    ring_read(0, CAPTURE_STATUS, state);
    mark = arm_marks[arm_marks.size()-1];
    bench::analyse_trace(mark, trace_log.size());
    bench::check_trace_addresses("lockloss_trace_addresses");
    check(trace_mismatches == 0, "lockloss_trace",
          $sformatf("%0d entries equal the model in %0d segments, %0d mismatches", trace_log.size() - mark,
                    segments.size(), trace_mismatches));
    bench::check_segments_against_model("lockloss_realignments_as_model");

    // PER LOSS
    for (int f = 0; f < MAX_FRAMES; f++) begin
      count[f] = 0;
    end
    last_frame = -1;
    foreach (write_symbol[i]) begin
      if (i >= mark && write_symbol[i] >= 0) begin
        count[bench::symbol_frame(write_symbol[i])]++;
        last_frame = bench::symbol_frame(write_symbol[i]);
      end
    end
    losses = 0;
    short_frames = 0;
    broken_frames = 0;
    for (int f = 1; f < frames && f <= last_frame; f++) begin
      if (frame_status[f-1][3:0] == 4'hF && frame_status[f][3:0] != 4'hF) begin
        losses++;
        $display("lock loss at frame %0d: %0d of %0d symbols of frame %0d stored, %0d of frame %0d", f,
                 count[f-1], FRAME_STORED, f - 1, count[f], f);
        if (count[f-1] != FRAME_STORED) begin
          short_frames++;
        end
        if (count[f] != 0) begin
          broken_frames++;
        end
      end
    end
    check(losses == LOCKLOSS_LOSSES && short_frames == 0, "lockloss_last_frame_whole",
          $sformatf("%0d of %0d lock losses leave the frame before the damaged one short", short_frames, losses));
    check(losses == LOCKLOSS_LOSSES && broken_frames == 0, "lockloss_break_at_frame_start",
          $sformatf("%0d of %0d damaged frames have symbols stored", broken_frames, losses));
    check(link_count[15:0] == 16'(losses), "lockloss_realignments",
          $sformatf("LINK_COUNT 0x%08x, %0d lock losses", link_count, losses));

    check(trigger_address[10:0] == params[21][10:0], "lockloss_trigger_position",
          $sformatf("TRIGGER_ADDR %0d, model %0d", trigger_address[10:0], params[21]));
    check(write_address[10:0] == params[22][10:0] && (trace_log.size() - mark) % TRACE_ENTRIES == int'(params[22]),
          "lockloss_stop", $sformatf("WRITE_ADDR %0d after %0d writes, model %0d", write_address[10:0],
                                     trace_log.size() - mark, params[22]));
    check(state[3:0] == params[23][3:0], "lockloss_status",
          $sformatf("CAPTURE_STATUS 0x%x, model 0x%x", state[3:0], params[23][3:0]));
  endtask

  // The lanestop run goes on with the twoloss case, in which two lanes lose frame lock two or three
  // frames apart. The frame after the first loss reaches deskew whole in every lane while the second
  // lane's lane_locked is already low, and it must be stored whole.
  task automatic run_twoloss();
    bit reached;
    logic [31:0] link_count;
    logic [31:0] trigger_address;
    logic [31:0] write_address;
    int count [MAX_FRAMES];
    int mark;
    int last_frame;
    int losses;
    int between;
    int short_frames;
    int damaged;
    int read_word;
    string seen;

    replay("twoloss", 1.0);
    program_case(1'b1);
    wait_aligned(200, reached);
    check(reached, "twoloss_aligned");
    wait_case_events_done();
    ring_read(0, LINK_COUNT, link_count);
    read_word = lane_word(0);
    snapshot_lanes();
    bench::check_counters_against_model();

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "twoloss_capture_stopped");
    ring_read(0, TRIGGER_ADDR, trigger_address);
    ring_read(0, WRITE_ADDR, write_address);
    mark = arm_marks[arm_marks.size()-1];
    bench::analyse_trace(mark, trace_log.size());
    check(trace_mismatches == 0 && segments.size() > 0 && segments[0].frame == 0, "twoloss_trace",
          $sformatf("%0d entries equal the model in %0d segments, %0d mismatches", trace_log.size() - mark,
                    segments.size(), trace_mismatches));
    bench::check_segments_against_model("twoloss_realignments_as_model");

    // FRAMES BETWEEN LOSSES
    // The whole frames between two damaged frames that lie at most three frames apart.
    stored_per_frame(mark, count, last_frame);
    losses = 0;
    between = 0;
    short_frames = 0;
    seen = "";
    damaged = -1;
    for (int f = 1; f + 1 < frames; f++) begin
      if (frame_status[f][3:0] != 4'hF) begin
        losses++;
        for (int g = damaged + 1; damaged >= 0 && f - damaged <= 3 && g < f && g <= last_frame; g++) begin
          between++;
          seen = {seen, $sformatf(" %0d (%0d)", g, count[g])};
          if (count[g] != FRAME_STORED) begin
            short_frames++;
          end
        end
        damaged = f;
      end
    end
    check(between == TWOLOSS_BETWEEN && short_frames == 0, "twoloss_frame_between_stored",
          $sformatf("%0d of %0d frames between losses stored short; frame (symbols stored):%s", short_frames, between,
                    seen));
    check(link_count[15:0] == 16'(losses) && read_word < bench::frame_start_word(frames - 1), "twoloss_realignments",
          $sformatf("LINK_COUNT 0x%08x at lane 0 word %0d, %0d frame lock losses", link_count, read_word, losses));
    check(trigger_address[10:0] == params[21][10:0] && write_address[10:0] == params[22][10:0],
          "twoloss_trigger_and_stop", $sformatf("TRIGGER_ADDR %0d, WRITE_ADDR %0d, model %0d and %0d",
                                                trigger_address[10:0], write_address[10:0], params[21], params[22]));
  endtask

  // RUN: RX RESETS
  task automatic run_rx_resets();
    bit reached;
    int tickets[$];
    logic [31:0] data;
    logic [31:0] control;
    logic [31:0] seed;
    logic [31:0] link_before;
    logic [31:0] link_after;
    int mark;
    int corrections_after;
    int reset_frame [4];
    realtime released [4];

    // With correction off the lane's words keep their errors, so its part of
    // each symbol is left out of the trace comparison.
    ring_write(1 + CONTROL_LANE, CONTROL, 32'h0);
    if (counters_expected[4 * CONTROL_LANE] != 32'd0) begin
      lane_masked_from[CONTROL_LANE] = 0.0;
    end
    program_case(1'b0);
    wait_aligned(200, reached);
    check(reached, "aligned");
    mark = arm_marks[0];

    // Lanes 0 and 3 have their recovered clock stopped from four cycles into
    // the reset until after its release, so their core sides see the release
    // long before their rx sides can act on it.
    for (int k = 0; k < 4; k++) begin
      reset_frame[k] = 10 + 14 * k;
      wait_lane_word(0, bench::frame_start_word(reset_frame[k]));
      ring_read(0, LINK_COUNT, link_before);
      rx_rst_n[k] = 1'b0;
      fec_restart(k);
      if (k == 0 || k == 3) begin
        #(CLOCK_STOP_AFTER);
        stop_rx_clock(k);
        #(RESET_LENGTH - CLOCK_STOP_AFTER);
      end else begin
        #(RESET_LENGTH);
      end

      // The requests leave one ring edge ahead of the release, so that their
      // first byte is sampled at the first ring edge after it.
      @(negedge ring_clk);
      tickets.delete();
      tickets.push_back(bench::post_read(1 + k, CONTROL));
      tickets.push_back(bench::post_read(1 + k, SEED));
      @(negedge ring_clk);
      rx_rst_n[k] = 1'b1;
      released[k] = $realtime;
      if (k == 0 || k == 3) begin
        #(CLOCK_STOP_PAST_RELEASE);
        restart_rx_clock(k);
      end
      collect(tickets[0], control);
      collect(tickets[1], seed);
      check(control == ((k == CONTROL_LANE) ? 32'h0 : params[28]) && seed[22:0] == params[2 + k][22:0],
            $sformatf("lane%0d_access_after_reset", k), $sformatf("CONTROL 0x%x, SEED 0x%06x", control, seed));

      wait_aligned(200, reached);
      ring_read(0, LINK_COUNT, link_after);
      check(reached && link_after[15:0] == link_before[15:0] + 16'd1, $sformatf("lane%0d_realigned", k),
            $sformatf("realignments %0d to %0d", link_before[15:0], link_after[15:0]));
    end

    wait_lane_word(0, bench::frame_start_word(frames - 3));
    snapshot_lanes();
    corrections_after = 0;
    for (int f = 0; f < frames; f++) begin
      if (bench::frame_start_word(f) > released[CONTROL_LANE] && frame_status[f][8 + CONTROL_LANE]) begin
        corrections_after++;
      end
    end
    check(lane_corrected[CONTROL_LANE] == 32'd0, "correction_stays_disabled",
          $sformatf("lane %0d CORRECTED %0d with %0d frames to correct after its reset", CONTROL_LANE,
                    lane_corrected[CONTROL_LANE], corrections_after));
    for (int k = 0; k < 4; k++) begin
      check(lane_drops[k][31:16] == 16'd0, $sformatf("lane%0d_no_overflow", k), $sformatf("DROPS 0x%08x", lane_drops[k]));
    end
    bench::check_hist_after_resets("hist_after_resets", reset_frame, CONTROL_LANE);

    bench::analyse_trace(mark, trace_log.size());
    bench::check_trace_addresses("trace_addresses");
    check(trace_mismatches == 0 && segments.size() == 5, "trace_after_resets",
          $sformatf("%0d entries equal the model in %0d segments, no stale word", trace_log.size() - mark,
                    segments.size()));
    for (int k = 0; k < 4 && segments.size() == 5; k++) begin
      check(trace_log[segments[k+1].write].stamp > released[k], $sformatf("lane%0d_resumed", k),
            $sformatf("realigned on frame %0d", segments[k+1].frame));
    end
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    bit reached;
    int tickets[$];
    logic [31:0] data;
    logic [31:0] state;
    logic [31:0] status;
    logic [31:0] drops_before [4];
    logic [63:0] value;
    logic [127:0] entry;
    realtime issued;
    realtime answered;
    realtime released;
    int first_mark;
    int writes_at_reset;
    int writes_at_rearm;
    int am_frame;
    realtime am_written;

    program_case(1'b0);
    collect(bench::post_write(0, CAPTURE_CFG, 32'h7FF), data);
    collect(bench::post_sync_comparator(), data);
    wait_aligned(200, reached);
    check(reached, "aligned");
    first_mark = arm_marks[0];

    wait_lane_word(0, bench::frame_start_word(12));
    snapshot_lanes();
    for (int k = 0; k < 4; k++) begin
      drops_before[k] = lane_drops[k];
    end

    core_rst_n = 1'b0;
    writes_at_reset = trace_log.size();
    #(RESET_LENGTH);
    @(negedge ring_clk);
    tickets.push_back(bench::post_read(0, CAPTURE_STATUS));
    tickets.push_back(bench::post_write(0, TRACE_READ, 32'd3));
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    released = $realtime;
    trig_in = 1'b1;
    @(negedge core_clk);
    trig_in = 1'b0;
    collect(tickets[0], state);
    collect(tickets[1], data);
    check(state[1:0] == 2'(STATE_IDLE), "capture_idle_after_reset", $sformatf("CAPTURE_STATUS 0x%x", state[3:0]));
    poll_top(READ_STATUS, 32'h1, 32'h0, 20, status, reached);
    check(reached && !status[3], "trace_read_served_after_reset", $sformatf("READ_STATUS 0x%08x", status));
    read_hist_word(0, 0, value, status, issued, answered);
    check(value == 64'd0 && bench::find_hist_clear(0, released) > 0.0 && bench::find_hist_clear(0, released) < answered,
          "hist_read_waits_for_clear", $sformatf("0x%016x", value));
    for (int k = 0; k < 4; k++) begin
      check(bench::find_hist_clear(k, released) > 0.0, $sformatf("lane%0d_hist_cleared", k), "128 words written with zero");
    end
    ring_read(0, CAPTURE_STATUS, state);
    check(state[1:0] == 2'(STATE_IDLE), "trig_in_after_reset_ignored", $sformatf("CAPTURE_STATUS 0x%x", state[3:0]));

    wait_aligned(200, reached);
    check(reached, "realigned");
    writes_at_rearm = trace_log.size();
    check(writes_at_rearm == writes_at_reset, "no_writes_while_idle",
          $sformatf("%0d trace writes between the reset and the new arm", writes_at_rearm - writes_at_reset));
    arm_capture();
    wait_lane_word(0, bench::frame_start_word(frames - 20));

    snapshot_lanes();
    for (int k = 0; k < 4; k++) begin
      check(lane_drops[k][15:0] == drops_before[k][15:0], $sformatf("lane%0d_kept_lock", k),
            $sformatf("lock losses %0d before, %0d after", drops_before[k][15:0], lane_drops[k][15:0]));
    end

    bench::analyse_trace(first_mark, writes_at_reset);
    check(trace_mismatches == 0 && segments.size() == 1, "trace_before_reset",
          $sformatf("%0d entries equal the model", writes_at_reset - first_mark));
    bench::analyse_trace(writes_at_rearm, trace_log.size(), 1'b1);
    check(trace_mismatches == 0 && segments.size() == 1, "trace_after_rearm",
          $sformatf("%0d entries equal the model, no word from before the reset", trace_log.size() - writes_at_rearm));
    bench::check_pulses_against_writes("comparator_restored", writes_at_rearm, trace_log.size(), MATCH_SYNC_WORD);
    bench::check_trace_addresses("trace_addresses");

    // RESET BEHIND AN AM
    // The second core reset starts 2 ns after lane 1 writes the AM of a frame and lasts 165 ns.
    // A lane FIFO that kept its words through the reset would present that AM while the other
    // lanes' AMs of the next frame are due, and deskew would join the two frames.
    am_frame = first_frame_after(lane_word(0) + 200);
    am_written = g_lane[1].u_clock.rise_time(longint'(bench::frame_start_word(am_frame) + int'(params[7]) - int'(params[6])
                                                      + AM_AFTER_LOCK - 1 + (params[11] >= 32'd13 ? 1 : 0)));
    check(am_frame > 0 && am_frame + 4 < frames && am_written > $realtime, "reset_behind_am_in_time",
          $sformatf("frame %0d", am_frame));
    #(am_written - $realtime + 2.0);
    core_rst_n = 1'b0;
    #(165.0);
    core_rst_n = 1'b1;
    wait_aligned(200, reached);
    wait_lane_word(0, bench::frame_start_word(am_frame + 4));
    ring_read(0, LINK_COUNT, data);
    check(reached && data == 32'd0, "nothing_kept_behind_am",
          $sformatf("LINK_COUNT 0x%08x after the reset behind lane 1's AM of frame %0d", data, am_frame));
  endtask

  // RUN: CORE RESET ACROSS RING REQUESTS
  // After the core_reset run, core_rst_n falls at a swept offset after the ring drives the first
  // byte of a request to the top, so that the reset meets the request on each step of its way
  // into the core. Trace reads, histogram reads, arm commands and allocation writes are cut.

  // LINE REPLAY
  // The case runs out during the sweeps, so each lane jumps from its own start of frame
  // replay_last back to that of replay_first, which keeps the link and its corrected symbols
  // coming. The frames in between are whole in every lane.
  bit replay_on = 1'b0;
  int replay_first = 0;
  int replay_last = 0;

  task automatic skip_lane(int lane, int count);
    case (lane)
      0: g_lane[0].u_phy.skip(count);
      1: g_lane[1].u_phy.skip(count);
      2: g_lane[2].u_phy.skip(count);
      default: g_lane[3].u_phy.skip(count);
    endcase
  endtask

  always @(posedge core_clk) begin
    if (replay_on) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_word(k) == bench::frame_start_word(replay_last) + int'(params[6 + k]) - int'(params[6])) begin
          skip_lane(k, bench::frame_start_word(replay_first) - bench::frame_start_word(replay_last));
        end
      end
    end
  end

  // CUT POINTS
  // The reset is placed 0.1 ns after the swept offset so that it never meets a ring edge.
  // Histogram reads and arms are cut at every other point of the trace reads, and allocation
  // writes, which wait for an ACT, at every sixth, to keep the run short.
  localparam int CUT_POINTS = 55;
  localparam realtime CUT_STEP = 2.0;
  localparam int CUT_THIN_POINTS = 28;
  localparam realtime CUT_THIN_STEP = 4.0;
  localparam realtime CUT_ALLOC_STEP = 12.0;
  localparam realtime CUT_EDGE_CLEARANCE = 0.1;
  localparam int CUT_ALLOC_VC = 9;          // a VC that the case never allocates
  localparam int CUT_ALLOC_SLOT = 20;
  localparam realtime CUT_ALLOC_WAIT = 3000.0;

  int cut_launch_faults = 0;

  function automatic realtime cut_hold(int point);
    return 60.0 + real'((point * 37) % 101);
  endfunction

  // The ring master is idle at the falling edge, so the packet's first byte is driven at the
  // next rising edge.
  task automatic write_across_reset(logic [7:0] address, logic [31:0] data, realtime offset, realtime hold,
                                    output realtime first_byte, output realtime asserted);
    int ticket;
    logic [31:0] echo;
    @(negedge ring_clk);
    ticket = bench::post_write(0, address, data);
    first_byte = $realtime + 0.5 * RING_PERIOD;
    #(0.5 * RING_PERIOD + 0.5 * CUT_EDGE_CLEARANCE);
    if (!ring_in_valid || ring_in_data != {4'b0000, 2'b00, RING_OP_WRITE}) begin
      cut_launch_faults++;
      fail("cut_first_byte", $sformatf("write to 0x%02x did not leave at %0.1f ns", address, first_byte));
    end
    #(offset + 0.5 * CUT_EDGE_CLEARANCE);
    core_rst_n = 1'b0;
    asserted = $realtime;
    #(hold);
    core_rst_n = 1'b1;
    collect(ticket, echo);
  endtask

  task automatic read_trace_data(output logic [127:0] data);
    int tickets [4];
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      tickets[i] = bench::post_read(0, TRACE_DATA0 + 8'(i));
    end
    for (int i = 0; i < 4; i++) begin
      collect(tickets[i], word);
      data[32*i +: 32] = word;
    end
  endtask

  // TRACE READS
  // Entries A and B alternate, so that every cut read asks for the entry that TRACE_DATA does
  // not hold, and follows a served read with bit 3 clear.
  task automatic cut_trace_reads(int entry_a, int entry_b);
    logic [127:0] value [2];
    logic [127:0] data;
    logic [31:0] status;
    realtime first_byte;
    realtime asserted;
    bit idle;
    int held;
    int wanted;
    int served;
    int refused;
    int stale;
    int wrong;

    value[0] = bench::trace_value(entry_a);
    value[1] = bench::trace_value(entry_b);
    check(value[0] != value[1], "cut_trace_entries", $sformatf("entries %0d and %0d differ", entry_a, entry_b));
    read_trace_entry(entry_a, data, status);
    check(data == value[0] && !status[3], "cut_trace_first_read", $sformatf("entry %0d served", entry_a));
    held = 0;

    served = 0;
    refused = 0;
    stale = 0;
    wrong = 0;
    for (int i = 0; i < CUT_POINTS; i++) begin
      wanted = 1 - held;
      write_across_reset(TRACE_READ, 32'(wanted ? entry_b : entry_a), CUT_STEP * i, cut_hold(i), first_byte,
                         asserted);
      poll_top(READ_STATUS, 32'h1, 32'h0, 20, status, idle);
      read_trace_data(data);
      if (idle && data == value[wanted] && !status[3]) begin
        served++;
        held = wanted;
      end else if (idle && data == value[held] && status[3]) begin
        refused++;
      end else if (idle && data == value[held] && !status[3]) begin
        stale++;
        $display("  trace_read_cut: reset %0.0f ns after the first byte, held %0.0f ns: TRACE_DATA still holds entry %0d, READ_STATUS 0x%08x",
                 CUT_STEP * i, cut_hold(i), held ? entry_b : entry_a, status);
      end else begin
        wrong++;
        $display("  trace_read_cut: reset %0.0f ns after the first byte: TRACE_DATA %032x, READ_STATUS 0x%08x after the polls",
                 CUT_STEP * i, data, status);
      end

      // A refusal leaves bit 3 set, and the next cut must follow a served read.
      if (status[3]) begin
        read_trace_entry(wanted ? entry_b : entry_a, data, status);
        if (data == value[wanted] && !status[3]) begin
          held = wanted;
        end else begin
          wrong++;
          $display("  trace_read_cut: read of entry %0d after a refusal not served", wanted ? entry_b : entry_a);
        end
      end
    end
    check(stale == 0 && wrong == 0 && cut_launch_faults == 0, "trace_read_cut",
          $sformatf("%0d reads cut at 0 to %0.0f ns: %0d served after the reset, %0d refused, %0d with the previous entry, %0d wrong",
                    CUT_POINTS, CUT_STEP * (CUT_POINTS - 1), served, refused, stale, wrong));
  endtask

  // HISTOGRAM READS
  // Each cut read asks for a word from 99 to 127, which holds positions that no event reaches,
  // right after a read of a word that an event has counted since the last clear.
  task automatic wait_counted_word(realtime after, output int lane, output int word, output bit found);
    found = 1'b0;
    for (int n = 0; n < 4000 && !found; n++) begin
      @(posedge core_clk);
      for (int i = hist_log.size() - 1; i >= 0 && hist_log[i].stamp > after && !found; i--) begin
        if (hist_log[i].data != 64'd0 && hist_log[i].word < 7'd99) begin
          lane = hist_log[i].lane;
          word = int'(hist_log[i].word);
          found = 1'b1;
        end
      end
    end
  endtask

  task automatic cut_hist_reads(int points, realtime step);
    logic [63:0] previous;
    logic [63:0] value;
    int tickets [2];
    logic [31:0] status;
    logic [31:0] data;
    realtime first_byte;
    realtime asserted;
    realtime issued;
    realtime answered;
    realtime released;
    bit found;
    bit idle;
    int lane;
    int word;
    int zero;
    int stale;
    int wrong;

    zero = 0;
    stale = 0;
    wrong = 0;
    released = $realtime;
    for (int i = 0; i < points; i++) begin
      wait_counted_word(released, lane, word, found);
      read_hist_word(lane, word, previous, status, issued, answered);
      if (!found || previous == 64'd0 || !bench::hist_value_held(lane, word, previous, issued, answered)) begin
        wrong++;
        $display("  hist_read_cut: no counted word to read ahead of the cut (lane %0d word %0d read 0x%016x)",
                 lane, word, previous);
      end

      write_across_reset(HIST_READ, {22'd0, 2'(i % 4), 1'b0, 7'(99 + (11 * i) % 29)}, step * i, cut_hold(i),
                         first_byte, asserted);
      released = $realtime;
      poll_top(READ_STATUS, 32'h2, 32'h0, 40, status, idle);
      tickets[0] = bench::post_read(0, HIST_DATA0);
      tickets[1] = bench::post_read(0, HIST_DATA1);
      collect(tickets[0], data);
      value[31:0] = data;
      collect(tickets[1], data);
      value[63:32] = data;
      if (idle && value == 64'd0) begin
        zero++;
      end else if (idle && value == previous) begin
        stale++;
        $display("  hist_read_cut: reset %0.0f ns after the first byte, held %0.0f ns: lane %0d word %0d read 0x%016x, the previous word's data",
                 step * i, cut_hold(i), i % 4, 99 + (11 * i) % 29, value);
      end else begin
        wrong++;
        $display("  hist_read_cut: reset %0.0f ns after the first byte: lane %0d word %0d read 0x%016x, READ_STATUS 0x%08x after the polls",
                 step * i, i % 4, 99 + (11 * i) % 29, value, status);
      end
    end
    check(stale == 0 && wrong == 0 && cut_launch_faults == 0, "hist_read_cut",
          $sformatf("%0d reads cut at 0 to %0.0f ns: %0d zero after the clear, %0d with the previous word, %0d wrong",
                    points, step * (points - 1), zero, stale, wrong));
  endtask

  // ARM COMMANDS
  // A command that the core ran before the reset is undone by it, so only a cut command that
  // runs after the reset shows in CAPTURE_STATUS. An arm that ran before shows as trace writes
  // from entry 0 ahead of the reset, if the link was aligned long enough for a symbol to be
  // stored. A reset that falls before the core can run the command, by the delay measured from
  // an uncut arm, must leave the capture ARMED.
  task automatic measure_arm_delay(output realtime delay);
    int ticket;
    int mark;
    logic [31:0] data;
    realtime first_byte;
    realtime stored;

    // An arm runs at least one cycle ahead of the symbol that its capture stores first, and
    // the earliest of three uncut arms comes nearest to its run.
    delay = 1.0e9;
    for (int n = 0; n < 3; n++) begin
      @(negedge ring_clk);
      mark = trace_log.size();
      arm_marks.push_back(mark);
      ticket = bench::post_write(0, CAPTURE_CMD, CMD_ARM);
      first_byte = $realtime + 0.5 * RING_PERIOD;
      collect(ticket, data);
      while (trace_log.size() == mark && $realtime < first_byte + 1000.0) begin
        @(posedge core_clk);
      end
      stored = (trace_log.size() > mark && trace_log[mark].entry == 0) ? trace_log[mark].stamp - first_byte : 1.0e9;
      if (stored - (STORE_LATENCY + 1) * core_period < delay) begin
        delay = stored - (STORE_LATENCY + 1) * core_period;
      end
      ring_write(0, CAPTURE_CMD, CMD_STOP);
    end
    check(delay < 1000.0, "cut_arm_delay", $sformatf("an uncut arm runs %0.1f ns or less after its first byte", delay));
  endtask

  function automatic int writes_between(realtime first, realtime last);
    int count;
    count = 0;
    for (int i = trace_log.size() - 1; i >= 0 && trace_log[i].stamp > first; i--) begin
      if (trace_log[i].stamp < last) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic cut_arm_commands(int points, realtime step, realtime delay);
    realtime first_byte;
    realtime asserted;
    realtime bound;
    bit armed;
    int armed_after;
    int ran_before;
    int unseen;
    int lost;

    // Symbols can be two cycles apart, so the arm may run up to 2 ns before the measured
    // delay says.
    bound = delay - 2.0;
    armed_after = 0;
    ran_before = 0;
    unseen = 0;
    lost = 0;
    for (int i = 0; i < points; i++) begin
      arm_marks.push_back(trace_log.size());
      write_across_reset(CAPTURE_CMD, CMD_ARM, step * i, cut_hold(i), first_byte, asserted);
      wait_capture_state(STATE_ARMED, 6, armed);
      if (armed) begin
        armed_after++;
        ring_write(0, CAPTURE_CMD, CMD_STOP);
      end else if (writes_between(first_byte, asserted) > 0) begin
        ran_before++;
      end else if (asserted - first_byte < bound) begin
        lost++;
        $display("  arm_cut: reset %0.0f ns after the first byte, held %0.0f ns: the arm was lost",
                 step * i, cut_hold(i));
      end else begin
        unseen++;
      end
    end
    check(lost == 0 && cut_launch_faults == 0, "arm_cut",
          $sformatf("%0d arms cut at 0 to %0.0f ns: %0d ARMED after the reset, %0d ran before it, %0d not seen either way (reset after %0.0f ns), %0d lost",
                    points, step * (points - 1), armed_after, ran_before, unseen, bound, lost));
  endtask

  // ALLOCATION WRITES
  // ALLOC_WRITE cannot be read back. A comparator on VC CUT_ALLOC_VC pulses trig_out once the
  // slot's allocation is active, which takes the next MTP header with ACT after the link
  // realigns. A core reset clears both tables, so only writes cut before the core can run them
  // are judged.
  task automatic cut_alloc_writes(realtime step, realtime delay);
    realtime first_byte;
    realtime asserted;
    realtime bound;
    int points;
    int effective;
    int lost;
    longint released;

    bound = delay - 2.0;
    points = 0;
    effective = 0;
    lost = 0;
    for (int i = 0; step * i < bound; i++) begin
      points++;
      write_across_reset(ALLOC_WRITE, {18'd0, 6'(CUT_ALLOC_VC), 2'b00, 6'(CUT_ALLOC_SLOT)}, step * i, cut_hold(i),
                         first_byte, asserted);
      released = bench::core_now();
      while (bench::pulses_between(released, bench::core_now()) == 0 && $realtime < asserted + CUT_ALLOC_WAIT) begin
        @(posedge core_clk);
      end
      if (bench::pulses_between(released, bench::core_now()) > 0) begin
        effective++;
      end else begin
        lost++;
        $display("  alloc_cut: reset %0.0f ns after the first byte, held %0.0f ns: no symbol of VC %0d within %0.0f ns",
                 step * i, cut_hold(i), CUT_ALLOC_VC, CUT_ALLOC_WAIT);
      end
    end
    check(points > 0 && lost == 0 && cut_launch_faults == 0, "alloc_cut",
          $sformatf("%0d allocation writes cut at 0 to %0.0f ns: %0d took effect after the reset, %0d lost",
                    points, step * (points - 1), effective, lost));
  endtask

  task automatic run_core_reset_cuts();
    bit reached;
    int restart;
    int tickets[$];
    int mark;
    logic [31:0] data;
    realtime delay;

    // LINE RESTART
    // The case has run out by now. Every lane moves back by the same number of words, which
    // keeps the skew, to three frames ahead of the replay, and locks again there.
    replay_first = 92;
    replay_last = 108;
    @(posedge core_clk);
    restart = bench::frame_start_word(replay_first - 3) - lane_word(0);
    for (int k = 0; k < 4; k++) begin
      skip_lane(k, restart);
    end
    replay_on = 1'b1;

    // STOPPED CAPTURE
    ring_write(0, TRIG_BASE, 32'd0);
    wait_ring_cycles(40);
    wait_aligned(200, reached);
    check(reached, "cut_aligned");
    arm_capture();
    mark = arm_marks[arm_marks.size()-1];
    while (trace_log.size() - mark < 16) begin
      @(posedge core_clk);
    end
    ring_write(0, CAPTURE_CMD, CMD_STOP);
    wait_capture_state(STATE_STOPPED, 10, reached);
    check(reached, "cut_capture_stopped");

    cut_trace_reads(5, 6);
    cut_hist_reads(CUT_THIN_POINTS, CUT_THIN_STEP);

    // ARMS AND ALLOCATIONS
    // Comparator 0 looks for any data symbol of the test VC, with no mask.
    for (int i = 1; i < 9; i++) begin
      tickets.push_back(bench::post_write(0, TRIG_BASE + 8'(i), 32'd0));
    end
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    wait_aligned(200, reached);
    measure_arm_delay(delay);
    cut_arm_commands(CUT_THIN_POINTS, CUT_THIN_STEP, delay);
    ring_write(0, TRIG_BASE, {18'd0, 6'(CUT_ALLOC_VC), 5'd0, 2'd3, 1'b1});
    wait_ring_cycles(40);
    cut_alloc_writes(CUT_ALLOC_STEP, delay);
    replay_on = 1'b0;
  endtask

  // RUN: RING RESET
  task automatic run_ring_reset();
    bit reached;
    int tickets[$];
    int dropped;
    int mark;
    int lane_differs;
    int lane_compared;
    int seeded;
    logic [31:0] data;
    logic [31:0] link_before;
    logic [31:0] link_after;
    logic [31:0] status;
    logic [31:0] corrected_before;
    int corrections_after;
    realtime released;
    longint sample_edge;

    lane_masked_from[CONTROL_LANE] = 0.0;
    program_case(1'b0);
    tickets.push_back(bench::post_write(0, CAPTURE_CFG, CFG_TRIG_OUT_FORWARD | 32'h123));
    tickets.push_back(bench::post_write(0, TRIG_BASE + 8'd1, 32'hA5A5_0001));
    tickets.push_back(bench::post_write(1 + CONTROL_LANE, CONTROL, 32'h0));
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    wait_aligned(200, reached);
    check(reached, "aligned");
    mark = arm_marks[0];
    seeded = 0;
    for (int k = 0; k < 4; k++) begin
      if (params[2 + k][22:0] != bench::seed_default(k)) begin
        seeded++;
      end
    end
    check(seeded > 0, "case_seed_programmed", $sformatf("%0d lanes on a programmed seed", seeded));

    wait_ring_cycles(40);
    sample_edge = bench::core_now() + 4;
    pulse_trig_in(sample_edge);
    wait_core_edge(sample_edge + 8);
    check(bench::pulse_at(sample_edge + TRIG_OUT_LATENCY), "forward_before_reset", "trig_in forwarded to trig_out");
    ring_read(0, LINK_COUNT, link_before);
    snapshot_lanes();
    corrected_before = lane_corrected[CONTROL_LANE];
    check(corrected_before == 32'd0, "correction_disabled_before_reset",
          $sformatf("lane %0d CORRECTED %0d", CONTROL_LANE, corrected_before));

    // A read in flight when the reset asserts is dropped.
    wait_lane_word(0, bench::frame_start_word(20));
    @(negedge ring_clk);
    tickets.delete();
    tickets.push_back(ring_requests::post(3'd4, RING_OP_READ, LANE_INFO, 32'd0));
    wait_ring_cycles(8);
    ring_rst_n = 1'b0;
    dropped = u_ring.dropped_by_reset;
    #(RESET_LENGTH);

    // A packet whose first byte is sampled at the first edge after the
    // release has no idle cycle ahead of it and must be dropped. The one
    // after the next idle cycle is answered.
    u_ring.idle_after_reset = 0;
    @(negedge ring_clk);
    tickets.push_back(ring_requests::post(3'd0, RING_OP_READ, CAPTURE_CFG, 32'd0, 1'b0, 6, 0, 1'b1));
    tickets.push_back(ring_requests::post(3'd0, RING_OP_READ, TOP_INFO, 32'd0, 1'b0, 6, 1, 1'b0));
    u_ring.send_in_reset = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.send_in_reset = 1'b0;
    released = $realtime;
    for (int k = 0; k < 4; k++) begin
      if (params[2 + k][22:0] != bench::seed_default(k)) begin
        lane_masked_from[k] = released;
      end
    end
    foreach (tickets[i]) begin
      collect_any(tickets[i], data, status[0]);
      if (i == 2) begin
        check(!status[0] && data == (32'h5041_0000 | params[27]), "first_packet_answered",
              $sformatf("TOP_INFO 0x%08x", data));
      end
    end
    check(u_ring.dropped_by_reset == dropped + 1, "packet_in_flight_dropped",
          $sformatf("%0d requests dropped", u_ring.dropped_by_reset - dropped));
    u_ring.idle_after_reset = 2;

    ring_read(0, CAPTURE_CFG, data);
    check(data == 32'd0, "capture_cfg_default", $sformatf("0x%08x", data));
    ring_read(0, TRIG_BASE + 8'd1, data);
    check(data == 32'd0, "pattern_default", $sformatf("0x%08x", data));
    for (int k = 0; k < 4; k++) begin
      ring_read(1 + k, SEED, data);
      check(data[22:0] == bench::seed_default(k), $sformatf("lane%0d_seed_default", k), $sformatf("0x%06x", data));
      ring_read(1 + k, CONTROL, data);
      check(data == 32'h1, $sformatf("lane%0d_control_default", k), $sformatf("0x%08x", data));
    end
    ring_read(0, READ_STATUS, status);
    check(status[11:8] == 4'hF && status[16], "lanes_stay_ready", $sformatf("READ_STATUS 0x%08x", status));

    wait_ring_cycles(50);
    sample_edge = bench::core_now() + 4;
    pulse_trig_in(sample_edge);
    wait_core_edge(sample_edge + 12);
    check(bench::pulses_between(sample_edge, sample_edge + 12) == 0, "core_copy_default", "trig_in no longer forwarded");

    wait_lane_word(0, bench::frame_start_word(frames - 12));
    snapshot_lanes();
    corrections_after = 0;
    for (int f = 0; f < frames - 14; f++) begin
      if (bench::frame_start_word(f) > released + 2 * FRAME_WORDS && frame_status[f][8 + CONTROL_LANE]) begin
        corrections_after++;
      end
    end
    check(corrections_after == 0 || lane_corrected[CONTROL_LANE] != 32'd0, "correction_default",
          $sformatf("lane %0d CORRECTED %0d after the reset, %0d frames to correct", CONTROL_LANE,
                    lane_corrected[CONTROL_LANE], corrections_after));
    ring_read(0, LINK_COUNT, link_after);
    check(link_after[15:0] == link_before[15:0], "no_realignment",
          $sformatf("realignments %0d before, %0d after", link_before[15:0], link_after[15:0]));
    bench::analyse_trace(mark, trace_log.size());
    check(trace_mismatches == 0 && segments.size() == 1, "trace_untouched",
          $sformatf("%0d entries equal the model in one segment, seeded lanes compared up to the reset",
                    trace_log.size() - mark));

    // A lane that returns to its default seed descrambles every data word
    // differently from the model once the copy has landed.
    for (int k = 0; k < 4; k++) begin
      if (params[2 + k][22:0] != bench::seed_default(k)) begin
        lane_differs = 0;
        lane_compared = 0;
        for (int i = mark; i < trace_log.size(); i++) begin
          if (write_symbol[i] >= 0 && trace_log[i].stamp > released + 3.0 * FRAME_WORDS * core_period &&
              symbols[write_symbol[i]][129:128] == 2'd0) begin
            lane_compared++;
            if (trace_log[i].data[32*k +: 32] != symbols[write_symbol[i]][32*k +: 32]) begin
              lane_differs++;
            end
          end
        end
        check(lane_compared > 100 && lane_differs == lane_compared, $sformatf("lane%0d_rx_copy_default", k),
              $sformatf("%0d of %0d data words descrambled with the default seed", lane_differs, lane_compared));
      end
    end
  endtask

  // RUN: OVERLAP
  // Rx resets that end while ring_rst_n is still low, five times: every lane for a short hold
  // and for six frames, then lane 0 alone twice and lane 1 alone once. A held lane's FIFOs take
  // nothing until the copy of the configuration lands, so the link realigns on the first frame
  // whose AM every lane takes.
  task automatic hold_lanes(int assert_word, logic [31:0] offsets, logic [3:0] held, output realtime asserted);
    check(lane_word(0) < assert_word, "hold_in_time", $sformatf("lane 0 at word %0d, resets due at %0d", lane_word(0),
                                                                assert_word));
    wait_lane_word(0, assert_word);
    ring_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~held;
    asserted = $realtime;

    // A buffer write already on its way at the assertion still lands.
    #(2.0 * rx_period[0]);
    for (int k = 0; k < 4; k++) begin
      if (held[k]) begin
        fec_restart(k);
      end
    end

    // Each lane is released just after the edge before the one that drives its release word.
    for (int step = 0; step < 4; step++) begin
      int lane;
      lane = -1;
      for (int k = 0; k < 4; k++) begin
        if (!rx_rst_n[k] && (lane < 0 || offsets[8*k +: 8] < offsets[8*lane +: 8])) begin
          lane = k;
        end
      end
      if (lane >= 0) begin
        while (lane_word(lane) < assert_word + int'(offsets[8*lane +: 8])) begin
          #(0.1);
        end
        rx_rst_n[lane] = 1'b1;
      end
    end
  endtask

  function automatic int first_frame_after(int word);
    for (int f = 0; f < frames; f++) begin
      if (bench::frame_start_word(f) > word && frame_status[f][3:0] == 4'hF) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int presented_after(int word);
    for (int f = 0; f < frames; f++) begin
      if (bench::frame_start_word(f) > word && frame_status[f][12]) begin
        return f;
      end
    end
    return -1;
  endfunction

  // The ring reset ends at the negative edge after which the held lane's copy lands between earliest
  // and latest rx cycles after lane 0 writes the AM of the frame.
  task automatic release_ring_aimed(int frame_number, bit first_after_lock, int earliest, int latest, int lane,
                                    output realtime released);
    realtime am;
    realtime release_edge;
    realtime landing;
    int latency;
    int offset;
    latency = AM_AFTER_LOCK - (first_after_lock ? 0 : 1) + (params[10] >= 32'd13 ? 1 : 0);
    am = g_lane[0].u_clock.rise_time(longint'(bench::frame_start_word(frame_number) + latency));
    released = -1.0;
    for (int i = -12; i < 8 && released < 0.0; i++) begin
      release_edge = u_ring_clock.rise_time(u_ring_clock.rise_index(am) + i) + 0.5 * RING_PERIOD;
      case (lane)
        1: landing = g_lane[1].u_clock.rise_time(g_lane[1].u_clock.rise_index(release_edge + 2.5 * RING_PERIOD) + 3);
        2: landing = g_lane[2].u_clock.rise_time(g_lane[2].u_clock.rise_index(release_edge + 2.5 * RING_PERIOD) + 3);
        default: landing = g_lane[0].u_clock.rise_time(g_lane[0].u_clock.rise_index(release_edge + 2.5 * RING_PERIOD) + 3);
      endcase
      offset = int'((landing - am) / rx_period[0]);
      if (offset >= earliest && offset <= latest) begin
        released = release_edge;
      end
    end
    if (released < $realtime) begin
      fail("overlap_aim", $sformatf("no ring edge ahead for frame %0d", frame_number));
      released = $realtime + 1.0;
    end
    $display("overlap aim: frame %0d, lane %0d copy due %0d rx cycles after lane 0's AM", frame_number, lane, offset);
    #(released - $realtime);
    ring_rst_n = 1'b1;
  endtask

  task automatic run_overlap();
    bit reached;
    logic [31:0] link_count;
    int mark;
    int short_frame;
    int long_frame;
    int lone_frame [3];
    int held_writes;
    realtime asserted [5];
    realtime released [5];

    program_case(1'b0);
    wait_aligned(200, reached);
    check(reached, "aligned");
    mark = arm_marks[0];

    // SHORT HOLD
    // The copy lands after lane 0 has written the AM of its first frame and before the other
    // lanes, which start later, have written theirs.
    hold_lanes(int'(params[31][15:0]), params[29], 4'b1111, asserted[0]);
    short_frame = first_frame_after(int'(params[31][15:0]));
    release_ring_aimed(short_frame, 1'b1, SHORT_HOLD_EARLIEST, SHORT_HOLD_LATEST, 0, released[0]);
    wait_aligned(200, reached);
    check(reached, "aligned_after_short_hold");
    snapshot_lanes();
    for (int k = 0; k < 4; k++) begin
      check(lane_drops[k] == 32'd0, $sformatf("lane%0d_nothing_dropped", k),
            $sformatf("DROPS 0x%08x, words refused before the copy landed", lane_drops[k]));
    end

    // LONG HOLD
    hold_lanes(int'(params[31][31:16]), params[30], 4'b1111, asserted[1]);
    long_frame = first_frame_after(int'(params[31][31:16]));
    wait_lane_word(0, bench::frame_start_word(long_frame + OVERLAP_RING_FRAMES));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    released[1] = $realtime;
    wait_aligned(200, reached);
    check(reached, "aligned_after_long_hold");

    // LANE 0 ALONE
    // First the copy lands 12 to 21 rx cycles ahead of lane 0's AM of the aimed frame, and then
    // 1 to 6 ahead, where lane 0's first word after the landing is that AM and becomes the gap
    // word. A lane that kept its first words would show an older AM within the deskew hold of the
    // other lanes' AMs.
    for (int h = 0; h < 2; h++) begin
      hold_lanes(int'(params[132 + 3*h]), {24'd0, params[133 + 3*h][7:0]}, 4'b0001, asserted[2 + h]);
      lone_frame[h] = int'(params[134 + 3*h]);
      release_ring_aimed(lone_frame[h], 1'b0, h ? AM_LOST_EARLIEST : AM_TAKEN_EARLIEST,
                         h ? AM_LOST_LATEST : AM_TAKEN_LATEST, 0, released[2 + h]);
      wait_aligned(200, reached);
      check(reached, $sformatf("aligned_after_lane0_hold%0d", h));
    end

    // LANE 1 ALONE
    // Lane 1 starts 22 words behind lane 0. The copy lands 6 to 12 rx cycles after lane 0 writes
    // its AM of the aimed frame, and ahead of lane 1's. Lane 1 is not ready when lane 0's AM
    // reaches deskew, so that AM is discarded and the link aligns on the next frame. A lane that
    // reported ready before its copy landed would have lane 0's AM held until lane 1's arrives.
    hold_lanes(int'(params[138]), {16'd0, params[139][7:0], 8'd0}, 4'b0010, asserted[4]);
    lone_frame[2] = int'(params[140]);
    release_ring_aimed(lone_frame[2], 1'b0, LANE1_ALONE_EARLIEST, LANE1_ALONE_LATEST, 1, released[4]);
    wait_aligned(200, reached);
    check(reached, "aligned_after_lane1_hold");
    ring_read(0, LINK_COUNT, link_count);
    check(link_count[15:0] == 16'd5, "realignments", $sformatf("LINK_COUNT 0x%08x, one at each hold", link_count));

    wait_case_events_done();
    snapshot_lanes();
    bench::check_counters_against_model();
    bench::check_hist_shadow("hist_model", $realtime);

    // TRACE
    // Nothing is stored while a lane is held, and each hold ends in a segment that starts on the
    // first frame that the model presents after it.
    held_writes = 0;
    foreach (trace_log[i]) begin
      for (int h = 0; h < 5; h++) begin
        if (trace_log[i].stamp > asserted[h] + 50.0 && trace_log[i].stamp < released[h]) begin
          held_writes++;
        end
      end
    end
    check(held_writes == 0, "nothing_stored_while_held", $sformatf("%0d trace writes", held_writes));
    bench::analyse_trace(mark, trace_log.size());
    bench::check_trace_addresses("trace_addresses");
    check(trace_mismatches == 0 && segments.size() == 6, "trace_segments",
          $sformatf("%0d entries equal the model in %0d segments", trace_log.size() - mark, segments.size()));
    if (segments.size() == 6) begin
      check(segments[1].frame == short_frame + 1 && segments[1].frame == presented_after(int'(params[31][15:0])),
            "short_hold_resumes", $sformatf("on frame %0d, first frame %0d", segments[1].frame, short_frame));
      check(segments[2].frame == presented_after(int'(params[31][31:16])), "long_hold_resumes",
            $sformatf("on frame %0d, first frame %0d", segments[2].frame, long_frame));
      check(segments[3].frame == lone_frame[0] && segments[3].frame == presented_after(int'(params[132])),
            "lane0_hold0_resumes", $sformatf("on frame %0d, the aimed frame", segments[3].frame));
      check(segments[4].frame == lone_frame[1] + 1 && segments[4].frame == presented_after(int'(params[135])),
            "lane0_hold1_resumes", $sformatf("on frame %0d, after the aimed frame %0d", segments[4].frame,
                                             lone_frame[1]));
      check(segments[5].frame == lone_frame[2] + 1 && segments[5].frame == presented_after(int'(params[138])),
            "lane1_hold_resumes", $sformatf("on frame %0d, after the aimed frame %0d", segments[5].frame,
                                            lone_frame[2]));
    end
  endtask

  // LANE 2 ALONE
  // The overlap run goes on with the lane2_hold case, which holds lane 2 alone as lane 1 is held
  // above: the copy lands 6 to 12 rx cycles after lane 0 writes its AM of the aimed frame and
  // ahead of lane 2's, so the link aligns on the next frame.
  task automatic run_lane2_hold();
    bit reached;
    logic [31:0] link_count;
    int mark;
    int held_writes;
    int aimed_frame;
    realtime asserted;
    realtime released;

    // The replay restarts the lane clocks 70 ns after it starts, rounded down to the ns, so a start
    // in the first ns of a ring period gives them their phase against ring_clk at time zero, on
    // which the case's aimed frame rests.
    #(RING_PERIOD * $ceil($realtime / RING_PERIOD) - $realtime + 0.5);
    replay("lane2_hold", 1.0);
    program_case(1'b0);
    wait_aligned(200, reached);
    check(reached, "lane2_case_aligned");
    mark = arm_marks[arm_marks.size()-1];

    hold_lanes(int'(params[132]), {8'd0, params[133][7:0], 16'd0}, 4'b0100, asserted);
    aimed_frame = int'(params[134]);
    release_ring_aimed(aimed_frame, 1'b0, LANE2_ALONE_EARLIEST, LANE2_ALONE_LATEST, 2, released);
    wait_aligned(200, reached);
    check(reached, "aligned_after_lane2_hold");
    wait_lane_word(0, bench::frame_start_word(aimed_frame + 3));
    ring_read(0, LINK_COUNT, link_count);
    check(link_count[15:0] == 16'd1, "lane2_hold_realignments", $sformatf("LINK_COUNT 0x%08x", link_count));
    snapshot_lanes();
    bench::check_counters_against_model();

    held_writes = 0;
    for (int i = mark; i < trace_log.size(); i++) begin
      if (trace_log[i].stamp > asserted + 50.0 && trace_log[i].stamp < released) begin
        held_writes++;
      end
    end
    check(held_writes == 0, "lane2_nothing_stored_while_held", $sformatf("%0d trace writes", held_writes));
    bench::analyse_trace(mark, trace_log.size());
    check(trace_mismatches == 0 && segments.size() == 2, "lane2_trace_segments",
          $sformatf("%0d entries equal the model in %0d segments", trace_log.size() - mark, segments.size()));
    if (segments.size() == 2) begin
      check(segments[1].frame == aimed_frame + 1 && segments[1].frame == presented_after(int'(params[132])),
            "lane2_hold_resumes", $sformatf("on frame %0d, after the aimed frame %0d", segments[1].frame,
                                            aimed_frame));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    case (test_name)
      "workload": case_name = "workload";
      "ppm_plus": case_name = "ppm_plus";
      "ppm_minus": case_name = "ppm_minus";
      "rates": case_name = "workload";
      "burst": case_name = "burst";
      "clear": case_name = "burst";
      "trigger": case_name = "trigger";
      "errors": case_name = "errors";
      "lanestop": case_name = "lanestop";
      "rx_resets": case_name = "resets";
      "core_reset": case_name = "resets";
      "ring_reset": case_name = "resets";
      "overlap": case_name = "overlap";
      default: case_name = "";
    endcase
    rx_ppm = (test_name == "ppm_plus") ? 300.0 : (test_name == "ppm_minus") ? -300.0 : 0.0;
    rx_ratio = (test_name == "rates") ? UHBR13_RATIO : 1.0;
    $display("run %s on case %s, core_clk %0.3f ns, rx clocks %0.3f ns", test_name, case_name, core_period,
             core_period * rx_ratio / (1.0 + rx_ppm * 1.0e-6));

    if (case_name == "") begin
      fail("run", {"unknown test ", test_name});
      bench::finish_run();
    end
    load_case();

    // Lanes run at the core period, or at the UHBR13.5 period, offset by the
    // run's ppm, each with a phase of its own so that no rx edge coincides
    // with a core edge.
    u_core_clock.start(core_period, 0.5 * core_period);
    bench::core_first_rise = 0.5 * core_period;
    bench::core_clock_period = core_period;
    u_ring_clock.start(RING_PERIOD, 3.3);
    for (int k = 0; k < 4; k++) begin
      rx_period[k] = core_period * rx_ratio / (1.0 + rx_ppm * 1.0e-6);
    end
    g_lane[0].u_clock.start(rx_period[0], 0.13);
    g_lane[1].u_clock.start(rx_period[1], 0.37);
    g_lane[2].u_clock.start(rx_period[2], 0.61);
    g_lane[3].u_clock.start(rx_period[3], 0.89);
    g_lane[0].u_phy.playing = 1'b1;
    g_lane[1].u_phy.playing = 1'b1;
    g_lane[2].u_phy.playing = 1'b1;
    g_lane[3].u_phy.playing = 1'b1;

    // A gate-level run starts its nets at random values. The resets fall 1 ps in, after the
    // nets have settled, so that every asynchronous reset sees a falling edge.
    #0.001;
    apply_reset();
    started = 1'b1;
  end

  // RUN PROCESSES
  // The runs are shared out over four processes, so that their code is
  // compiled in four parts side by side.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      bench::finish_run();
    end else if (test_name == "ppm_plus" || test_name == "ppm_minus" || test_name == "rates") begin
      run_link();
      if (test_name != "rates") begin
        run_lowrate();
        run_framelock(test_name == "ppm_plus" ? "plus_" : "minus_");
      end
      if (test_name == "ppm_plus") begin
        run_late_lane("late_lane", LATE_LANE_WORDS, 1'b0, 2, LATE_LANE_FRAMES);
        run_late_lane("late_relock", LATE_RELOCK_WORDS, 1'b1, LATE_RELOCK_FIRST, LATE_RELOCK_LAST);
      end
      bench::finish_run();
    end else if (test_name == "burst") begin
      run_burst();
      run_phases();
      bench::finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "clear") begin
      run_clear();
      bench::finish_run();
    end else if (test_name == "trigger") begin
      run_trigger();
      run_uhbr13();
      bench::finish_run();
    end else if (test_name == "errors") begin
      run_errors();
      bench::finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lanestop") begin
      run_lanestop();
      replay("lockloss", 1.0);
      run_lockloss();
      run_twoloss();
      bench::finish_run();
    end else if (test_name == "rx_resets") begin
      run_rx_resets();
      bench::finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_core_reset_cuts();
      bench::finish_run();
    end else if (test_name == "ring_reset") begin
      run_ring_reset();
      bench::finish_run();
    end else if (test_name == "overlap") begin
      run_overlap();
      run_lane2_hold();
      bench::finish_run();
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    fail("watchdog", $sformatf("run %s did not finish within %0.0f ns", test_name, WATCHDOG));
    bench::finish_run();
  end

endmodule
