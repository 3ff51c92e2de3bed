// Ring requests, SRAM write records, figures and check accounting of the testbench.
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

  // The bodies sit in a class, so that the simulator compiles them once
  // rather than at every call.
  class check_log;
    static function void fail(string area, string text);
      checks_failed++;
      if (failures_shown < 40) begin
        $display("FAIL %s at %0.3f ns: %s", area, $realtime, text);
      end
      failures_shown++;
    endfunction

    static function void check(bit ok, string name, string detail);
      if (ok) begin
        checks_passed++;
        $display("check %s: ok %s", name, detail);
      end else begin
        fail(name, detail);
      end
    endfunction
  endclass

  function automatic void fail(string area, string text);
    check_log::fail(area, text);
  endfunction

  function automatic void check(bit ok, string name, string detail = "");
    check_log::check(ok, name, detail);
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

  // RING REQUESTS
  // Requests wait here for the ring master to send them, then in flight
  // until their response returns, and their tickets until they are taken.
  typedef struct {
    int          ticket;
    logic [7:0]  header;
    logic [7:0]  address;
    logic [31:0] data;
    int          length;          // bytes sent, 6 for a whole packet
    int          gap;             // idle cycles ahead of the packet
    bit          drop_expected;
    bit          answer_expected;
    bit          error_expected;
    longint      sent_cycle;
  } ring_request_t;

  class ring_requests;
    static ring_request_t send_queue[$];
    static ring_request_t in_flight[$];
    static bit            ticket_done [int];
    static bit            ticket_lost [int];
    static bit            ticket_error [int];
    static logic [31:0]   ticket_data [int];
    static int            next_ticket = 0;

    static function int post(logic [2:0] node, logic [1:0] op, logic [7:0] address, logic [31:0] data,
                             bit error_expected = 1'b0, int length = 6, int gap = 0, bit drop_expected = 1'b0);
      ring_request_t request;
      request.ticket = next_ticket;
      request.header = {1'b0, node, 2'b00, op};
      request.address = address;
      request.data = (op == RING_OP_READ) ? 32'd0 : data;
      request.length = length;
      request.gap = gap;
      request.drop_expected = drop_expected;
      request.answer_expected = (node <= 3'd4) && (length == 6);
      request.error_expected = error_expected;
      request.sent_cycle = 0;
      next_ticket++;
      send_queue.push_back(request);
      return request.ticket;
    endfunction

    static function bit done(int ticket);
      return ticket_done.exists(ticket);
    endfunction

    static function void finish(ring_request_t request, logic [31:0] data, bit error, bit lost);
      ticket_data[request.ticket] = data;
      ticket_error[request.ticket] = error;
      ticket_lost[request.ticket] = lost;
      ticket_done[request.ticket] = 1'b1;
    endfunction

    // The response data of a request, which must not have been lost.
    static function logic [31:0] answer(int ticket);
      logic [31:0] data;
      bit error;
      bit lost;
      take(ticket, data, error, lost);
      if (lost) begin
        fail("ring", $sformatf("request %0d got no response", ticket));
      end
      return data;
    endfunction

    static function void take(int ticket, output logic [31:0] data, output bit error, output bit lost);
      data = ticket_data[ticket];
      error = ticket_error[ticket];
      lost = ticket_lost[ticket];
      ticket_done.delete(ticket);
      ticket_data.delete(ticket);
      ticket_error.delete(ticket);
      ticket_lost.delete(ticket);
    endfunction
  endclass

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
  localparam int BUFFER_WORDS = 128;
  localparam int PAUSE_CYCLES = 12;
  localparam int WRITE_SPACING = 3;

  realtime rx_period [4] = '{1.0, 1.0, 1.0, 1.0};
  realtime fec_last_write [4] = '{-1.0, -1.0, -1.0, -1.0};
  realtime fec_pair_end [4] = '{-1.0, -1.0, -1.0, -1.0};
  int      fec_words [4] = '{0, 0, 0, 0};
  int      fec_pairs [4] = '{0, 0, 0, 0};
  int      pair_intervals = 0;
  int      pair_cycles_max = 0;
  int      pair_cycles_min = 1 << 30;

  // Pairs follow each other around the circular buffer. A stream of writes
  // starts on the word after the last whole pair (word 0 after an rx reset),
  // and so does a frame that replaces a discarded one.
  int      fec_last_word [4] = '{-1, -1, -1, -1};
  int      fec_resume_word [4] = '{0, 0, 0, 0};
  bit      fec_watch = 1'b0;          // set once the reset has acted
  int      fec_writes_checked = 0;
  int      fec_write_faults = 0;

  function automatic void fec_restart(int lane);
    fec_resume_word[lane] = 0;
    fec_last_write[lane] = -1.0;
  endfunction

  function automatic void fec_fault(int lane, string text);
    fec_write_faults++;
    if (fec_write_faults <= 4) begin
      fail("fec_buffer", $sformatf("lane %0d %s", lane, text));
    end
  endfunction

  function automatic void note_fec_write(int lane, int word, logic [63:0] data);
    realtime now;
    int interval;
    bit stream_start;
    if (!fec_watch) begin
      return;
    end
    now = $realtime;

    stream_start = fec_last_write[lane] < 0.0 || now - fec_last_write[lane] > PAUSE_CYCLES * rx_period[lane];
    if (stream_start) begin
      fec_words[lane] = 0;
      fec_pair_end[lane] = -1.0;
      if (word != fec_resume_word[lane]) begin
        fec_fault(lane, $sformatf("stream starts at buffer word %0d, expected %0d", word, fec_resume_word[lane]));
      end
    end else if (now - fec_last_write[lane] < (WRITE_SPACING - 0.5) * rx_period[lane]) begin
      fec_fault(lane, $sformatf("buffer word %0d written %0.3f ns after the last write", word,
                                now - fec_last_write[lane]));
    end else if (word == fec_resume_word[lane] && fec_words[lane] % PAIR_WORDS != 0) begin
      fec_words[lane] -= fec_words[lane] % PAIR_WORDS;
    end else if (word != (fec_last_word[lane] + 1) % BUFFER_WORDS) begin
      fec_fault(lane, $sformatf("buffer word %0d written after word %0d", word, fec_last_word[lane]));
    end
    if (data[63:60] != 4'd0) begin
      fec_fault(lane, $sformatf("buffer word %0d written with bits 63:60 set", word));
    end
    fec_writes_checked++;
    fec_words[lane]++;
    fec_last_write[lane] = now;
    fec_last_word[lane] = word;

    if (fec_words[lane] % PAIR_WORDS == 0) begin
      fec_resume_word[lane] = (word + 1) % BUFFER_WORDS;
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
      note_fec_write(lane, int'(addr), data);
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
