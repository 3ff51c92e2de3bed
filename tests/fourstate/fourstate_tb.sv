// Four-state testbench of mpa_top, in which every flop and memory starts unknown.
`timescale 1ns / 10fs

module fourstate_tb;

  localparam realtime RESET_LENGTH = 150.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam int      MAX_WORDS = 32768;

  // CLOCKS
  // Lane clocks sit a little off core_clk and off each other, as recovered clocks do.
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0000;

  always #0.5 core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  initial begin
    #0.13;
    forever #0.5001 rx_clk[0] = ~rx_clk[0];
  end

  initial begin
    #0.37;
    forever #0.4998 rx_clk[1] = ~rx_clk[1];
  end

  initial begin
    #0.61;
    forever #0.5002 rx_clk[2] = ~rx_clk[2];
  end

  initial begin
    #0.89;
    forever #0.4999 rx_clk[3] = ~rx_clk[3];
  end

  // RESETS
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  realtime    released_at = 0.0;

  // LINE DATA
  // Each lane plays its case file from the first edge, reset or not, as a PHY does.
  logic [19:0] rxd [0:3];
  int          played [0:3];

  for (genvar k = 0; k < 4; k++) begin : g_phy
    logic [19:0] words [0:MAX_WORDS-1];
    int          next_word = 0;
    string       case_dir;

    initial begin
      if (!$value$plusargs("case=%s", case_dir)) begin
        case_dir = "tests/cases/workload";
      end
      for (int i = 0; i < MAX_WORDS; i++) begin
        words[i] = 20'h00000;
      end
      $readmemh($sformatf("%s/rxd%0d.hex", case_dir, k), words);
      rxd[k] = 20'h00000;
    end

    always @(posedge rx_clk[k]) begin
      rxd[k] <= words[next_word % MAX_WORDS];
      next_word <= next_word + 1;
    end

    assign played[k] = next_word;
  end

  // RING
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic       trig_in = 1'b0;

  task automatic ring_packet(input logic [2:0] node, input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [0:5];
    bytes[0] = {1'b0, node, 2'b00, op};
    bytes[1] = address;
    for (int i = 0; i < 4; i++) begin
      bytes[2 + i] = data[8 * i +: 8];
    end
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // DUT
  logic        trig_out;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [19:0] scan_out;

  mpa_top dut (
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rxd0           (rxd[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rxd1           (rxd[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rxd2           (rxd[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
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

  // The watched outputs and their checks are written by scripts/four_state.py.
  fourstate_watch u_watch ();

  // SEQUENCE
  realtime run_length;

  initial begin
    if (!$value$plusargs("run_ns=%f", run_length)) begin
      run_length = 8000.0;
    end

    // All six resets are released together, well before the first frame reaches a lane.
    #(RESET_LENGTH);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    released_at = $realtime;
    u_watch.start();

    // Register traffic: the top's info, each lane's STATUS, then comparator 0 enabled on
    // every data symbol, trig_in forwarded, and the capture armed.
    repeat (4) @(negedge ring_clk);
    ring_packet(3'd0, 2'd2, 8'h00, 32'h0);
    for (int k = 0; k < 4; k++) begin
      repeat (4) @(negedge ring_clk);
      ring_packet(3'(k + 1), 2'd2, 8'h03, 32'h0);
    end
    repeat (4) @(negedge ring_clk);
    ring_packet(3'd0, 2'd1, 8'h10, 32'h1);
    repeat (4) @(negedge ring_clk);
    ring_packet(3'd0, 2'd1, 8'h02, 32'h0002_0040);
    repeat (4) @(negedge ring_clk);
    ring_packet(3'd0, 2'd1, 8'h01, 32'h1);

    repeat (60) @(negedge ring_clk);
    @(negedge core_clk);
    trig_in = 1'b1;
    @(negedge core_clk);
    trig_in = 1'b0;

    // A run shorter than the register traffic would wait on a negative delay, which never ends.
    if ($realtime - released_at > run_length) begin
      $display("ERROR run_ns=%0.1f ends before the register traffic, which takes %0.1f ns", run_length, $realtime - released_at);
      $finish;
    end
    #(run_length - ($realtime - released_at));
    for (int k = 0; k < 4; k++) begin
      $display("FOURSTATE lane%0d played %0d words", k, played[k]);
    end
    u_watch.report();
    $finish;
  end

endmodule
