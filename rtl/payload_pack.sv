// Splits descrambled block payloads into tagged 32-bit words.
module payload_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pl_valid,
  input  logic [127:0] pl_data,
  input  logic [4:0]   pl_block,
  input  logic         pl_break,
  output logic         pk_valid,
  output logic [31:0]  pk_data,
  output logic [1:0]   pk_tag
);

  import mpa_pkg::*;

  // Block 29 ends at frame word 197 and block 0 of the next frame at its word 6, and frames
  // are read out of the FEC buffer back to back, so block 0 follows block 29 by 7 cycles.
  localparam logic [2:0] NEXT_FRAME_CYCLES = 3'd7;

  logic       gap_pending;
  logic [2:0] frame_wait;     // cycles until block 0 of the next frame is due
  logic       frame_missing;
  logic [2:0] remaining;      // words of the block still to send
  logic [1:0] word_select;
  logic       control_block;
  logic [31:0] word;
  logic [1:0] tag;

  // FRAME SCHEDULE
  // A frame that the lane discards never reaches this point, so a missing block 0 is the only
  // sign of a break after a whole frame. The gap word then takes the slot of the missing AM,
  // and deskew stops at the end of the last whole frame.
  assign frame_missing = frame_wait == 3'd1 && !pl_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_wait <= 3'd0;
    end else if (pl_valid) begin
      frame_wait <= pl_block == 5'(FRAME_BLOCKS - 1) ? NEXT_FRAME_CYCLES : 3'd0;
    end else if (frame_wait != 3'd0) begin
      frame_wait <= frame_wait - 3'd1;
    end
  end

  // WORD SEQUENCE
  // The payload register upstream holds a block for at least six cycles,
  // enough for a gap word and four payload words. Block 29 sends only its
  // first word, because the rest is fill and parity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_pending <= 1'b0;
      remaining <= 3'd0;
      word_select <= 2'd0;
      control_block <= 1'b0;
    end else if (pl_valid) begin
      gap_pending <= pl_break;
      remaining <= pl_block == 5'(FRAME_BLOCKS - 1) ? 3'd1 : 3'd4;
      word_select <= 2'd0;
      control_block <= pl_block == 5'd0;
    end else if (frame_missing) begin
      gap_pending <= 1'b1;
    end else if (gap_pending) begin
      gap_pending <= 1'b0;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
      word_select <= word_select + 2'd1;
    end
  end

  // WORD AND TAG
  always_comb begin
    case (word_select)
      2'd0: word = pl_data[31:0];
      2'd1: word = pl_data[63:32];
      2'd2: word = pl_data[95:64];
      default: word = pl_data[127:96];
    endcase
    if (!control_block) begin
      tag = TAG_DATA;
    end else if (word_select == 2'd0) begin
      tag = TAG_AM;
    end else begin
      tag = TAG_CONTROL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= !pl_valid && (gap_pending || remaining != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (gap_pending) begin
      pk_data <= 32'd0;
      pk_tag <= TAG_GAP;
    end else begin
      pk_data <= word;
      pk_tag <= tag;
    end
  end

  // CHECKS
  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  frame_on_schedule: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
    !(pl_valid && pl_block == 5'd0 && !pl_break) || frame_wait == 3'd1);

  no_block_overrun: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !pl_valid || (!gap_pending && remaining == 3'd0));

endmodule
