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

  logic       gap_pending;
  logic [2:0] remaining;      // words of the block still to send
  logic [1:0] word_select;
  logic       control_block;
  logic [31:0] word;
  logic [1:0] tag;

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
  no_block_overrun: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !pl_valid || (!gap_pending && remaining == 3'd0));

endmodule
