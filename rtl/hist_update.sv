// Histogram of one lane's corrected-symbol positions, kept by read-modify-write of its SRAM.
module hist_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // events from the lane strip
  input  logic        event_valid,
  input  logic [7:0]  event_index,
  output logic        event_take,

  // clear
  input  logic        clear,
  output logic        clearing,

  // read-out
  input  logic        read_request,
  input  logic [6:0]  read_word,
  output logic        read_valid,      // read_data holds the word in this cycle
  output logic [63:0] read_data
);

  logic [6:0]  clear_word;
  logic        read_pending;
  logic [6:0]  read_word_held;
  logic        take_read;
  logic        array_read;
  logic [6:0]  issue_word;
  logic        issue_write;

  logic        update;
  logic        zero;
  logic        readout;
  logic        forward;
  logic        upper;
  logic [6:0]  word;
  logic [63:0] last_write;
  logic        word_clk;

  logic [63:0] array_data;
  logic [63:0] current;
  logic [31:0] lower_next;
  logic [31:0] upper_next;
  logic [63:0] next;
  logic        write;

  // CLEAR SEQUENCE
  // Every core reset leaves the histogram being cleared, so its contents are
  // defined before the first event is counted.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_request) begin
      read_pending <= 1'b1;
    end else if (take_read) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_word_held <= read_word;
    end
  end

  // ISSUE
  // Clearing comes first, then events, and a read-out takes the read port only
  // in a cycle without either.
  assign event_take = !clearing && event_valid;
  assign take_read = !clearing && !event_valid && read_pending;
  assign array_read = event_take || take_read;
  assign issue_write = clearing || event_take;

  always_comb begin
    if (clearing) begin
      issue_word = clear_word;
    end else if (event_valid) begin
      issue_word = event_index[7:1];
    end else begin
      issue_word = read_word_held;
    end
  end

  // UPDATE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
      zero <= 1'b0;
      readout <= 1'b0;
      forward <= 1'b0;
    end else begin
      update <= event_take;
      zero <= clearing;
      readout <= take_read;
      forward <= array_read && (update || zero) && word == issue_word;
    end
  end

  mpa_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (issue_write || take_read),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= issue_word;
    upper <= event_index[0];
  end

  // READ-MODIFY-WRITE
  // The loop from array read data to write data has no register in it. The
  // word written at the edge of its own read comes from the last-write
  // register instead, because the array returns garbage for it.
  assign current = forward ? last_write : array_data;
  assign write = update || zero;

  count_increment u_lower_increment (
    .value  (current[31:0]),
    .result (lower_next)
  );

  count_increment u_upper_increment (
    .value  (current[63:32]),
    .result (upper_next)
  );

  always_comb begin
    if (zero) begin
      next = '0;
    end else if (upper) begin
      next = {upper_next, current[31:0]};
    end else begin
      next = {current[63:32], lower_next};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : last_write_slice
    logic slice_clk;

    mpa_clock_gate u_last_write_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      last_write[32*s +: 32] <= next[32*s +: 32];
    end
  end

  mpa_sram_1r1w_128x64 u_sram (
    .test_enable (test_enable),
    .wr_clk  (clk),
    .wr_en   (write),
    .wr_addr (word),
    .wr_data (next),
    .rd_clk  (clk),
    .rd_en   (array_read),
    .rd_addr (issue_word),
    .rd_data (array_data)
  );

  // READ-OUT
  assign read_valid = readout;
  assign read_data = current;

endmodule
