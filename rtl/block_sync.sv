// 20-to-132 gearbox with sync header search, block lock and loss of lock.
module block_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [19:0]  capture_word,
  output logic         blk_valid,
  output logic [131:0] blk_data,
  output logic         blk_locked
);

  import mpa_pkg::*;

  logic [130:0] history;        // the bits received before capture_word, bit 0 earliest
  logic [150:0] window;
  logic [7:0]   need;           // bits still missing from the current block, less one
  logic         complete;
  logic         slip;

  logic         fine_valid;
  logic [147:0] fine;
  logic [2:0]   coarse_shift;
  logic [131:0] candidate;
  logic         header_ok;

  logic [3:0]   valid_count;
  logic [1:0]   invalid_count;
  logic         lock_gain;
  logic         lock_loss;
  logic         locked_next;

  // BIT WINDOW
  assign window = {capture_word, history};

  always_ff @(posedge clk) begin
    history <= window[150:20];
  end

  // BLOCK BOUNDARY
  // A block ends in the newest word when fewer than 20 of its bits are
  // missing. A slip asks for one more bit, which moves every later block
  // boundary one bit later in the stream.
  assign complete = need < 8'd20;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= 8'd0;
    end else if (complete) begin
      need <= need + 8'd112 + {7'd0, slip};
    end else begin
      need <= need - 8'd20 + {7'd0, slip};
    end
  end

  // FINE SHIFT
  // The block starts at window bit need, split as 4 * need[4:2] + need[1:0].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      case (need[1:0])
        2'd0: fine <= window[147:0];
        2'd1: fine <= window[148:1];
        2'd2: fine <= window[149:2];
        default: fine <= window[150:3];
      endcase
      coarse_shift <= need[4:2];
    end
  end

  // COARSE SHIFT
  always_comb begin
    case (coarse_shift)
      3'd0: candidate = fine[131:0];
      3'd1: candidate = fine[135:4];
      3'd2: candidate = fine[139:8];
      3'd3: candidate = fine[143:12];
      default: candidate = fine[147:16];
    endcase
  end

  // LOCK STATE
  assign header_ok = candidate[3:0] == HEADER_DATA || candidate[3:0] == HEADER_CONTROL;
  assign lock_gain = !blk_locked && header_ok && valid_count == 4'(LOCK_VALID_HEADERS - 1);
  assign lock_loss = blk_locked && !header_ok && invalid_count == 2'(UNLOCK_INVALID_HEADERS - 1);
  assign locked_next = (blk_locked && !lock_loss) || lock_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_locked <= 1'b0;
      valid_count <= 4'd0;
      invalid_count <= 2'd0;
      slip <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (fine_valid) begin
        blk_locked <= locked_next;
        if (!blk_locked) begin
          if (header_ok) begin
            valid_count <= lock_gain ? 4'd0 : valid_count + 4'd1;
          end else begin
            valid_count <= 4'd0;
            slip <= 1'b1;
          end
        end else begin
          if (header_ok || lock_loss) begin
            invalid_count <= 2'd0;
          end else begin
            invalid_count <= invalid_count + 2'd1;
          end
          slip <= lock_loss;
        end
      end
    end
  end

  // BLOCK OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= fine_valid && blk_locked && !lock_loss;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_valid) begin
      blk_data <= candidate;
    end
  end

endmodule
