// Case data from the reference model, and the functions that check the design against it.
package mpa_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import mpa_tb_pkg::*;

  localparam int MAX_FRAMES = 128;
  localparam int PARAMS_LINES = 141;
  localparam int FRAME_SYMBOLS = 117;
  localparam int FRAME_STORED = 116;
  localparam int FRAME_WORDS = 198;
  localparam int MAX_SYMBOLS = MAX_FRAMES * FRAME_SYMBOLS;
  localparam int TRACE_ENTRIES = 2048;
  localparam int TRIGGER_BOUND = 9;
  localparam int PAIR_BOUND = 198;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime CLOCK_STOP_AFTER = 5.0;        // four rx cycles of a reset seen before the stop
  localparam realtime CLOCK_STOP_PAST_RELEASE = 40.0;
  localparam realtime WATCHDOG = 200000.0;
  localparam realtime UHBR13_RATIO = 1.481;
  localparam realtime LOW_RATE_RATIO = 2.0;

  // LANE TIMING
  // In rx cycles at 1.0 ns. The copy of the configuration lands on the third rx edge after the
  // third ring edge that follows the release of ring_rst_n.
  localparam int AM_AFTER_LOCK = 343;                // frame word to AM write, first frame after lock
  localparam int OVERLAP_RING_FRAMES = 6;
  localparam int SHORT_HOLD_EARLIEST = -1;           // copy landing against lane 0's AM
  localparam int SHORT_HOLD_LATEST = 8;
  localparam int AM_TAKEN_EARLIEST = -21;
  localparam int AM_TAKEN_LATEST = -12;
  localparam int AM_LOST_EARLIEST = -6;
  localparam int AM_LOST_LATEST = -1;
  localparam int LANE1_ALONE_EARLIEST = 6;         // lane 1's copy against lane 0's AM
  localparam int LANE1_ALONE_LATEST = 12;
  localparam int LANE2_ALONE_EARLIEST = 6;         // lane 2's copy against lane 0's AM
  localparam int LANE2_ALONE_LATEST = 12;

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

  // CASE DATA
  logic [31:0]  params [0:PARAMS_LINES-1];
  logic [32:0]  frame_status [0:MAX_FRAMES-1];   // bit 32 marks a line the file did not fill
  logic [130:0] symbols [0:MAX_SYMBOLS-1];
  logic [31:0]  symbol_info [0:MAX_SYMBOLS-1];
  logic [31:0]  counters_expected [0:15];
  logic [63:0]  hist_expected [0:511];

  int frames = 0;
  int stored_list[$];                     // symbol numbers that the trace stores, in order
  int stored_position [0:MAX_SYMBOLS-1];  // place of a symbol in stored_list, or -1
  int frame_first_stored [0:MAX_FRAMES-1];

  // TRIGGER OUTPUT MONITOR
  // A pulse is logged with the edge that set the trig_out register, one
  // before the edge at which the testbench sees it.
  longint trig_pulses[$];
  bit     watch_trigger = 1'b0;

  // LANE COUNTERS
  logic [31:0] lane_corrected [4];
  logic [31:0] lane_uncorrectable [4];
  logic [31:0] lane_drops [4];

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

  int arm_marks[$];                       // trace writes logged before each arm

  // MATCH SOURCES
  localparam int MATCH_CASE = 0;
  localparam int MATCH_SYNC_WORD = 1;
  localparam int MATCH_KINDS = 2;
  logic [31:0] kinds_ctrl [2];                    // TRIG_CTRL of both comparators in a kind capture

  // ALLOCATION BEYOND THE CASE
  // One slot that the testbench allocates on top of the case's table, in force from the first
  // symbol that the case's first ACT tags.
  int added_slot = -1;
  int added_vc = 0;
  int added_from = 0;

  int trigger_cycles_max = -1;

  // RUN CONSTANTS
  localparam realtime HIST_READ_LANDING = 70.0;   // ring write of HIST_READ to the update compare
  localparam int STORM_CLEARS = 32;
  localparam int EVENT_AFTER_FRAME = 330;            // frame word to the event of symbol 0
  localparam realtime STORM_MARGIN = 20.0;
  localparam int STORE_LATENCY = 6;
  localparam int TRIG_OUT_LATENCY = 4;
  localparam int CONTROL_LANE = 2;
  localparam int RELOCK_FRAMES = 6;                  // lane whose correction is switched off
  localparam int ALIGN_FRAMES = 5;                   // line frames by which the link must be aligned
  localparam int LOCKLOSS_LOSSES = 5;
  localparam int FRAMELOCK_LOSSES = 6;
  localparam int FRAMELOCK_PAIRS = 5;                // losses in two lanes in consecutive frames
  localparam int TWOLOSS_BETWEEN = 5;                // whole frames between the losses of a pair
  localparam int LATE_LANE_WORDS = 33;               // lane 3's further lag, rx cycles
  localparam int LATE_LANE_FRAMES = 9;
  localparam int LATE_RELOCK_WORDS = 21;             // lane 3's lag with lanes 0 to 2 locked again
  localparam int LATE_RELOCK_FIRST = 10;             // frames polled
  localparam int LATE_RELOCK_LAST = 17;
  localparam int ADDED_SLOT = 55;
  localparam int ADDED_VC = 33;

  class bench;

    // CASE LOOK-UPS
    static function logic [127:0] symbol_data(int symbol);
      return symbols[symbol][127:0];
    endfunction

    static function int symbol_frame(int symbol);
      return symbol / FRAME_SYMBOLS;
    endfunction

    static function logic [7:0] symbol_matches(int symbol);
      return symbol_info[symbol][23:16];
    endfunction

    // VC of a symbol's slot in the active table, with the testbench's own allocation.
    static function logic [5:0] symbol_vc(int symbol);
      if (added_slot >= 0 && symbol >= added_from && symbol_info[symbol][6] &&
          int'(symbol_info[symbol][5:0]) == added_slot) begin
        return 6'(added_vc);
      end
      return symbol_info[symbol][15:10];
    endfunction

    static function void add_allocation(int slot, int vc);
      added_slot = slot;
      added_vc = vc;
      added_from = MAX_SYMBOLS;
      for (int i = 0; i < frames * FRAME_SYMBOLS && added_from == MAX_SYMBOLS; i++) begin
        if (symbol_info[i][15:10] != 6'd0) begin
          added_from = i;
        end
      end
    endfunction

    static function int frame_start_word(int frame);
      return int'(frame_status[frame][31:16]);
    endfunction

    // The symbols that the trace stores, in order, and where each frame's
    // first one stands among them.
    static function void index_case();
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
    endfunction

    static function logic [22:0] seed_default(int lane);
      return 23'h1DBFBC ^ (23'(lane) << 19);
    endfunction

    // CORE EDGES
    // Edges are numbered from the core clock's first rise, as its generator
    // places them.
    static realtime core_first_rise = 0.5;
    static realtime core_clock_period = 1.0;

    static function longint core_edge(realtime stamp);
      return longint'((stamp - core_first_rise) / core_clock_period);
    endfunction

    // The last rising edge at or before now, which may fall between edges.
    static function longint core_now();
      return longint'($floor(($realtime - core_first_rise) / core_clock_period + 0.001));
    endfunction

    // TRIGGER PULSES
    static function int pulses_between(longint first, longint last);
      int count;
      count = 0;
      foreach (trig_pulses[i]) begin
        if (trig_pulses[i] >= first && trig_pulses[i] <= last) begin
          count++;
        end
      end
      return count;
    endfunction

    static function bit pulse_at(longint cycle);
      foreach (trig_pulses[i]) begin
        if (trig_pulses[i] == cycle) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // RING REQUESTS
    static function int post_write(int node, logic [7:0] address, logic [31:0] data, bit error = 1'b0);
      return ring_requests::post(3'(node), RING_OP_WRITE, address, data, error);
    endfunction

    static function int post_read(int node, logic [7:0] address, bit error = 1'b0);
      return ring_requests::post(3'(node), RING_OP_READ, address, 32'd0, error);
    endfunction

    // LANE COUNTERS
    static function void check_counters_against_model();
      for (int k = 0; k < 4; k++) begin
        check(lane_corrected[k] == counters_expected[4*k], $sformatf("lane%0d_corrected", k),
              $sformatf("read %0d, model %0d", lane_corrected[k], counters_expected[4*k]));
        check(lane_uncorrectable[k] == counters_expected[4*k+1], $sformatf("lane%0d_uncorrectable", k),
              $sformatf("read %0d, model %0d", lane_uncorrectable[k], counters_expected[4*k+1]));
        check(lane_drops[k] == counters_expected[4*k+2], $sformatf("lane%0d_drops", k),
              $sformatf("read 0x%08x, model 0x%08x", lane_drops[k], counters_expected[4*k+2]));
      end
    endfunction

    // HISTOGRAM SHADOW
    // The histogram SRAM writes give every value that a word has held, so the
    // whole histogram is compared from them and a sample is read over the ring.
    static function logic [63:0] hist_value_at(int lane, int word, realtime stamp);
      logic [63:0] value;
      value = 64'd0;
      foreach (hist_log[i]) begin
        if (hist_log[i].stamp <= stamp && hist_log[i].lane == lane && int'(hist_log[i].word) == word) begin
          value = hist_log[i].data;
        end
      end
      return value;
    endfunction

    static function bit hist_value_held(int lane, int word, logic [63:0] value, realtime first, realtime last);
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

    static function int hist_writes_between(int lane, int word, realtime first, realtime last);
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

    // After an rx reset in mid-traffic a lane loses the events of the frames
    // around the reset, from the one in the decoder to the one on which it
    // locks again. The histogram must then hold no more than the model in any
    // counter and no less than the model less those frames' events (at most
    // four a frame), and a lane with correction off must add nothing.
    static function void check_hist_after_resets(string name, int reset_frame [4], int quiet_lane);
      logic [63:0] value;
      logic [63:0] model;
      int over;
      int counted;
      int expected;
      int at_risk;
      for (int k = 0; k < 4; k++) begin
        over = 0;
        counted = 0;
        expected = 0;
        for (int w = 0; w < 128; w++) begin
          value = hist_value_at(k, w, $realtime);
          model = (k == quiet_lane) ? 64'd0 : hist_expected[128*k+w];
          if (value[31:0] > model[31:0] || value[63:32] > model[63:32]) begin
            over++;
          end
          counted += int'(value[31:0]) + int'(value[63:32]);
          expected += int'(model[31:0]) + int'(model[63:32]);
        end
        at_risk = 0;
        for (int f = reset_frame[k] - 2; f <= reset_frame[k] + RELOCK_FRAMES; f++) begin
          if (k != quiet_lane && f >= 0 && f < frames && frame_status[f][8 + k]) begin
            at_risk += 4;
          end
        end
        check(over == 0 && counted <= expected && counted >= expected - at_risk, $sformatf("%s_lane%0d", name, k),
              $sformatf("%0d events counted, model %0d less up to %0d around the reset, %0d words above the model",
                        counted, expected, at_risk, over));
      end
    endfunction

    // Every word must be written with zero, once and in order, in 128
    // consecutive writes. Returns the time of the first of them, or -1. A
    // clear that restarts before it ends begins a new run at word 0.
    static function realtime find_hist_clear(int lane, realtime after);
      int word;
      realtime start;
      word = 0;
      start = -1.0;
      foreach (hist_log[i]) begin
        if (hist_log[i].lane == lane && hist_log[i].stamp > after) begin
          if (hist_log[i].data == 64'd0 && (int'(hist_log[i].word) == word || hist_log[i].word == '0)) begin
            if (hist_log[i].word == '0) begin
              start = hist_log[i].stamp;
              word = 0;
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

    static function void check_hist_shadow(string name, realtime stamp);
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
    endfunction

    // TRACE ANALYSIS
    static function logic [127:0] compare_mask(realtime stamp);
      logic [127:0] mask;
      mask = '1;
      for (int k = 0; k < 4; k++) begin
        if (stamp >= lane_masked_from[k]) begin
          mask[32*k +: 32] = 32'd0;
        end
      end
      return mask;
    endfunction

    static function bit entry_matches(int write, int position);
      logic [127:0] mask;
      if (write >= trace_log.size() || position < 0 || position >= stored_list.size()) begin
        return 1'b0;
      end
      mask = compare_mask(trace_log[write].stamp);
      return ((trace_log[write].data ^ symbol_data(stored_list[position])) & mask) == 128'd0;
    endfunction

    static function bit run_matches(int write, int position);
      bit agree;
      agree = entry_matches(write, position);
      for (int i = 1; i < 4 && write + i < trace_log.size() && agree; i++) begin
        agree = entry_matches(write + i, position + i);
      end
      return agree;
    endfunction

    // A segment starts on the first stored symbol of a frame, or anywhere for
    // the first segment after an arm that landed while the link was aligned.
    static function int locate_segment(int write, int first_frame, bit anywhere);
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

    static function void analyse_trace(int first_write, int last_write, bit anywhere = 1'b0);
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
    static function int realign_frame_after(int frame);
      for (int f = frame + 1; f < frames; f++) begin
        if (frame_status[f][3:0] == 4'hF && frame_status[f-1][3:0] != 4'hF) begin
          return f;
        end
      end
      return -1;
    endfunction

    static function void check_segments_against_model(string name);
      int expected;
      int wrong;
      int count [MAX_FRAMES];
      int first;
      int last;
      int missing;

      wrong = 0;
      for (int i = 1; i < segments.size(); i++) begin
        if (segments[i].frame != realign_frame_after(segments[i-1].frame)) begin
          wrong++;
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

      // Realignments after the last stored frame cannot start a segment.
      expected = 1;
      for (int f = (segments.size() > 0) ? realign_frame_after(segments[0].frame) : -1; f >= 0 && f <= last;
           f = realign_frame_after(f)) begin
        expected++;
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
    endfunction

    // Entry addresses run from 0 after each arm and advance by one per write.
    static function void check_trace_addresses(string name);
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
    endfunction

    // Each write of a matching symbol must follow its trig_out pulse by exactly
    // two cycles, and no other pulse may fall inside the capture. Matches are
    // the case's comparators (the model's info), the testbench's own
    // comparator on the MTP header sync word in lane 0, or its two unmasked
    // comparators of a kind capture.
    // An enabled comparator with a clear mask matches the data symbols of
    // its kind, as the model's info marks them.
    static function bit kind_match(logic [31:0] ctrl, int symbol);
      logic [31:0] info;
      info = symbol_info[symbol];
      if (!ctrl[0] || symbols[symbol][129:128] != 2'd0) begin
        return 1'b0;
      end
      case (ctrl[2:1])
        2'd0: return 1'b1;
        2'd1: return info[7];
        2'd2: return info[8] && (ctrl[13:8] == 6'd0 || symbol_vc(symbol) == ctrl[13:8]);
        default: return info[6] && info[5:0] != 6'd0 && symbol_vc(symbol) == ctrl[13:8];
      endcase
    endfunction

    static function bit expected_match(int symbol, int source);
      if (source == MATCH_SYNC_WORD) begin
        return symbols[symbol][129:128] == 2'd0 && symbols[symbol][31:8] == 24'hC35A96;
      end
      if (source == MATCH_KINDS) begin
        return kind_match(kinds_ctrl[0], symbol) || kind_match(kinds_ctrl[1], symbol);
      end
      return symbol_matches(symbol) != 8'd0;
    endfunction

    static function void check_pulses_against_writes(string name, int first_write, int last_write, int source = MATCH_CASE);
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
    endfunction

    // CASE PROGRAMMING
    static function bit case_has_trigger();
      for (int k = 0; k < 4; k++) begin
        if (params[32 + 9*k][0]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function int post_comparators();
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

    // TRIGGER TIMING
    static function void report_trigger_cycles(int cycles);
      check(cycles <= TRIGGER_BOUND, "trigger_cycles", $sformatf("%0d core cycles from presentation to store", cycles));
      if (cycles > trigger_cycles_max) begin
        trigger_cycles_max = cycles;
      end
    endfunction

    // The cycle at which a stored symbol will be presented, from the store
    // time of the same word in an earlier frame; the rhythm repeats every
    // frame when all clocks share one period. Returns -1 when no earlier
    // write of that word exists, or -2 when the rhythm is not periodic.
    static function longint predict_presentation(int first_write, int target);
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

    static function bit neighbours_quiet(int target);
      int position;
      position = stored_position[target];
      for (int p = position - 2; p <= position + 2; p++) begin
        if (p != position && p >= 0 && p < stored_list.size() && symbol_matches(stored_list[p]) != 8'd0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function logic [127:0] trace_value(int entry);
      logic [127:0] value;
      value = 128'd0;
      foreach (trace_log[i]) begin
        if (trace_log[i].entry == entry) begin
          value = trace_log[i].data;
        end
      end
      return value;
    endfunction

    // COMPARATOR ON THE MTP SYNC WORD
    static function int post_sync_comparator();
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

    // VERDICT
    static function void finish_run();
      check(fec_write_faults == 0 && fec_writes_checked > 0, "fec_buffer_writes",
            $sformatf("%0d buffer writes in circular order, at least %0d cycles apart", fec_writes_checked,
                      WRITE_SPACING));
      if (trigger_cycles_max >= 0) begin
        $display("FIGURE trigger_cycles %0d", trigger_cycles_max);
      end
      $display("%0d checks passed, %0d failed, at %0.1f ns", checks_passed, checks_failed, $realtime);
      if (checks_failed == 0 && checks_passed > 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction
  endclass

endpackage
