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

  // TICKETS
  task automatic wait_ticket(int ticket);
    while (!ring_requests::done(ticket)) begin
      @(posedge ring_clk);
    end
  endtask

  // SENDER
  // Packets go out back to back unless a request asks for a gap. After a
  // ring reset the line stays idle for idle_after_reset cycles, because
  // every node drops bytes until it has seen an idle cycle after release.
  ring_request_t current;
  int            byte_index = 0;
  int            idle_left = 0;
  int            idle_after_reset = 2;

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
    end else if (byte_index == 0 && (ring_requests::send_queue.size() == 0 || !enabled)) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end else if (byte_index == 0 && ring_requests::send_queue[0].gap > 0) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      ring_requests::send_queue[0].gap--;
    end else begin
      if (byte_index == 0) begin
        current = ring_requests::send_queue.pop_front();
        current.sent_cycle = ring_cycle;
        if (current.length == 6 && !current.drop_expected) begin
          ring_requests::in_flight.push_back(current);
        end else begin
          ring_requests::finish(current, 32'd0, 1'b0, 1'b1);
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
    ring_request_t request;
    logic [31:0] data;
    logic [7:0] expected_header;
    string where;

    if (ring_requests::in_flight.size() == 0) begin
      response_faults++;
      fail("ring", $sformatf("response 0x%02x 0x%02x with no request in flight", response[0], response[1]));
      return;
    end

    request = ring_requests::in_flight.pop_front();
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
    ring_requests::finish(request, data, response[0][3], 1'b0);
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_bytes = 0;
      while (ring_requests::in_flight.size() > 0) begin
        ring_requests::finish(ring_requests::in_flight.pop_front(), 32'd0, 1'b0, 1'b1);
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
