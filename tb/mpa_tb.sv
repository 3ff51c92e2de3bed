// Self-checking top-level testbench of Molerat-PA, driven by the reference model's cases.
module mpa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mpa_tb_pkg::*;

  localparam int MAX_FRAMES = 128;
  localparam int FRAME_SYMBOLS = 117;
  localparam int FRAME_STORED = 116;
  localparam int FRAME_WORDS = 198;
  localparam int MAX_SYMBOLS = MAX_FRAMES * FRAME_SYMBOLS;
  localparam int TRACE_ENTRIES = 2048;
  localparam int TRIGGER_BOUND = 9;
  localparam int PAIR_BOUND = 198;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime WATCHDOG = 200000.0;
  localparam realtime UHBR13_RATIO = 1.481;

  // LANE REGISTERS
  localparam logic [7:0] LANE_INFO = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] SEED = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] SNAPSHOT = 8'h04;
  localparam logic [7:0] CORRECTED = 8'h05;
  localparam logic [7:0] UNCORRECTABLE = 8'h06;
  localparam logic [7:0] DROPS = 8'h07;

  // TOP REGISTERS
  localparam logic [7:0] TOP_INFO = 8'h00;
  localparam logic [7:0] CAPTURE_CMD = 8'h01;
  localparam logic [7:0] CAPTURE_CFG = 8'h02;
  localparam logic [7:0] CAPTURE_STATUS = 8'h03;
  localparam logic [7:0] TRIGGER_ADDR = 8'h04;
  localparam logic [7:0] WRITE_ADDR = 8'h05;
  localparam logic [7:0] TRACE_READ = 8'h06;
  localparam logic [7:0] TRACE_DATA0 = 8'h07;
  localparam logic [7:0] HIST_READ = 8'h0B;
  localparam logic [7:0] HIST_DATA0 = 8'h0C;
  localparam logic [7:0] HIST_DATA1 = 8'h0D;
  localparam logic [7:0] READ_STATUS = 8'h0E;
  localparam logic [7:0] LINK_COUNT = 8'h0F;
  localparam logic [7:0] TRIG_BASE = 8'h10;
  localparam logic [7:0] ALLOC_WRITE = 8'hA0;

  localparam logic [31:0] CMD_ARM = 32'h1;
  localparam logic [31:0] CMD_STOP = 32'h2;
  localparam logic [31:0] CMD_CLEAR = 32'h4;
  localparam logic [31:0] CFG_TRIG_IN_ENABLE = 32'h1_0000;
  localparam logic [31:0] CFG_TRIG_OUT_FORWARD = 32'h2_0000;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_STOPPED = 3;

  // RUN SELECTION
  string   test_name = "workload";
  string   case_name = "";
  realtime core_period = 1.0;
  realtime rx_ppm = 0.0;
  realtime rx_ratio = 1.0;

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

  // CASE DATA
  logic [31:0]  params [0:131];
  logic [32:0]  frame_status [0:MAX_FRAMES-1];   // bit 32 marks a line the file did not fill
  logic [130:0] symbols [0:MAX_SYMBOLS-1];
  logic [31:0]  symbol_info [0:MAX_SYMBOLS-1];
  logic [31:0]  counters_expected [0:15];
  logic [63:0]  hist_expected [0:511];

  int frames = 0;
  int stored_list[$];                     // symbol numbers that the trace stores, in order
  int stored_position [0:MAX_SYMBOLS-1];  // place of a symbol in stored_list, or -1
  int frame_first_stored [0:MAX_FRAMES-1];

  function automatic logic [127:0] symbol_data(int symbol);
    return symbols[symbol][127:0];
  endfunction

  function automatic int symbol_frame(int symbol);
    return symbol / FRAME_SYMBOLS;
  endfunction

  function automatic logic [7:0] symbol_matches(int symbol);
    return symbol_info[symbol][23:16];
  endfunction

  function automatic int frame_start_word(int frame);
    return int'(frame_status[frame][31:16]);
  endfunction

  function automatic logic [22:0] seed_default(int lane);
    return 23'h1DBFBC ^ (23'(lane) << 19);
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};

    for (int i = 0; i < 132; i++) begin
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

    stored_list.delete();
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      stored_position[i] = -1;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_first_stored[f] = -1;
    end
    for (int i = 0; i < frames * FRAME_SYMBOLS; i++) begin
      if (symbol_info[i][25]) begin
        if (frame_first_stored[symbol_frame(i)] < 0) begin
          frame_first_stored[symbol_frame(i)] = stored_list.size();
        end
        stored_position[i] = stored_list.size();
        stored_list.push_back(i);
      end
    end
  endtask

  // CLOCK AND EDGE HELPERS
  function automatic longint core_edge(realtime stamp);
    return u_core_clock.rise_index(stamp);
  endfunction

  function automatic longint core_now();
    return u_core_clock.last_rise($realtime);
  endfunction

  task automatic wait_core_edge(longint cycle);
    while (core_now() < cycle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
  endtask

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

  task automatic wait_lane_word(int lane, int word);
    while (lane_word(lane) < word) begin
      @(posedge core_clk);
    end
  endtask

  // TRIGGER OUTPUT MONITOR
  // A pulse is logged with the edge that set the trig_out register, one
  // before the edge at which the testbench sees it.
  longint trig_pulses[$];
  bit     watch_trigger = 1'b0;

  always @(posedge core_clk) begin
    if (watch_trigger && trig_out) begin
      trig_pulses.push_back(core_now() - 1);
    end
  end

  function automatic int pulses_between(longint first, longint last);
    int count;
    count = 0;
    foreach (trig_pulses[i]) begin
      if (trig_pulses[i] >= first && trig_pulses[i] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit pulse_at(longint cycle);
    foreach (trig_pulses[i]) begin
      if (trig_pulses[i] == cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RING ACCESS
  function automatic int post_write(int node, logic [7:0] address, logic [31:0] data, bit error = 1'b0);
    return u_ring.post(3'(node), RING_OP_WRITE, address, data, error);
  endfunction

  function automatic int post_read(int node, logic [7:0] address, bit error = 1'b0);
    return u_ring.post(3'(node), RING_OP_READ, address, 32'd0, error);
  endfunction

  task automatic collect(int ticket, output logic [31:0] data);
    bit error;
    bit lost;
    u_ring.wait_ticket(ticket, data, error, lost);
    if (lost) begin
      fail("ring", $sformatf("request %0d got no response", ticket));
    end
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data);
    logic [31:0] echo;
    collect(post_write(node, address, data), echo);
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] data);
    collect(post_read(node, address), data);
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
      tickets[i] = post_read(0, TRACE_DATA0 + 8'(i));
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
    tickets[0] = post_read(0, HIST_DATA0);
    tickets[1] = post_read(0, HIST_DATA1);
    collect(tickets[0], data);
    value[31:0] = data;
    collect(tickets[1], data);
    value[63:32] = data;
  endtask

  // LANE COUNTERS
  logic [31:0] lane_corrected [4];
  logic [31:0] lane_uncorrectable [4];
  logic [31:0] lane_drops [4];

  task automatic snapshot_lanes();
    int tickets [12];
    logic [31:0] data;
    bit done;
    for (int k = 0; k < 4; k++) begin
      tickets[k] = post_write(1 + k, SNAPSHOT, 32'd1);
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
      tickets[3*k] = post_read(1 + k, CORRECTED);
      tickets[3*k+1] = post_read(1 + k, UNCORRECTABLE);
      tickets[3*k+2] = post_read(1 + k, DROPS);
    end
    for (int k = 0; k < 4; k++) begin
      collect(tickets[3*k], lane_corrected[k]);
      collect(tickets[3*k+1], lane_uncorrectable[k]);
      collect(tickets[3*k+2], lane_drops[k]);
    end
  endtask

  task automatic check_counters_against_model();
    for (int k = 0; k < 4; k++) begin
      check(lane_corrected[k] == counters_expected[4*k], $sformatf("lane%0d_corrected", k),
            $sformatf("read %0d, model %0d", lane_corrected[k], counters_expected[4*k]));
      check(lane_uncorrectable[k] == counters_expected[4*k+1], $sformatf("lane%0d_uncorrectable", k),
            $sformatf("read %0d, model %0d", lane_uncorrectable[k], counters_expected[4*k+1]));
      check(lane_drops[k] == counters_expected[4*k+2], $sformatf("lane%0d_drops", k),
            $sformatf("read 0x%08x, model 0x%08x", lane_drops[k], counters_expected[4*k+2]));
    end
  endtask

  // HISTOGRAM SHADOW
  // The histogram SRAM writes give every value that a word has held, so the
  // whole histogram is compared from them and a sample is read over the ring.
  function automatic logic [63:0] hist_value_at(int lane, int word, realtime stamp);
    logic [63:0] value;
    value = 64'd0;
    foreach (hist_log[i]) begin
      if (hist_log[i].stamp <= stamp && hist_log[i].lane == lane && int'(hist_log[i].word) == word) begin
        value = hist_log[i].data;
      end
    end
    return value;
  endfunction

  function automatic bit hist_value_held(int lane, int word, logic [63:0] value, realtime first, realtime last);
    logic [63:0] held;
    held = hist_value_at(lane, word, first);
    if (held == value) begin
      return 1'b1;
    end
    foreach (hist_log[i]) begin
      if (hist_log[i].stamp > first && hist_log[i].stamp <= last && hist_log[i].lane == lane &&
          int'(hist_log[i].word) == word && hist_log[i].data == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int hist_writes_between(int lane, int word, realtime first, realtime last);
    int count;
    count = 0;
    foreach (hist_log[i]) begin
      if (hist_log[i].stamp > first && hist_log[i].stamp <= last && hist_log[i].lane == lane &&
          int'(hist_log[i].word) == word) begin
        count++;
      end
    end
    return count;
  endfunction

  // Every word must be written with zero, once and in order, in 128
  // consecutive writes. Returns the time of the first of them, or -1.
  function automatic realtime find_hist_clear(int lane, realtime after);
    int word;
    realtime start;
    word = 0;
    start = -1.0;
    foreach (hist_log[i]) begin
      if (hist_log[i].lane == lane && hist_log[i].stamp > after) begin
        if (hist_log[i].data == 64'd0 && int'(hist_log[i].word) == word) begin
          if (word == 0) begin
            start = hist_log[i].stamp;
          end
          word++;
          if (word == 128) begin
            return start;
          end
        end else begin
          word = 0;
        end
      end
    end
    return -1.0;
  endfunction

  task automatic check_hist_shadow(string name, realtime stamp);
    int wrong;
    int events;
    logic [63:0] value;
    for (int k = 0; k < 4; k++) begin
      wrong = 0;
      events = 0;
      for (int w = 0; w < 128; w++) begin
        value = hist_value_at(k, w, stamp);
        events += int'(value[31:0]) + int'(value[63:32]);
        if (value != hist_expected[128*k+w]) begin
          if (wrong < 3) begin
            fail(name, $sformatf("lane %0d word %0d holds 0x%016x, model 0x%016x", k, w, value,
                                 hist_expected[128*k+w]));
          end
          wrong++;
        end
      end
      check(wrong == 0 && events == int'(counters_expected[4*k+3]), $sformatf("%s_lane%0d", name, k),
            $sformatf("%0d events counted, model %0d, %0d words differ", events, counters_expected[4*k+3], wrong));
    end
  endtask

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

  // TRACE ANALYSIS
  // Every trace write is placed in the model's symbol stream. A write that
  // does not follow the previous one starts a new segment, which is legal
  // only on the first stored symbol of a later frame that every lane output
  // whole, as after a realignment. Anything else is a mismatch.
  typedef struct {
    int write;
    int frame;
    int length;
  } segment_t;

  segment_t segments[$];
  int       write_symbol[$];
  int       trace_mismatches = 0;
  realtime  lane_masked_from [4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};

  function automatic logic [127:0] compare_mask(realtime stamp);
    logic [127:0] mask;
    mask = '1;
    for (int k = 0; k < 4; k++) begin
      if (stamp >= lane_masked_from[k]) begin
        mask[32*k +: 32] = 32'd0;
      end
    end
    return mask;
  endfunction

  function automatic bit entry_matches(int write, int position);
    logic [127:0] mask;
    if (write >= trace_log.size() || position < 0 || position >= stored_list.size()) begin
      return 1'b0;
    end
    mask = compare_mask(trace_log[write].stamp);
    return ((trace_log[write].data ^ symbol_data(stored_list[position])) & mask) == 128'd0;
  endfunction

  function automatic bit run_matches(int write, int position);
    bit agree;
    agree = entry_matches(write, position);
    for (int i = 1; i < 4 && write + i < trace_log.size() && agree; i++) begin
      agree = entry_matches(write + i, position + i);
    end
    return agree;
  endfunction

  // A segment starts on the first stored symbol of a frame, or anywhere for
  // the first segment after an arm that landed while the link was aligned.
  function automatic int locate_segment(int write, int first_frame, bit anywhere);
    int position;
    for (int f = first_frame; f < frames; f++) begin
      position = frame_first_stored[f];
      if (position >= 0 && frame_status[f][3:0] == 4'hF && run_matches(write, position)) begin
        return position;
      end
    end
    if (anywhere) begin
      for (int p = 0; p < stored_list.size(); p++) begin
        if (symbol_frame(stored_list[p]) >= first_frame && run_matches(write, p)) begin
          return p;
        end
      end
    end
    return -1;
  endfunction

  function automatic void analyse_trace(int first_write, int last_write, bit anywhere = 1'b0);
    int position;
    int found;
    int last_frame;
    segment_t segment;

    segments.delete();
    write_symbol.delete();
    trace_mismatches = 0;
    position = -1;
    last_frame = -1;

    for (int i = 0; i < first_write; i++) begin
      write_symbol.push_back(-1);
    end

    for (int i = first_write; i < last_write; i++) begin
      if (position >= 0 && entry_matches(i, position)) begin
        write_symbol.push_back(stored_list[position]);
        segments[segments.size()-1].length++;
        last_frame = symbol_frame(stored_list[position]);
        position++;
        continue;
      end

      found = locate_segment(i, last_frame + 1, anywhere && segments.size() == 0);
      if (found >= 0) begin
        position = found;
        segment.write = i;
        segment.frame = symbol_frame(stored_list[position]);
        segment.length = 1;
        segments.push_back(segment);
        write_symbol.push_back(stored_list[position]);
        last_frame = segment.frame;
        position++;
        continue;
      end

      if (trace_mismatches < 4) begin
        if (position >= 0 && position < stored_list.size()) begin
          fail("trace", $sformatf("write %0d (entry %0d) holds %032x, model frame %0d word %0d is %032x", i,
                                  trace_log[i].entry, trace_log[i].data, symbol_frame(stored_list[position]),
                                  stored_list[position] % FRAME_SYMBOLS, symbol_data(stored_list[position])));
        end else begin
          fail("trace", $sformatf("write %0d (entry %0d) holds %032x, found nowhere in the model's stream", i,
                                  trace_log[i].entry, trace_log[i].data));
        end
      end else begin
        checks_failed++;
      end
      trace_mismatches++;
      write_symbol.push_back(-1);
      if (position >= 0) begin
        position++;
      end
    end
  endfunction

  // After a lock loss the link realigns on the first frame that every lane
  // outputs whole again. Every frame that the model marks as presented in
  // every run must then appear whole between the first and last frame of
  // the capture.
  function automatic int realign_frame_after(int frame);
    for (int f = frame + 1; f < frames; f++) begin
      if (frame_status[f][3:0] == 4'hF && frame_status[f-1][3:0] != 4'hF) begin
        return f;
      end
    end
    return -1;
  endfunction

  task automatic check_segments_against_model(string name);
    int expected;
    int wrong;
    int count [MAX_FRAMES];
    int first;
    int last;
    int missing;

    wrong = 0;
    expected = 1;
    for (int i = 1; i < segments.size(); i++) begin
      if (segments[i].frame != realign_frame_after(segments[i-1].frame)) begin
        wrong++;
      end
    end
    if (segments.size() > 0) begin
      for (int f = realign_frame_after(segments[0].frame); f >= 0; f = realign_frame_after(f)) begin
        expected++;
      end
    end

    for (int f = 0; f < MAX_FRAMES; f++) begin
      count[f] = 0;
    end
    first = MAX_FRAMES;
    last = -1;
    foreach (write_symbol[i]) begin
      if (write_symbol[i] >= 0) begin
        count[symbol_frame(write_symbol[i])]++;
        first = symbol_frame(write_symbol[i]) < first ? symbol_frame(write_symbol[i]) : first;
        last = symbol_frame(write_symbol[i]) > last ? symbol_frame(write_symbol[i]) : last;
      end
    end
    missing = 0;
    for (int f = first + 1; f < last; f++) begin
      if (frame_status[f][12] && count[f] != FRAME_STORED) begin
        missing++;
      end
    end
    check(wrong == 0 && missing == 0 && segments.size() <= expected, name,
          $sformatf("%0d segments (model allows %0d), %0d realigned on another frame, %0d certain frames incomplete",
                    segments.size(), expected, wrong, missing));
  endtask

  // Entry addresses run from 0 after each arm and advance by one per write.
  int arm_marks[$];

  task automatic check_trace_addresses(string name);
    int expected;
    int wrong;
    int mark;
    wrong = 0;
    expected = 0;
    mark = 0;
    for (int i = (arm_marks.size() > 0) ? arm_marks[0] : trace_log.size(); i < trace_log.size(); i++) begin
      while (mark < arm_marks.size() && arm_marks[mark] <= i) begin
        expected = 0;
        mark++;
      end
      if (trace_log[i].entry != expected) begin
        if (wrong < 3) begin
          fail(name, $sformatf("write %0d went to entry %0d, expected %0d", i, trace_log[i].entry, expected));
        end
        wrong++;
      end
      expected = (trace_log[i].entry + 1) % TRACE_ENTRIES;
    end
    check(wrong == 0 && unknown_macros.size() == 0, name,
          $sformatf("%0d writes in address order, %0d macros not recognised", trace_log.size(), unknown_macros.size()));
    foreach (unknown_macros[i]) begin
      if (i < 4) begin
        $display("  macro not recognised: %s", unknown_macros[i]);
      end
    end
  endtask

  // Each write of a matching symbol must follow its trig_out pulse by exactly
  // two cycles, and no other pulse may fall inside the capture.
  // Matches are the case's comparators (the model's info), or the testbench's
  // own comparator on the MTP header sync word in lane 0.
  localparam int MATCH_CASE = 0;
  localparam int MATCH_SYNC_WORD = 1;

  function automatic bit expected_match(int symbol, int source);
    if (source == MATCH_SYNC_WORD) begin
      return symbols[symbol][129:128] == 2'd0 && symbols[symbol][31:8] == 24'hC35A96;
    end
    return symbol_matches(symbol) != 8'd0;
  endfunction

  task automatic check_pulses_against_writes(string name, int first_write, int last_write, int source = MATCH_CASE);
    int missing;
    int extra;
    int matched;
    longint first_edge;
    longint last_edge;
    bit expected_pulse [longint];
    missing = 0;
    extra = 0;
    matched = 0;
    if (last_write <= first_write) begin
      fail(name, "no trace writes to compare with");
      return;
    end
    for (int i = first_write; i < last_write; i++) begin
      if (write_symbol[i] >= 0 && expected_match(write_symbol[i], source)) begin
        matched++;
        expected_pulse[core_edge(trace_log[i].stamp) - 2] = 1'b1;
        if (!pulse_at(core_edge(trace_log[i].stamp) - 2)) begin
          missing++;
        end
      end
    end
    first_edge = core_edge(trace_log[first_write].stamp) - 2;
    last_edge = core_edge(trace_log[last_write-1].stamp) - 2;
    foreach (trig_pulses[i]) begin
      if (trig_pulses[i] >= first_edge && trig_pulses[i] <= last_edge && !expected_pulse.exists(trig_pulses[i])) begin
        extra++;
      end
    end
    check(missing == 0 && extra == 0, name,
          $sformatf("%0d matching symbols stored, %0d without a pulse two cycles before, %0d other pulses",
                    matched, missing, extra));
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

  function automatic bit case_has_trigger();
    for (int k = 0; k < 4; k++) begin
      if (params[32 + 9*k][0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int post_comparators();
    int ticket;
    ticket = -1;
    for (int k = 0; k < int'(params[27]); k++) begin
      if (params[32 + 9*k] != 32'd0) begin
        for (int i = 1; i < 9; i++) begin
          ticket = post_write(0, TRIG_BASE + 8'(16*k + i), params[32 + 9*k + i]);
        end
        ticket = post_write(0, TRIG_BASE + 8'(16*k), params[32 + 9*k]);
      end
    end
    return ticket;
  endfunction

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
      if (params[2 + k][22:0] != seed_default(k)) begin
        tickets.push_back(post_write(1 + k, SEED, params[2 + k]));
      end
      if (params[28] != 32'h1) begin
        tickets.push_back(post_write(1 + k, CONTROL, params[28]));
      end
    end
    if (with_trigger) begin
      tickets.push_back(post_write(0, CAPTURE_CFG, params[20]));
    end
    arm_marks.push_back(trace_log.size());
    tickets.push_back(post_write(0, CAPTURE_CMD, CMD_ARM));
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    for (int k = 0; k < 4; k++) begin
      check(lane_word(k) < int'(params[6 + k]), $sformatf("lane%0d_setup_in_time", k),
            $sformatf("seed and arm written by word %0d, frame 0 at word %0d", lane_word(k), params[6 + k]));
    end

    tickets.delete();
    if (with_trigger) begin
      last = post_comparators();
      if (last >= 0) begin
        tickets.push_back(last);
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (params[68 + s] != 32'd0) begin
        tickets.push_back(post_write(0, ALLOC_WRITE, {18'd0, params[68 + s][5:0], 2'b00, 6'(s)}));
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
    wait_lane_word(0, frame_start_word(last_frame));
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
    end

    tickets.push_back(post_read(1, 8'h08, 1'b1));
    tickets.push_back(post_write(2, LANE_INFO, 32'h1234_5678, 1'b1));
    tickets.push_back(post_write(3, CORRECTED, 32'h0, 1'b1));
    tickets.push_back(post_read(0, 8'h10 + 8'(16 * params[27]), 1'b1));
    tickets.push_back(post_write(0, TOP_INFO, 32'h0, 1'b1));
    tickets.push_back(post_read(0, 8'hA1, 1'b1));
    tickets.push_back(u_ring.post(3'd0, 2'd0, CAPTURE_CFG, 32'h0, 1'b1));
    tickets.push_back(u_ring.post(3'd2, 2'd3, CONTROL, 32'h0, 1'b1));
    tickets.push_back(u_ring.post(3'd5, RING_OP_READ, 8'h00, 32'h0));
    tickets.push_back(u_ring.post(3'd7, RING_OP_WRITE, 8'h01, 32'hCAFE_F00D));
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
    snapshot_lanes();
    check_counters_against_model();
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
      pulse = core_edge(trace_log[trigger_write].stamp) - 2;
      if (pulse_at(pulse)) begin
        report_trigger_cycles(int'(core_edge(trace_log[trigger_write].stamp) - (pulse - 4)));
      end else begin
        fail("trigger_cycles", "no trig_out pulse two cycles before the trigger entry was stored");
      end
    end

    check_hist_shadow("hist_model", $realtime);
    check_hist_ring_sample("hist_ring", 6);
    wait_case_end();
    check(pulses_between(0, core_now()) == int'(params[26]), "match_count",
          $sformatf("%0d trig_out pulses, model %0d", pulses_between(0, core_now()), params[26]));
    check(pair_intervals > 100, "pair_measured", $sformatf("%0d pair intervals, %0d to %0d rx cycles", pair_intervals,
          pair_cycles_min, pair_cycles_max));
    check(pair_cycles_max <= PAIR_BOUND, "pair_cycles", $sformatf("longest %0d rx cycles", pair_cycles_max));
    $display("FIGURE pair_cycles %0d", pair_cycles_max);
  endtask

  int trigger_cycles_max = -1;

  function automatic void report_trigger_cycles(int cycles);
    check(cycles <= TRIGGER_BOUND, "trigger_cycles", $sformatf("%0d core cycles from presentation to store", cycles));
    if (cycles > trigger_cycles_max) begin
      trigger_cycles_max = cycles;
    end
  endfunction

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
    analyse_trace(first, trace_log.size());
    check_trace_addresses({name, "_addresses"});

    stored = trace_log.size() - first;
    trigger_symbol = int'(params[18]) * FRAME_SYMBOLS + int'(params[19]);
    trigger_write = -1;
    for (int i = first; i < trace_log.size(); i++) begin
      if (write_symbol[i] == trigger_symbol) begin
        trigger_write = i;
      end
    end

    check(trace_mismatches == 0 && segments.size() == 1 && segments[0].frame == 0 && segments[0].write == first,
          {name, "_trace"}, $sformatf("%0d entries equal the model from frame 0 word 1, %0d segments, %0d mismatches",
                                      stored, segments.size(), trace_mismatches));
    check(trigger_address[10:0] == params[21][10:0] && trigger_write >= 0 &&
          trace_log[trigger_write].entry == int'(params[21]), {name, "_position"},
          $sformatf("TRIGGER_ADDR %0d, model %0d", trigger_address[10:0], params[21]));
    check(write_address[10:0] == params[22][10:0] && stored % TRACE_ENTRIES == int'(params[22]), {name, "_stop"},
          $sformatf("WRITE_ADDR %0d after %0d writes, model %0d", write_address[10:0], stored, params[22]));
    check(state[3:0] == params[23][3:0], {name, "_status"},
          $sformatf("CAPTURE_STATUS 0x%x, model 0x%x", state[3:0], params[23][3:0]));
    check_pulses_against_writes({name, "_pulses"}, first, trace_log.size());
  endtask

  // RUN: PPM AND LOWER RATES
  task automatic run_link();
    bit reached;
    int trigger_write;
    program_case(1'b1);
    wait_aligned(200, reached);
    check(reached, "aligned");
    wait_case_events_done();
    snapshot_lanes();
    check_counters_against_model();
    check_hist_shadow("hist_model", $realtime);

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "capture_stopped");
    check_trigger_result("link_trigger", trigger_write);
    check(pair_cycles_max <= PAIR_BOUND, "pair_cycles", $sformatf("longest %0d rx cycles", pair_cycles_max));
  endtask

  // RUN: BURST
  // Reads of the burst word are placed so that their arrival at the top
  // sweeps, in 2 ns steps, across the cycles in which the word is updated.
  // The updates repeat every frame, and ring edges fall on a 10 ns grid, so
  // each read waits for the burst whose phase gives the wanted offset.
  localparam realtime HIST_READ_LANDING = 70.0;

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

    program_case(case_has_trigger());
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
    while (bursts.size() < 2 && lane_word(0) < frame_start_word(frames - 8)) begin
      @(posedge core_clk);
      foreach (hist_log[i]) begin
        if (hist_log[i].lane == lane && int'(hist_log[i].word) == word && hist_log[i].data != 64'd0 &&
            hist_log[i].stamp > last_seen + 20.0) begin
          bursts.push_back(hist_log[i].stamp);
          last_seen = hist_log[i].stamp;
        end else if (hist_log[i].lane == lane && int'(hist_log[i].word) == word) begin
          last_seen = hist_log[i].stamp > last_seen ? hist_log[i].stamp : last_seen;
        end
      end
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
      if (send < 0.0 || lane_word(0) > frame_start_word(int'(params[25]))) begin
        break;
      end

      #(send - $realtime - 0.5 * RING_PERIOD);
      read_hist_word(lane, word, value, status, issued, answered);
      reads++;
      if (hist_value_held(lane, word, value, issued, answered)) begin
        consistent++;
      end else begin
        fail("hist_read_race", $sformatf("read at %0.1f ns returned 0x%016x, never held between issue and answer",
                                         send, value));
      end
      if (hist_writes_between(lane, word, send + HIST_READ_LANDING - 4.0, send + HIST_READ_LANDING + 16.0) > 0) begin
        racing++;
      end
    end
    check(reads >= 6 && consistent == reads, "hist_read_race",
          $sformatf("%0d reads during the bursts, all returned a value the word held, %0d beside an update", reads, racing));

    wait_case_events_done();
    snapshot_lanes();
    check_counters_against_model();
    check_hist_shadow("hist_model", $realtime);
    check_hist_ring_sample("hist_ring", 4);
    analyse_trace(arm_marks[0], trace_log.size());
    check(trace_mismatches == 0 && segments.size() == 1 && segments[0].frame == 0, "trace",
          $sformatf("%0d entries equal the model, %0d segments", trace_log.size() - arm_marks[0], segments.size()));
  endtask

  // RUN: CLEAR
  // Arm, stop and clear arrive in one command while capture runs: stop wins
  // over arm, and the clear runs alongside. A histogram read posted right
  // behind it must be served after the clear.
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

    program_case(1'b0);
    wait_aligned(200, reached);
    check(reached, "aligned");
    word = 0;
    for (int w = 0; w < 128; w++) begin
      if (hist_expected[w] != 64'd0) begin
        word = w;
      end
    end
    wait_lane_word(0, frame_start_word(14));

    command_time = $realtime;
    tickets.push_back(post_write(0, CAPTURE_CMD, CMD_ARM | CMD_STOP | CMD_CLEAR));
    tickets.push_back(post_write(0, HIST_READ, 32'(word)));
    for (int i = 0; i < 8; i++) begin
      tickets.push_back(post_read(0, READ_STATUS));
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
      cleared[k] = find_hist_clear(k, command_time);
    end
    check(cleared[0] > 0.0 && cleared[1] > 0.0 && cleared[2] > 0.0 && cleared[3] > 0.0, "clear_writes",
          "every word of every lane written with zero in order");
    check(cleared[0] > 0.0 && hist_value_held(0, word, value, cleared[0], answered), "read_served_after_clear",
          $sformatf("word %0d read 0x%016x, held 0x%016x before the clear", word, value,
                    hist_value_at(0, word, command_time)));

    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 128; w++) begin
        held_before[k][w] = hist_value_at(k, w, cleared[k] - 0.1);
      end
    end
    wait_case_events_done();
    for (int k = 0; k < 4; k++) begin
      total_model = 0;
      total_before = 0;
      total_after = 0;
      for (int w = 0; w < 128; w++) begin
        value = hist_value_at(k, w, $realtime);
        total_model += int'(hist_expected[128*k+w][31:0]) + int'(hist_expected[128*k+w][63:32]);
        total_before += int'(held_before[k][w][31:0]) + int'(held_before[k][w][63:32]);
        total_after += int'(value[31:0]) + int'(value[63:32]);
      end
      lost = total_model - total_before - total_after;
      check(total_before > 0 && lost >= 0 && lost <= 4, $sformatf("counts_restart_lane%0d", k),
            $sformatf("%0d before the clear, %0d after, model %0d, %0d discarded in the skid buffer",
                      total_before, total_after, total_model, lost));
    end
    check(trace_log.size() == writes_at_stop, "no_writes_after_stop",
          $sformatf("%0d trace writes after STOPPED was read", trace_log.size() - writes_at_stop));
    check_hist_ring_sample_shadow("hist_ring");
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
          if (value != hist_value_at(k, w, answered)) begin
            wrong++;
            fail(name, $sformatf("lane %0d word %0d read 0x%016x, SRAM holds 0x%016x", k, w, value,
                                 hist_value_at(k, w, answered)));
          end
        end
      end
    end
    check(wrong == 0 && read > 0, name, $sformatf("%0d words read over the ring", read));
  endtask

  // RUN: TRIGGER
  localparam int STORE_LATENCY = 6;
  localparam int TRIG_OUT_LATENCY = 4;

  // The cycle at which a stored symbol will be presented, from the store
  // time of the same word in an earlier frame; the rhythm repeats every
  // frame when all clocks share one period. Returns -1 when no earlier
  // write of that word exists, or -2 when the rhythm is not periodic.
  function automatic longint predict_presentation(int first_write, int target);
    int earlier;
    for (int i = trace_log.size() - 1; i >= first_write; i--) begin
      if (write_symbol[i] >= 0 && write_symbol[i] < target && (target - write_symbol[i]) % FRAME_SYMBOLS == 0) begin
        earlier = -1;
        for (int j = i - 1; j >= first_write && earlier < 0; j--) begin
          if (write_symbol[j] == write_symbol[i] - FRAME_SYMBOLS) begin
            earlier = j;
          end
        end
        if (earlier >= 0 && core_edge(trace_log[i].stamp) - core_edge(trace_log[earlier].stamp) != FRAME_WORDS) begin
          return -2;
        end
        return core_edge(trace_log[i].stamp) + ((target - write_symbol[i]) / FRAME_SYMBOLS) * FRAME_WORDS - STORE_LATENCY;
      end
    end
    return -1;
  endfunction

  function automatic bit neighbours_quiet(int target);
    int position;
    position = stored_position[target];
    for (int p = position - 2; p <= position + 2; p++) begin
      if (p != position && p >= 0 && p < stored_list.size() && symbol_matches(stored_list[p]) != 8'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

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
    analyse_trace(mark, trace_log.size(), 1'b1);
    last_symbol = write_symbol[trace_log.size()-1];

    target = -1;
    sample_edge = -1;
    for (int p = (last_symbol >= 0 ? stored_position[last_symbol] + 8 : stored_list.size()); p < stored_list.size() &&
         target < 0; p++) begin
      if (symbol_info[stored_list[p]][24] && ((symbol_matches(stored_list[p]) != 8'd0) == with_match) &&
          neighbours_quiet(stored_list[p])) begin
        sample_edge = predict_presentation(mark, stored_list[p]);
        if (sample_edge > core_now() + 4) begin
          target = stored_list[p];
        end
      end
    end
    if (target < 0) begin
      fail(name, $sformatf("no symbol to aim trig_in at (prediction %0d)", sample_edge));
      return;
    end
    $display("%s: trig_in sampled at cycle %0d for frame %0d word %0d", name, sample_edge, symbol_frame(target),
             target % FRAME_SYMBOLS);

    pulse_trig_in(sample_edge);
    wait_capture_state(STATE_STOPPED, 60, reached);
    check(reached, {name, "_stopped"});
    ring_read(0, TRIGGER_ADDR, trigger_address);
    analyse_trace(mark, trace_log.size(), 1'b1);
    trigger_write = -1;
    for (int i = mark; i < trace_log.size(); i++) begin
      if (trace_log[i].entry == int'(trigger_address[10:0])) begin
        trigger_write = i;
      end
    end

    check(trace_mismatches == 0 && segments.size() == 1, {name, "_trace"},
          $sformatf("%0d entries equal the model", trace_log.size() - mark));
    check(pulses_between(sample_edge - 3, sample_edge + 12) == 1 && pulse_at(sample_edge + TRIG_OUT_LATENCY),
          {name, "_trig_out"}, $sformatf("%0d pulses, one expected %0d cycles after trig_in",
                                         pulses_between(sample_edge - 3, sample_edge + 12), TRIG_OUT_LATENCY));
    if (trigger_write >= 0 && write_symbol[trigger_write] == target) begin
      check(core_edge(trace_log[trigger_write].stamp) - sample_edge == STORE_LATENCY, {name, "_store_latency"},
            $sformatf("%0d cycles", core_edge(trace_log[trigger_write].stamp) - sample_edge));
      report_trigger_cycles(int'(core_edge(trace_log[trigger_write].stamp) - sample_edge));
    end else begin
      fail({name, "_entry"}, $sformatf("TRIGGER_ADDR %0d does not hold frame %0d word %0d", trigger_address[10:0],
                                       symbol_frame(target), target % FRAME_SYMBOLS));
    end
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
    wait_aligned(200, reached);
    check(reached, "aligned");

    read_trace_entry(5, entry, status);
    check(status[3] && entry == 128'd0, "trace_read_refused_while_armed",
          $sformatf("READ_STATUS 0x%08x, TRACE_DATA %032x", status, entry));

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "capture_stopped");
    check_trigger_result("case_trigger", trigger_write);
    phase_one_entry = int'(params[21]);
    if (trigger_write >= 0 && pulse_at(core_edge(trace_log[trigger_write].stamp) - 2)) begin
      report_trigger_cycles(2 + TRIG_OUT_LATENCY);
    end

    trig_in_capture("coincident", 1'b1);

    for (int k = 0; k < int'(params[27]); k++) begin
      tickets.push_back(post_write(0, TRIG_BASE + 8'(16*k), 32'd0));
    end
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    trig_in_capture("trig_in_alone", 1'b0);

    ring_write(0, CAPTURE_CFG, CFG_TRIG_OUT_FORWARD | 32'd8);
    wait_ring_cycles(40);
    arm_capture();
    sample_edge = core_now() + 6;
    pulse_trig_in(sample_edge);
    wait_core_edge(sample_edge + 20);
    ring_read(0, CAPTURE_STATUS, data);
    check(pulse_at(sample_edge + TRIG_OUT_LATENCY) && data[1:0] == 2'(STATE_ARMED), "trig_in_disabled",
          $sformatf("forwarded to trig_out, CAPTURE_STATUS 0x%x", data[3:0]));
    ring_write(0, CAPTURE_CMD, CMD_STOP);
    ring_read(0, CAPTURE_STATUS, data);
    check(data[1:0] == 2'(STATE_STOPPED), "stop_command", $sformatf("CAPTURE_STATUS 0x%x", data[3:0]));

    read_trace_entry(phase_one_entry, entry, status);
    check(entry == trace_value(phase_one_entry) && !status[3], "trace_read_served",
          $sformatf("entry %0d read over the ring equals the stored entry", phase_one_entry));
  endtask

  function automatic logic [127:0] trace_value(int entry);
    logic [127:0] value;
    value = 128'd0;
    foreach (trace_log[i]) begin
      if (trace_log[i].entry == entry) begin
        value = trace_log[i].data;
      end
    end
    return value;
  endfunction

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
    check_counters_against_model();
    check_hist_shadow("hist_model", $realtime);
    check_hist_ring_sample("hist_ring", 4);

    analyse_trace(mark, trace_log.size(), 1'b1);
    uncorrectable_frames = 0;
    for (int f = 0; f < frames; f++) begin
      if (frame_status[f][7:4] != 4'd0) begin
        uncorrectable_frames++;
      end
    end
    check(trace_mismatches == 0 && segments.size() >= 2, "trace_across_lock_losses",
          $sformatf("%0d entries equal the model in %0d segments, %0d frames hold an uncorrectable codeword",
                    trace_log.size() - mark, segments.size(), uncorrectable_frames));
    check_segments_against_model("realignments_as_model");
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
    while (lane_word(0) < frame_start_word(24)) begin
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
    check_counters_against_model();

    wait_capture_state(STATE_STOPPED, 400, reached);
    check(reached, "capture_stopped");
    ring_read(0, TRIGGER_ADDR, trigger_address);
    ring_read(0, WRITE_ADDR, write_address);
    ring_read(0, LINK_COUNT, link_count);
    mark = arm_marks[0];
    analyse_trace(mark, trace_log.size());
    check_trace_addresses("trace_addresses");

    realign_frame = realign_frame_after(0);
    check(trace_mismatches == 0 && segments.size() == 2 && segments[0].frame == 0, "trace",
          $sformatf("%0d entries equal the model in %0d segments, none mixed", trace_log.size() - mark, segments.size()));
    check(segments.size() == 2 && segments[1].frame == realign_frame, "realigned_frame",
          $sformatf("second segment from frame %0d, first frame all lanes output whole %0d",
                    segments.size() == 2 ? segments[1].frame : -1, realign_frame));
    check_segments_against_model("realignments_as_model");
    check(link_count[15:0] == 16'd1, "realignments", $sformatf("LINK_COUNT 0x%08x", link_count));
    check((write_address[10:0] - trigger_address[10:0]) % TRACE_ENTRIES == (params[20][10:0] + 1) % TRACE_ENTRIES &&
          write_symbol[trace_log.size()-1] >= 0 &&
          stored_position[write_symbol[trace_log.size()-1]] -
          stored_position[int'(params[18]) * FRAME_SYMBOLS + int'(params[19])] == int'(params[20][10:0]),
          "trigger_and_stop", $sformatf("TRIGGER_ADDR %0d, WRITE_ADDR %0d", trigger_address[10:0], write_address[10:0]));
    check_hist_shadow("hist_model", $realtime);
  endtask

  // COMPARATOR ON THE MTP SYNC WORD
  function automatic int post_sync_comparator();
    int ticket;
    ticket = post_write(0, TRIG_BASE + 8'd1, 32'hC35A_9600);
    for (int i = 2; i < 5; i++) begin
      ticket = post_write(0, TRIG_BASE + 8'(i), 32'd0);
    end
    ticket = post_write(0, TRIG_BASE + 8'd5, 32'hFFFF_FF00);
    for (int i = 6; i < 9; i++) begin
      ticket = post_write(0, TRIG_BASE + 8'(i), 32'd0);
    end
    ticket = post_write(0, TRIG_BASE, 32'h1);
    return ticket;
  endfunction

  // RUN: RX RESETS
  localparam int CONTROL_LANE = 2;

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

    for (int k = 0; k < 4; k++) begin
      wait_lane_word(0, frame_start_word(10 + 14 * k));
      ring_read(0, LINK_COUNT, link_before);
      rx_rst_n[k] = 1'b0;
      #(RESET_LENGTH);

      // The requests leave one ring edge ahead of the release, so that their
      // first byte is sampled at the first ring edge after it.
      @(negedge ring_clk);
      tickets.delete();
      tickets.push_back(post_read(1 + k, CONTROL));
      tickets.push_back(post_read(1 + k, SEED));
      @(negedge ring_clk);
      rx_rst_n[k] = 1'b1;
      released[k] = $realtime;
      collect(tickets[0], control);
      collect(tickets[1], seed);
      check(control == ((k == CONTROL_LANE) ? 32'h0 : params[28]) && seed[22:0] == params[2 + k][22:0],
            $sformatf("lane%0d_access_after_reset", k), $sformatf("CONTROL 0x%x, SEED 0x%06x", control, seed));

      wait_aligned(200, reached);
      ring_read(0, LINK_COUNT, link_after);
      check(reached && link_after[15:0] == link_before[15:0] + 16'd1, $sformatf("lane%0d_realigned", k),
            $sformatf("realignments %0d to %0d", link_before[15:0], link_after[15:0]));
    end

    wait_lane_word(0, frame_start_word(frames - 3));
    snapshot_lanes();
    corrections_after = 0;
    for (int f = 0; f < frames; f++) begin
      if (frame_start_word(f) > released[CONTROL_LANE] && frame_status[f][8 + CONTROL_LANE]) begin
        corrections_after++;
      end
    end
    check(lane_corrected[CONTROL_LANE] == 32'd0, "correction_stays_disabled",
          $sformatf("lane %0d CORRECTED %0d with %0d frames to correct after its reset", CONTROL_LANE,
                    lane_corrected[CONTROL_LANE], corrections_after));
    for (int k = 0; k < 4; k++) begin
      check(lane_drops[k][31:16] == 16'd0, $sformatf("lane%0d_no_overflow", k), $sformatf("DROPS 0x%08x", lane_drops[k]));
    end

    analyse_trace(mark, trace_log.size());
    check_trace_addresses("trace_addresses");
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

    program_case(1'b0);
    collect(post_write(0, CAPTURE_CFG, 32'h7FF), data);
    collect(post_sync_comparator(), data);
    wait_aligned(200, reached);
    check(reached, "aligned");
    first_mark = arm_marks[0];

    wait_lane_word(0, frame_start_word(12));
    snapshot_lanes();
    for (int k = 0; k < 4; k++) begin
      drops_before[k] = lane_drops[k];
    end

    core_rst_n = 1'b0;
    writes_at_reset = trace_log.size();
    #(RESET_LENGTH);
    @(negedge ring_clk);
    tickets.push_back(post_read(0, CAPTURE_STATUS));
    tickets.push_back(post_write(0, TRACE_READ, 32'd3));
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
    check(value == 64'd0 && find_hist_clear(0, released) > 0.0 && find_hist_clear(0, released) < answered,
          "hist_read_waits_for_clear", $sformatf("0x%016x", value));
    for (int k = 0; k < 4; k++) begin
      check(find_hist_clear(k, released) > 0.0, $sformatf("lane%0d_hist_cleared", k), "128 words written with zero");
    end
    ring_read(0, CAPTURE_STATUS, state);
    check(state[1:0] == 2'(STATE_IDLE), "trig_in_after_reset_ignored", $sformatf("CAPTURE_STATUS 0x%x", state[3:0]));

    wait_aligned(200, reached);
    check(reached, "realigned");
    writes_at_rearm = trace_log.size();
    check(writes_at_rearm == writes_at_reset, "no_writes_while_idle",
          $sformatf("%0d trace writes between the reset and the new arm", writes_at_rearm - writes_at_reset));
    arm_capture();
    wait_lane_word(0, frame_start_word(frames - 20));

    snapshot_lanes();
    for (int k = 0; k < 4; k++) begin
      check(lane_drops[k][15:0] == drops_before[k][15:0], $sformatf("lane%0d_kept_lock", k),
            $sformatf("lock losses %0d before, %0d after", drops_before[k][15:0], lane_drops[k][15:0]));
    end

    analyse_trace(first_mark, writes_at_reset);
    check(trace_mismatches == 0 && segments.size() == 1, "trace_before_reset",
          $sformatf("%0d entries equal the model", writes_at_reset - first_mark));
    analyse_trace(writes_at_rearm, trace_log.size(), 1'b1);
    check(trace_mismatches == 0 && segments.size() == 1, "trace_after_rearm",
          $sformatf("%0d entries equal the model, no word from before the reset", trace_log.size() - writes_at_rearm));
    check_pulses_against_writes("comparator_restored", writes_at_rearm, trace_log.size(), MATCH_SYNC_WORD);
    check_trace_addresses("trace_addresses");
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
    tickets.push_back(post_write(0, CAPTURE_CFG, CFG_TRIG_OUT_FORWARD | 32'h123));
    tickets.push_back(post_write(0, TRIG_BASE + 8'd1, 32'hA5A5_0001));
    tickets.push_back(post_write(1 + CONTROL_LANE, CONTROL, 32'h0));
    foreach (tickets[i]) begin
      collect(tickets[i], data);
    end
    wait_aligned(200, reached);
    check(reached, "aligned");
    mark = arm_marks[0];
    seeded = 0;
    for (int k = 0; k < 4; k++) begin
      if (params[2 + k][22:0] != seed_default(k)) begin
        seeded++;
      end
    end
    check(seeded > 0, "case_seed_programmed", $sformatf("%0d lanes on a programmed seed", seeded));

    wait_ring_cycles(40);
    sample_edge = core_now() + 4;
    pulse_trig_in(sample_edge);
    wait_core_edge(sample_edge + 8);
    check(pulse_at(sample_edge + TRIG_OUT_LATENCY), "forward_before_reset", "trig_in forwarded to trig_out");
    ring_read(0, LINK_COUNT, link_before);
    snapshot_lanes();
    corrected_before = lane_corrected[CONTROL_LANE];
    check(corrected_before == 32'd0, "correction_disabled_before_reset",
          $sformatf("lane %0d CORRECTED %0d", CONTROL_LANE, corrected_before));

    // A read in flight when the reset asserts is dropped.
    wait_lane_word(0, frame_start_word(20));
    @(negedge ring_clk);
    tickets.delete();
    tickets.push_back(u_ring.post(3'd4, RING_OP_READ, LANE_INFO, 32'd0));
    wait_ring_cycles(8);
    ring_rst_n = 1'b0;
    dropped = u_ring.dropped_by_reset;
    #(RESET_LENGTH);

    // A packet whose first byte is sampled at the first edge after the
    // release has no idle cycle ahead of it and must be dropped. The one
    // after the next idle cycle is answered.
    u_ring.idle_after_reset = 0;
    @(negedge ring_clk);
    tickets.push_back(u_ring.post(3'd0, RING_OP_READ, CAPTURE_CFG, 32'd0, 1'b0, 6, 0, 1'b1));
    tickets.push_back(u_ring.post(3'd0, RING_OP_READ, TOP_INFO, 32'd0, 1'b0, 6, 1, 1'b0));
    u_ring.send_in_reset = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.send_in_reset = 1'b0;
    released = $realtime;
    for (int k = 0; k < 4; k++) begin
      if (params[2 + k][22:0] != seed_default(k)) begin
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
      check(data[22:0] == seed_default(k), $sformatf("lane%0d_seed_default", k), $sformatf("0x%06x", data));
      ring_read(1 + k, CONTROL, data);
      check(data == 32'h1, $sformatf("lane%0d_control_default", k), $sformatf("0x%08x", data));
    end
    ring_read(0, READ_STATUS, status);
    check(status[11:8] == 4'hF && status[16], "lanes_stay_ready", $sformatf("READ_STATUS 0x%08x", status));

    wait_ring_cycles(50);
    sample_edge = core_now() + 4;
    pulse_trig_in(sample_edge);
    wait_core_edge(sample_edge + 12);
    check(pulses_between(sample_edge, sample_edge + 12) == 0, "core_copy_default", "trig_in no longer forwarded");

    wait_lane_word(0, frame_start_word(frames - 12));
    snapshot_lanes();
    corrections_after = 0;
    for (int f = 0; f < frames - 14; f++) begin
      if (frame_start_word(f) > released + 2 * FRAME_WORDS && frame_status[f][8 + CONTROL_LANE]) begin
        corrections_after++;
      end
    end
    check(corrections_after == 0 || lane_corrected[CONTROL_LANE] != 32'd0, "correction_default",
          $sformatf("lane %0d CORRECTED %0d after the reset, %0d frames to correct", CONTROL_LANE,
                    lane_corrected[CONTROL_LANE], corrections_after));
    ring_read(0, LINK_COUNT, link_after);
    check(link_after[15:0] == link_before[15:0], "no_realignment",
          $sformatf("realignments %0d before, %0d after", link_before[15:0], link_after[15:0]));
    analyse_trace(mark, trace_log.size());
    check(trace_mismatches == 0 && segments.size() == 1, "trace_untouched",
          $sformatf("%0d entries equal the model in one segment, seeded lanes compared up to the reset",
                    trace_log.size() - mark));

    // A lane that returns to its default seed descrambles every data word
    // differently from the model once the copy has landed.
    for (int k = 0; k < 4; k++) begin
      if (params[2 + k][22:0] != seed_default(k)) begin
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

  task automatic collect_any(int ticket, output logic [31:0] data, output bit lost);
    bit error;
    u_ring.wait_ticket(ticket, data, error, lost);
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
      default: case_name = "";
    endcase
    rx_ppm = (test_name == "ppm_plus") ? 300.0 : (test_name == "ppm_minus") ? -300.0 : 0.0;
    rx_ratio = (test_name == "rates") ? UHBR13_RATIO : 1.0;
    $display("run %s on case %s, core_clk %0.3f ns, rx clocks %0.3f ns", test_name, case_name, core_period,
             core_period * rx_ratio / (1.0 + rx_ppm * 1.0e-6));

    if (case_name == "") begin
      fail("run", {"unknown test ", test_name});
      finish_run();
    end
    load_case();

    // Lanes run at the core period, or at the UHBR13.5 period, offset by the
    // run's ppm, each with a phase of its own so that no rx edge coincides
    // with a core edge.
    u_core_clock.start(core_period, 0.5 * core_period);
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

    apply_reset();
    case (test_name)
      "workload": run_workload();
      "ppm_plus": run_link();
      "ppm_minus": run_link();
      "rates": run_link();
      "burst": run_burst();
      "clear": run_clear();
      "trigger": run_trigger();
      "errors": run_errors();
      "lanestop": run_lanestop();
      "rx_resets": run_rx_resets();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      default: fail("run", {"no sequence for ", test_name});
    endcase
    if (trigger_cycles_max >= 0) begin
      $display("FIGURE trigger_cycles %0d", trigger_cycles_max);
    end
    finish_run();
  end

  task automatic finish_run();
    $display("%0d checks passed, %0d failed, at %0.1f ns", checks_passed, checks_failed, $realtime);
    if (checks_failed == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    fail("watchdog", $sformatf("run %s did not finish within %0.0f ns", test_name, WATCHDOG));
    finish_run();
  end

endmodule
