// Formal top of the elastic FIFO with free write and read clocks and no unread entry overwritten.
module elastic_fifo_check (
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        rx_reset_request_n,
  input  logic        core_reset_request_n,
  input  logic        push_in,
  input  logic        push_enable_in,
  input  logic [33:0] push_data_in,
  input  logic        credit_enable_in,
  input  logic        credit_in
);

  localparam int DEPTH = 32;

  // RESETS
  // Both raw resets are low at the start and are released once each. Each reaches both sides
  // through two flops of that side's clock, as in mpa_lane.
  logic       rx_rst_n;
  logic       core_rst_n;
  logic [1:0] wr_own_stages;
  logic [1:0] wr_other_stages;
  logic [1:0] rd_own_stages;
  logic [1:0] rd_other_stages;

  raw_reset u_rx_reset (
    .request_n (rx_reset_request_n),
    .rst_n     (rx_rst_n)
  );

  raw_reset u_core_reset (
    .request_n (core_reset_request_n),
    .rst_n     (core_rst_n)
  );

  always_ff @(posedge wr_clk) begin
    wr_own_stages <= {wr_own_stages[0], rx_rst_n};
    wr_other_stages <= {wr_other_stages[0], core_rst_n};
  end

  always_ff @(posedge rd_clk) begin
    rd_own_stages <= {rd_own_stages[0], core_rst_n};
    rd_other_stages <= {rd_other_stages[0], rx_rst_n};
  end

  // INPUT FLOPS
  // The lane drives every FIFO input from a flop of the input's own clock. Credits count only
  // while the read side runs and neither reset reaches it, as in mpa_lane, and the lane's other
  // terms of that enable (the event FIFO and rx_ready) are left free.
  logic        push;
  logic        push_enable;
  logic [33:0] push_data;
  logic        lane_terms;
  logic        credit_enable;
  logic        credit;
  logic        rd_running;

  always_ff @(posedge wr_clk) begin
    push <= push_in;
    push_enable <= push_enable_in;
    push_data <= push_data_in;
  end

  always_ff @(posedge rd_clk) begin
    lane_terms <= credit_enable_in;
    credit <= credit_in;
  end

  assign credit_enable = lane_terms && rd_running && rd_own_stages[1] && rd_other_stages[1];

  elastic_fifo u_fifo (
    .wr_clk           (wr_clk),
    .wr_own_reset_n   (wr_own_stages[1]),
    .wr_other_reset_n (wr_other_stages[1]),
    .test_enable      (1'b0),
    .push             (push),
    .push_enable      (push_enable),
    .push_data        (push_data),
    .overflow         (),
    .wr_running       (),
    .rd_clk           (rd_clk),
    .rd_own_reset_n   (rd_own_stages[1]),
    .rd_other_reset_n (rd_other_stages[1]),
    .credit_enable    (credit_enable),
    .credit           (credit),
    .rd_running       (rd_running),
    .out_valid        (),
    .out_data         ()
  );

  // ENTRY CLOCKS
  // Entry k holds an unread word when k lies within the count of words between the read and
  // write pointers, counted from the read pointer. Its gated clock must never rise then.
  logic [5:0] unread_count;

  assign unread_count = u_fifo.wr_bin - u_fifo.rd_bin;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [4:0] distance;

    assign distance = 5'(k) - u_fifo.rd_bin[4:0];

    no_entry_overwrite: assert property (@(posedge u_fifo.g_entry[k].entry_clk) {1'b0, distance} >= unread_count);
  end

  // FULL FIFO
  // A push that finds all entries unread must be reachable, or the proof above says nothing.
  full_push: cover property (@(posedge wr_clk) unread_count == 6'(DEPTH) && u_fifo.wr_running && push && push_enable);

  // POINTER INVARIANTS
  // Helper properties that make the proof inductive. A pointer copy in a synchronizer holds an
  // older value of its source, so the distances around the loop from the write pointer through
  // the read side and back to the write side add up to at most the depth.
  function automatic logic [5:0] binary(input logic [5:0] gray);
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
  endfunction

  logic [5:0] write_seen_first;
  logic [5:0] write_seen;
  logic [5:0] read_seen_first;
  logic [5:0] read_seen;
  logic [8:0] loop_distance;

  assign write_seen_first = binary(u_fifo.u_sync_wr_gray.stage1);
  assign write_seen = binary(u_fifo.wr_gray_rd);
  assign read_seen_first = binary(u_fifo.u_sync_rd_gray.stage1);
  assign read_seen = binary(u_fifo.rd_gray_wr);
  assign loop_distance = 9'(6'(u_fifo.wr_bin - write_seen_first)) + 9'(6'(write_seen_first - write_seen))
                       + 9'(6'(write_seen - u_fifo.rd_bin)) + 9'(6'(u_fifo.rd_bin - read_seen_first))
                       + 9'(6'(read_seen_first - read_seen));

  always_comb begin
    write_gray: assert (u_fifo.wr_gray == (u_fifo.wr_bin ^ (u_fifo.wr_bin >> 1)));
    read_gray: assert (u_fifo.rd_gray == (u_fifo.rd_bin ^ (u_fifo.rd_bin >> 1)));
    loop_within_depth: assert (loop_distance <= 9'(DEPTH));
  end

  // SINGLE RELEASE
  // A side leaves FREEZE only for good, and its pointer stays zero until it runs.
  always_comb begin
    wr_own_release: assert ((!wr_own_stages[1] || wr_own_stages[0]) && (!wr_own_stages[0] || rx_rst_n));
    wr_other_release: assert ((!wr_other_stages[1] || wr_other_stages[0]) && (!wr_other_stages[0] || core_rst_n));
    rd_own_release: assert ((!rd_own_stages[1] || rd_own_stages[0]) && (!rd_own_stages[0] || core_rst_n));
    rd_other_release: assert ((!rd_other_stages[1] || rd_other_stages[0]) && (!rd_other_stages[0] || rx_rst_n));
    wr_run_released: assert (!u_fifo.u_wr_seq.running || (wr_own_stages[1] && wr_other_stages[1]));
    rd_run_released: assert (!u_fifo.u_rd_seq.running || (rd_own_stages[1] && rd_other_stages[1]));
    wr_idle_empty: assert (u_fifo.u_wr_seq.running || u_fifo.wr_bin == '0);
    rd_idle_empty: assert (u_fifo.u_rd_seq.running || u_fifo.rd_bin == '0);
  end

endmodule
