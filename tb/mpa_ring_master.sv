// Bus-functional master of the register ring that checks every response it gets back.
module mpa_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import mpa_tb_pkg::*;

  localparam int RING_LATENCY = 10;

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
  } request_t;

  request_t send_queue[$];
  request_t in_flight[$];

  bit          ticket_done [int];
  bit          ticket_lost [int];
  bit          ticket_error [int];
  logic [31:0] ticket_data [int];

  int     next_ticket = 0;
  longint ring_cycle = 0;
  int     responses = 0;
  int     response_faults = 0;
  int     dropped_by_reset = 0;
  bit     enabled = 1'b0;
  bit     watch_output = 1'b0;
  bit     send_in_reset = 1'b0;

  // CYCLE COUNT
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // REQUEST QUEUE
  function automatic int post(logic [2:0] node, logic [1:0] op, logic [7:0] address, logic [31:0] data,
                              bit error_expected = 1'b0, int length = 6, int gap = 0, bit drop_expected = 1'b0);
    request_t request;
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

  task automatic wait_ticket(int ticket, output logic [31:0] data, output bit error, output bit lost);
    while (!ticket_done.exists(ticket)) begin
      @(posedge ring_clk);
    end
    data = ticket_data[ticket];
    error = ticket_error[ticket];
    lost = ticket_lost[ticket];
    ticket_done.delete(ticket);
    ticket_data.delete(ticket);
    ticket_error.delete(ticket);
    ticket_lost.delete(ticket);
  endtask

  task automatic write(logic [2:0] node, logic [7:0] address, logic [31:0] data);
    int ticket;
    logic [31:0] echo;
    bit error;
    bit lost;
    ticket = post(node, RING_OP_WRITE, address, data);
    wait_ticket(ticket, echo, error, lost);
    if (lost) begin
      fail("ring", $sformatf("write node %0d address 0x%02x lost in the ring", node, address));
    end
  endtask

  task automatic read(logic [2:0] node, logic [7:0] address, output logic [31:0] data);
    int ticket;
    bit error;
    bit lost;
    ticket = post(node, RING_OP_READ, address, 32'd0);
    wait_ticket(ticket, data, error, lost);
    if (lost) begin
      fail("ring", $sformatf("read node %0d address 0x%02x lost in the ring", node, address));
    end
  endtask

  // TICKETS
  function automatic void finish_ticket(request_t request, logic [31:0] data, bit error, bit lost);
    ticket_data[request.ticket] = data;
    ticket_error[request.ticket] = error;
    ticket_lost[request.ticket] = lost;
    ticket_done[request.ticket] = 1'b1;
  endfunction

  // SENDER
  // Packets go out back to back unless a request asks for a gap. After a
  // ring reset the line stays idle for idle_after_reset cycles, because
  // every node drops bytes until it has seen an idle cycle after release.
  request_t current;
  int       byte_index = 0;
  int       idle_left = 0;
  int       idle_after_reset = 2;

  always @(posedge ring_clk) begin
    if (!ring_rst_n && !send_in_reset) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      byte_index = 0;
      idle_left = idle_after_reset;
    end else if (idle_left > 0) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      idle_left--;
    end else if (byte_index == 0 && (send_queue.size() == 0 || !enabled)) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end else if (byte_index == 0 && send_queue[0].gap > 0) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      send_queue[0].gap--;
    end else begin
      if (byte_index == 0) begin
        current = send_queue.pop_front();
        current.sent_cycle = ring_cycle;
        if (current.length == 6 && !current.drop_expected) begin
          in_flight.push_back(current);
        end else begin
          finish_ticket(current, 32'd0, 1'b0, 1'b1);
        end
      end
      ring_in_valid <= 1'b1;
      case (byte_index)
        0: ring_in_data <= current.header;
        1: ring_in_data <= current.address;
        default: ring_in_data <= current.data[8*(byte_index-2) +: 8];
      endcase
      byte_index++;
      if (byte_index == current.length) begin
        byte_index = 0;
        if (current.length < 6) begin
          idle_left = 1;
        end
      end
    end
  end

  // RECEIVER
  logic [7:0] response [0:5];
  int         response_bytes = 0;
  longint     response_cycle = 0;

  function automatic void judge_response();
    request_t request;
    logic [31:0] data;
    logic [7:0] expected_header;
    string where;

    if (in_flight.size() == 0) begin
      response_faults++;
      fail("ring", $sformatf("response 0x%02x 0x%02x with no request in flight", response[0], response[1]));
      return;
    end

    request = in_flight.pop_front();
    data = {response[5], response[4], response[3], response[2]};
    where = $sformatf("node %0d address 0x%02x", request.header[6:4], request.address);
    responses++;

    if (request.answer_expected) begin
      expected_header = {1'b1, request.header[6:4], request.error_expected, 1'b0, request.header[1:0]};
    end else begin
      expected_header = request.header;
    end
    if (response[0] != expected_header) begin
      response_faults++;
      fail("ring", $sformatf("%s header 0x%02x, expected 0x%02x", where, response[0], expected_header));
    end
    if (response[1] != request.address) begin
      response_faults++;
      fail("ring", $sformatf("%s address byte returned as 0x%02x", where, response[1]));
    end
    if ((!request.answer_expected || request.header[1:0] != RING_OP_READ) && data != request.data) begin
      response_faults++;
      fail("ring", $sformatf("%s data 0x%08x, expected the request's 0x%08x", where, data, request.data));
    end
    if (request.answer_expected && request.error_expected && request.header[1:0] == RING_OP_READ && data != 32'd0) begin
      response_faults++;
      fail("ring", $sformatf("%s erroring read returned 0x%08x", where, data));
    end
    if (response_cycle - request.sent_cycle - 1 != RING_LATENCY) begin
      response_faults++;
      fail("ring", $sformatf("%s answered after %0d cycles, expected %0d", where,
                             response_cycle - request.sent_cycle - 1, RING_LATENCY));
    end
    finish_ticket(request, data, response[0][3], 1'b0);
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_bytes = 0;
      while (in_flight.size() > 0) begin
        finish_ticket(in_flight.pop_front(), 32'd0, 1'b0, 1'b1);
        dropped_by_reset++;
      end
    end else if (watch_output && ring_out_valid) begin
      if (response_bytes == 0) begin
        response_cycle = ring_cycle;
      end
      response[response_bytes] = ring_out_data;
      response_bytes++;
      if (response_bytes == 6) begin
        judge_response();
        response_bytes = 0;
      end
    end else if (watch_output && response_bytes != 0) begin
      response_faults++;
      fail("ring", $sformatf("packet of %0d bytes at ring_out", response_bytes));
      response_bytes = 0;
    end
  end

endmodule
