// Payload FIFO from rx_clk to core_clk with Gray pointers and credit-based output.
module elastic_fifo (
  input  logic        wr_clk,
  input  logic        wr_own_reset_n,
  input  logic        wr_other_reset_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic        push_enable,     // low until the rx copy of the configuration lands
  input  logic [33:0] push_data,       // tag in bits 33:32
  output logic        overflow,
  output logic        wr_running,
  input  logic        rd_clk,
  input  logic        rd_own_reset_n,
  input  logic        rd_other_reset_n,
  input  logic        credit_enable,
  input  logic        credit,
  output logic        rd_running,
  output logic        out_valid,
  output logic [33:0] out_data
);

  import mpa_pkg::*;

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = 6;

  logic [DEPTH-1:0][33:0]  entry;

  // WRITE SIDE STATE
  logic                    wr_done;
  logic                    wr_clear;
  logic                    rd_running_wr;
  logic                    rd_done_wr;
  logic [POINTER_BITS-1:0] wr_bin;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_wr;
  logic                    full;
  logic                    write;
  logic                    gap_pending;
  logic [33:0]             write_word;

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

  // WRITE POINTER
  mpa_sync2 #(.WIDTH(POINTER_BITS)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  assign full = wr_gray == {~rd_gray_wr[POINTER_BITS-1:POINTER_BITS-2], rd_gray_wr[POINTER_BITS-3:0]};
  assign write = wr_running && push && push_enable && !full;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end
  end

  // OVERFLOW AND GAP
  // A word that finds the FIFO full, or arrives before the configuration has
  // landed, is dropped, and the next word that is taken is replaced by a gap
  // word to mark the hole in the stream. Only a full FIFO counts as overflow.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      gap_pending <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= wr_running && push && push_enable && full;
      if (wr_running && push) begin
        gap_pending <= full || !push_enable;
      end
    end
  end

  // ENTRY WRITE
  // Each entry has its own clock gate, opened by the write decode of the same
  // cycle. The decode must not be registered: full would then miss the write
  // in flight and let the next one overwrite an unread entry.
  assign write_word = gap_pending ? {TAG_GAP, 32'd0} : push_data;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    mpa_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (write && wr_bin[POINTER_BITS-2:0] == (POINTER_BITS-1)'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[k] <= write_word;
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
      out_data <= entry[rd_bin[POINTER_BITS-2:0]];
    end
  end

  // CHECKS
  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  // Both checks read the pointer of the other side directly, which only simulation can do.
  no_read_when_empty: assert property (@(posedge rd_clk) disable iff ($time == 0) !send || rd_bin != wr_bin);
  no_overwrite_unread: assert property (@(posedge wr_clk) disable iff ($time == 0) !write || (wr_bin - rd_bin) < POINTER_BITS'(DEPTH));

endmodule
