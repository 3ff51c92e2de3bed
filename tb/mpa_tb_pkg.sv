// Records of the SRAM writes seen by the testbench, its figures and its check accounting.
package mpa_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // RING PROTOCOL
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ = 2'd2;

  // CHECK ACCOUNTING
  int checks_passed = 0;
  int checks_failed = 0;
  int failures_shown = 0;

  function automatic void fail(string area, string text);
    checks_failed++;
    if (failures_shown < 40) begin
      $display("FAIL %s at %0.3f ns: %s", area, $realtime, text);
    end
    failures_shown++;
  endfunction

  function automatic void check(bit ok, string name, string detail = "");
    if (ok) begin
      checks_passed++;
      $display("check %s: ok %s", name, detail);
    end else begin
      fail(name, detail);
    end
  endfunction

  // INSTANCE NAMES
  // The macro models pass their path; the unit number is the first digit run
  // after the key, within the same path component.
  function automatic int number_after(string path, string key);
    int position;
    int value;
    bit found;

    position = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        position = i + key.len();
      end
    end
    if (position < 0) begin
      return -1;
    end

    value = 0;
    found = 1'b0;
    for (int i = position; i < path.len(); i++) begin
      if (path.getc(i) == "." || (found && (path.getc(i) < "0" || path.getc(i) > "9"))) begin
        break;
      end
      if (path.getc(i) >= "0" && path.getc(i) <= "9") begin
        value = value * 10 + (path.getc(i) - "0");
        found = 1'b1;
      end
    end
    return found ? value : -1;
  endfunction

  function automatic int cycles_between(realtime first, realtime last, realtime period);
    return $rtoi((last - first) / period + 0.5);
  endfunction

  // TRACE BANK WRITES
  typedef struct {
    realtime      stamp;
    int           entry;          // bank * 256 + word, or -1 for an unknown bank
    logic [127:0] data;
  } trace_write_t;

  trace_write_t trace_log[$];
  string        unknown_macros[$];

  // Banks are named either by number or as the west (even) and east (odd)
  // bank of a numbered pair.
  function automatic bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int trace_bank(string inst);
    int pair;
    pair = number_after(inst, "pair");
    if (pair >= 0 && contains(inst, "west")) begin
      return 2 * pair;
    end
    if (pair >= 0 && contains(inst, "east")) begin
      return 2 * pair + 1;
    end
    return number_after(inst, "bank");
  endfunction

  function automatic void note_trace_write(string inst, logic [7:0] addr, logic [127:0] data);
    trace_write_t record;
    int bank;
    bank = trace_bank(inst);
    record.stamp = $realtime;
    record.entry = (bank >= 0 && bank < 8) ? bank * 256 + int'(addr) : -1;
    record.data = data;
    if (record.entry < 0) begin
      unknown_macros.push_back(inst);
    end
    trace_log.push_back(record);
  endfunction

  // HISTOGRAM WRITES
  typedef struct {
    realtime     stamp;
    int          lane;
    logic [6:0]  word;
    logic [63:0] data;
  } hist_write_t;

  hist_write_t hist_log[$];

  // FEC BUFFER PAIRS
  // A pair is accepted when its 66th buffer word is written. Within a pair
  // the writes come three or four cycles apart, as frame words leave the
  // gearbox, so intervals are taken between the last writes of pairs. A
  // pause of more than twelve rx cycles ends a stream of pairs, so that an
  // interval is only measured between pairs that follow each other without
  // a break in lock.
  localparam int PAIR_WORDS = 66;
  localparam int PAUSE_CYCLES = 12;

  realtime rx_period [4] = '{1.0, 1.0, 1.0, 1.0};
  realtime fec_last_write [4] = '{-1.0, -1.0, -1.0, -1.0};
  realtime fec_pair_end [4] = '{-1.0, -1.0, -1.0, -1.0};
  int      fec_words [4] = '{0, 0, 0, 0};
  int      fec_pairs [4] = '{0, 0, 0, 0};
  int      pair_intervals = 0;
  int      pair_cycles_max = 0;
  int      pair_cycles_min = 1 << 30;

  function automatic void note_fec_write(int lane);
    realtime now;
    int interval;
    now = $realtime;

    if (fec_last_write[lane] < 0.0 || now - fec_last_write[lane] > PAUSE_CYCLES * rx_period[lane]) begin
      fec_words[lane] = 0;
      fec_pair_end[lane] = -1.0;
    end
    fec_words[lane]++;
    fec_last_write[lane] = now;

    if (fec_words[lane] % PAIR_WORDS == 0) begin
      if (fec_pair_end[lane] >= 0.0) begin
        interval = cycles_between(fec_pair_end[lane], now, rx_period[lane]);
        pair_intervals++;
        if (interval > pair_cycles_max) begin
          pair_cycles_max = interval;
        end
        if (interval < pair_cycles_min) begin
          pair_cycles_min = interval;
        end
      end
      fec_pair_end[lane] = now;
      fec_pairs[lane]++;
    end
  endfunction

  function automatic void note_regfile_write(string inst, logic [6:0] addr, logic [63:0] data);
    hist_write_t record;
    int lane;
    lane = number_after(inst, "u_lane");
    if (lane >= 0 && lane < 4) begin
      note_fec_write(lane);
      return;
    end

    lane = number_after(inst, "hist");
    if (lane >= 0 && lane < 4) begin
      record.stamp = $realtime;
      record.lane = lane;
      record.word = addr;
      record.data = data;
      hist_log.push_back(record);
    end else begin
      unknown_macros.push_back(inst);
    end
  endfunction

endpackage
