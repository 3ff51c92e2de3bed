// Corrected-symbol event FIFO from rx_clk to core_clk, taking up to two events per cycle.
module event_fifo (
  input  logic       wr_clk,
  input  logic       wr_own_reset_n,
  input  logic       wr_other_reset_n,
  input  logic       test_enable,
  input  logic [1:0] evt_push,        // bit 0 codeword A, bit 1 codeword B
  input  logic [7:0] evt_position,
  output logic [1:0] dropped,         // events lost this cycle for want of room
  output logic       wr_running,
  input  logic       rd_clk,
  input  logic       rd_own_reset_n,
  input  logic       rd_other_reset_n,
  input  logic       credit_enable,
  input  logic       credit,
  output logic       rd_running,
  output logic       out_valid,
  output logic [7:0] out_index
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  logic [DEPTH-1:0][7:0]   entry;

  // WRITE SIDE STATE
  logic                    wr_done;
  logic                    wr_clear;
  logic                    rd_running_wr;
  logic                    rd_done_wr;
  logic [POINTER_BITS-1:0] wr_bin;          // next free entry
  logic [POINTER_BITS-1:0] shown_bin;       // entries below it are visible to the read side
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_wr;
  logic [POINTER_BITS-1:0] rd_bin_gray;
  logic [POINTER_BITS-1:0] rd_bin_wr;
  logic [POINTER_BITS-1:0] used;
  logic [1:0]              requested;
  logic [1:0]              accepted;
  logic [POINTER_BITS-1:0] shown_next;

  // READ SIDE STATE
  logic                    rd_done;
  logic                    rd_clear;
  logic                    wr_running_rd;
  logic                    wr_done_rd;
  logic [POINTER_BITS-1:0] rd_bin;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_rd;
  logic                    empty;
  logic                    send;
  logic [3:0]              credit_count;
  logic [POINTER_BITS-1:0] rd_bin_next;

  // WRITE SIDE SEQUENCER
  mpa_sync2 #(.WIDTH(2)) u_sync_rd_state (
    .clk (wr_clk),
    .d   ({rd_running, rd_done}),
    .q   ({rd_running_wr, rd_done_wr})
  );

  fifo_reset_seq u_wr_seq (
    .clk           (wr_clk),
    .own_reset_n   (wr_own_reset_n),
    .other_reset_n (wr_other_reset_n),
    .other_running (rd_running_wr),
    .other_done    (rd_done_wr),
    .running       (wr_running),
    .done          (wr_done),
    .clear         (wr_clear)
  );

  // ROOM
  mpa_sync2 #(.WIDTH(POINTER_BITS)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  always_comb begin
    rd_bin_gray[POINTER_BITS-1] = rd_gray_wr[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      rd_bin_gray[i] = rd_bin_gray[i + 1] ^ rd_gray_wr[i];
    end
  end

  always_ff @(posedge wr_clk) begin
    rd_bin_wr <= rd_bin_gray;
  end

  assign used = wr_bin - rd_bin_wr;
  assign requested = {1'b0, evt_push[0]} + {1'b0, evt_push[1]};

  always_comb begin
    if (!wr_running) begin
      accepted = 2'd0;
    end else if (used <= POINTER_BITS'(DEPTH - 2)) begin
      accepted = requested;
    end else if (used == POINTER_BITS'(DEPTH - 1)) begin
      accepted = requested == 2'd0 ? 2'd0 : 2'd1;
    end else begin
      accepted = 2'd0;
    end
  end

  // ENTRY WRITE
  // With both events accepted, A goes to the first free entry and B to the one after.
  // Each entry's clock gate opens on its own write decode of the same cycle.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = (accepted != 2'd0 && wr_bin[POINTER_BITS-2:0] == (POINTER_BITS-1)'(k))
                      || (accepted == 2'd2 && wr_bin[POINTER_BITS-2:0] + 1'b1 == (POINTER_BITS-1)'(k));

    mpa_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[k] <= evt_position;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      dropped <= 2'd0;
    end else begin
      wr_bin <= wr_bin + {2'd0, accepted};
      dropped <= wr_running ? requested - accepted : 2'd0;
    end
  end

  // SHOWN POINTER
  // Two writes in one cycle would move two bits of a Gray pointer. The
  // pointer shown to the read side follows the write pointer one step per
  // cycle instead.
  assign shown_next = shown_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      shown_bin <= '0;
      wr_gray <= '0;
    end else if (shown_bin != wr_bin) begin
      shown_bin <= shown_next;
      wr_gray <= shown_next ^ (shown_next >> 1);
    end
  end

  // READ SIDE SEQUENCER
  mpa_sync2 #(.WIDTH(2)) u_sync_wr_state (
    .clk (rd_clk),
    .d   ({wr_running, wr_done}),
    .q   ({wr_running_rd, wr_done_rd})
  );

  fifo_reset_seq u_rd_seq (
    .clk           (rd_clk),
    .own_reset_n   (rd_own_reset_n),
    .other_reset_n (rd_other_reset_n),
    .other_running (wr_running_rd),
    .other_done    (wr_done_rd),
    .running       (rd_running),
    .done          (rd_done),
    .clear         (rd_clear)
  );

  // READ POINTER
  mpa_sync2 #(.WIDTH(POINTER_BITS)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_rd)
  );

  assign empty = rd_gray == wr_gray_rd;
  assign send = rd_running && credit_enable && credit_count != 4'd0 && !empty;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (send) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // CREDITS
  always_ff @(posedge rd_clk) begin
    if (!credit_enable) begin
      credit_count <= 4'd0;
    end else begin
      credit_count <= credit_count + {3'd0, credit} - {3'd0, send};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge rd_clk) begin
    if (!rd_own_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (send) begin
      out_index <= entry[rd_bin[POINTER_BITS-2:0]];
    end
  end

  // CHECKS
  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  no_read_when_empty: assert property (@(posedge rd_clk) disable iff ($time == 0) !send || rd_bin != shown_bin);
  no_overwrite_unread: assert property (@(posedge wr_clk) disable iff ($time == 0) accepted == 2'd0 || POINTER_BITS'(wr_bin + {2'd0, accepted} - rd_bin) <= POINTER_BITS'(DEPTH));

endmodule
