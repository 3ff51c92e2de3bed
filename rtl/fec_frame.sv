// Frame lock on the 30-block frame and regrouping of its blocks into frame words.
module fec_frame
  import mpa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         blk_valid,
  input  logic [131:0] blk_data,
  input  logic         blk_locked,
  output logic         frame_locked,
  output logic         fw_valid,
  output logic [19:0]  fw_word,
  output logic [7:0]   fw_index,
  output logic         fw_break
);

  localparam int LAST_BLOCK = FRAME_BLOCKS - 1;
  localparam int SLOT_BITS = BLOCK_BITS + 16;

  // HEADER CHECK
  logic [3:0] header;
  logic       is_control;
  logic       is_data;
  logic [4:0] block_position;   // next block of the frame
  logic [2:0] block_phase;      // block_position mod 5
  logic       framing_error;
  logic       accept;
  logic [4:0] accept_position;
  logic [2:0] accept_phase;

  assign header = blk_data[3:0];
  assign is_control = header == HEADER_CONTROL;
  assign is_data = header == HEADER_DATA;

  // An invalid header inside a locked frame is left for the decoder to correct.
  assign framing_error = frame_locked
                         && ((block_position != '0 && is_control) || (block_position == '0 && is_data));
  assign accept = blk_valid && blk_locked && (frame_locked ? !framing_error : is_control);
  assign accept_position = frame_locked ? block_position : '0;
  assign accept_phase = frame_locked ? block_phase : '0;

  // FRAME LOCK
  logic break_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_locked <= 1'b0;
      block_position <= '0;
      block_phase <= '0;
      break_pending <= 1'b1;
    end else begin
      if (!blk_locked || (blk_valid && framing_error)) begin
        frame_locked <= 1'b0;
        break_pending <= 1'b1;
      end else if (accept) begin
        frame_locked <= 1'b1;
        if (accept_position == 5'(LAST_BLOCK)) begin
          break_pending <= 1'b0;
        end
      end

      if (accept) begin
        block_position <= (accept_position == 5'(LAST_BLOCK)) ? '0 : accept_position + 5'd1;
        block_phase <= (accept_phase == 3'd4) ? '0 : accept_phase + 3'd1;
      end
    end
  end

  // BLOCK ALIGNMENT
  // Block b starts at bit 12b mod 20 of a frame word, so the carried tail is 12, 4, 16, 8 or 0 bits.
  logic [15:0]          tail;
  logic [SLOT_BITS-1:0] aligned;

  always_comb begin
    case (accept_phase)
      3'd1:    aligned = {4'b0, blk_data, tail[11:0]};
      3'd2:    aligned = {12'b0, blk_data, tail[3:0]};
      3'd3:    aligned = {blk_data, tail[15:0]};
      3'd4:    aligned = {8'b0, blk_data, tail[7:0]};
      default: aligned = {16'b0, blk_data};
    endcase
  end

  // The tail and the slot data load on every block to keep the header check off their enables. A block
  // that is not accepted is never marked valid, and the next accepted block starts a frame without a tail.
  always_ff @(posedge clk) begin
    if (blk_valid) begin
      case (accept_phase)
        3'd0:    tail <= {4'b0, blk_data[131:120]};
        3'd1:    tail <= {12'b0, blk_data[131:128]};
        3'd2:    tail <= blk_data[131:116];
        3'd3:    tail <= {8'b0, blk_data[131:124]};
        default: tail <= '0;
      endcase
    end
  end

  // BLOCK SLOTS
  // Blocks arrive six or seven cycles apart with six or seven words each, so when a block arrives the
  // older slot is empty or on its last word, and two slots are enough.
  logic [1:0]           slot_valid;
  logic                 slot_first [2];
  logic                 slot_break [2];
  logic                 slot_seven [2];    // seven words, else six
  logic [SLOT_BITS-1:0] slot_bits [2];
  logic                 write_slot;
  logic                 read_slot;
  logic [6:0]           word_select;       // one-hot word of the read slot
  logic                 emit;
  logic                 emit_last;

  assign emit = slot_valid[read_slot];
  assign emit_last = slot_seven[read_slot] ? word_select[6] : word_select[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      word_select <= 7'b1;
    end else begin
      if (emit) begin
        word_select <= emit_last ? 7'b1 : {word_select[5:0], 1'b0};
        if (emit_last) begin
          slot_valid[read_slot] <= 1'b0;
          read_slot <= !read_slot;
        end
      end

      if (accept) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
    end
  end

  // Phases 1, 3 and 4 complete seven words.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_first[write_slot] <= accept_position == '0;
      slot_break[write_slot] <= break_pending;
      slot_seven[write_slot] <= accept_phase != 3'd0 && accept_phase != 3'd2;
    end
    if (blk_valid) begin
      slot_bits[write_slot] <= aligned;
    end
  end

  // WORD OUTPUT
  logic [SLOT_BITS-1:0] head_bits;
  logic [19:0]          slot_word;

  assign head_bits = read_slot ? slot_bits[1] : slot_bits[0];

  always_comb begin
    slot_word = '0;
    for (int i = 0; i < 7; i++) begin
      slot_word = slot_word | (head_bits[20*i +: 20] & {20{word_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      fw_index <= '0;
      fw_break <= 1'b0;
    end else begin
      fw_valid <= emit;
      if (emit) begin
        fw_index <= (slot_first[read_slot] && word_select[0]) ? '0 : fw_index + 8'd1;
        fw_break <= slot_break[read_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      fw_word <= slot_word;
    end
  end

  // CHECKS
  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  slot_free: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
    !blk_valid || !slot_valid[write_slot] || (emit && emit_last && read_slot == write_slot));

endmodule
