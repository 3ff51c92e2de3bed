// Two-stage write pipeline into the eight trace banks, and trace read-out.
module trace_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // trace control
  input  logic         load,
  input  logic         store,
  input  logic         store_trigger,
  input  logic [10:0]  entry_address,
  input  logic [127:0] capture_symbol,

  // read-out
  output logic         read_valid,
  output logic [127:0] read_data,

  // symbol at the comparators
  input  logic         presented_valid,
  input  logic [127:0] presented_symbol
);

  logic         one_load;
  logic         one_write;
  logic         one_trigger;
  logic [10:0]  one_address;
  logic [127:0] one_data;
  logic         one_address_clk;

  logic [3:0]        pair_stored;
  logic [3:0]        pair_trigger;
  logic [3:0][127:0] pair_data;
  logic [7:0][127:0] bank_data;

  logic         read_two;
  logic [2:0]   bank_two;
  logic         read_three;
  logic [2:0]   bank_three;
  logic [127:0] read_selected;

  // STAGE ONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_load <= 1'b0;
      one_write <= 1'b0;
      one_trigger <= 1'b0;
    end else begin
      one_load <= load;
      one_write <= store;
      one_trigger <= store_trigger;
    end
  end

  mpa_clock_gate u_one_address_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (one_address_clk)
  );

  always_ff @(posedge one_address_clk) begin
    one_address <= entry_address;
  end

  // Wide registers take one gate for every 32 flops, to keep each gate's subtree short.
  for (genvar s = 0; s < 4; s++) begin : one_data_slice
    logic slice_clk;

    mpa_clock_gate u_one_data_gate (
      .clk         (clk),
      .enable      (store),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      one_data[32*s +: 32] <= capture_symbol[32*s +: 32];
    end
  end

  // STAGE TWO AND BANKS
  trace_pair #(.PAIR(2'd0)) u_pair0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (one_load),
    .write          (one_write),
    .address        (one_address),
    .data           (one_data),
    .trigger_entry  (one_trigger),
    .west_data      (bank_data[0]),
    .east_data      (bank_data[1]),
    .stored         (pair_stored[0]),
    .stored_trigger (pair_trigger[0]),
    .stored_data    (pair_data[0])
  );

  trace_pair #(.PAIR(2'd1)) u_pair1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (one_load),
    .write          (one_write),
    .address        (one_address),
    .data           (one_data),
    .trigger_entry  (one_trigger),
    .west_data      (bank_data[2]),
    .east_data      (bank_data[3]),
    .stored         (pair_stored[1]),
    .stored_trigger (pair_trigger[1]),
    .stored_data    (pair_data[1])
  );

  trace_pair #(.PAIR(2'd2)) u_pair2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (one_load),
    .write          (one_write),
    .address        (one_address),
    .data           (one_data),
    .trigger_entry  (one_trigger),
    .west_data      (bank_data[4]),
    .east_data      (bank_data[5]),
    .stored         (pair_stored[2]),
    .stored_trigger (pair_trigger[2]),
    .stored_data    (pair_data[2])
  );

  trace_pair #(.PAIR(2'd3)) u_pair3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load           (one_load),
    .write          (one_write),
    .address        (one_address),
    .data           (one_data),
    .trigger_entry  (one_trigger),
    .west_data      (bank_data[6]),
    .east_data      (bank_data[7]),
    .stored         (pair_stored[3]),
    .stored_trigger (pair_trigger[3]),
    .stored_data    (pair_data[3])
  );

  // READ RETURN
  // The bank reads at the edge that ends stage two, and its data is taken in
  // the cycle after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_two <= 1'b0;
      read_three <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_two <= one_load && !one_write;
      read_three <= read_two;
      read_valid <= read_three;
    end
  end

  always_ff @(posedge clk) begin
    bank_two <= one_address[10:8];
    bank_three <= bank_two;
  end

  assign read_selected = bank_data[bank_three];

  for (genvar s = 0; s < 4; s++) begin : read_data_slice
    logic slice_clk;

    mpa_clock_gate u_read_data_gate (
      .clk         (clk),
      .enable      (read_three),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      read_data[32*s +: 32] <= read_selected[32*s +: 32];
    end
  end

  // TRIGGER LATENCY
  // Each trigger entry must reach its bank within nine edges of the edge that
  // presented its symbol to the comparators.
  for (genvar p = 0; p < 4; p++) begin : latency
    // Random starts can clock the design at time zero, before any reset has acted, so no check
    // is made then.
    trigger_stored_in_time: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
      !(pair_stored[p] && pair_trigger[p])
      || ($past(presented_valid, 1) && $past(presented_symbol, 1) == pair_data[p])
      || ($past(presented_valid, 2) && $past(presented_symbol, 2) == pair_data[p])
      || ($past(presented_valid, 3) && $past(presented_symbol, 3) == pair_data[p])
      || ($past(presented_valid, 4) && $past(presented_symbol, 4) == pair_data[p])
      || ($past(presented_valid, 5) && $past(presented_symbol, 5) == pair_data[p])
      || ($past(presented_valid, 6) && $past(presented_symbol, 6) == pair_data[p])
      || ($past(presented_valid, 7) && $past(presented_symbol, 7) == pair_data[p])
      || ($past(presented_valid, 8) && $past(presented_symbol, 8) == pair_data[p]));
  end

endmodule
