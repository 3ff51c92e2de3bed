// Block rebuild from corrected frame words and 128-bit parallel descrambler.
module descramble (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [22:0]  seed,
  input  logic         cw_valid,
  input  logic [19:0]  cw_word,
  input  logic [7:0]   cw_index,
  input  logic         cw_break,
  output logic         pl_valid,
  output logic [127:0] pl_data,
  output logic [4:0]   pl_block,
  output logic         pl_break
);

  // SCRAMBLER MASKS
  // Every keystream bit of a block, and every state bit after the block's
  // 128 steps, is a parity of the state at the block start. The masks are
  // worked out here from the serial form.
  function automatic logic [22:0] step_mask(int steps, logic [4:0] bit_index);
    logic [22:0] state [23];
    logic [22:0] feedback;
    for (int j = 0; j < 23; j++) begin
      state[j] = 23'd1 << j;
    end
    for (int n = 0; n < steps; n++) begin
      feedback = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
      for (int j = 22; j > 0; j--) begin
        state[j] = state[j - 1];
      end
      state[0] = feedback;
    end
    return state[bit_index];
  endfunction

  logic [123:0] history;      // the bits before cw_word that a block can still need
  logic [143:0] window;
  logic [5:0]   next_phase;   // word position within a group of 33 words (five blocks)
  logic [4:0]   next_block;
  logic [5:0]   phase;
  logic [4:0]   block;
  logic         frame_start;
  logic         frame_break;
  logic         complete;
  logic [127:0] payload;

  logic         raw_valid;
  logic [127:0] raw_data;
  logic [4:0]   raw_block;
  logic         raw_break;

  logic [22:0]  state;
  logic [127:0] keystream;
  logic [22:0]  state_next;

  // WORD WINDOW
  assign window = {cw_word, history};

  always_ff @(posedge clk) begin
    if (cw_valid) begin
      history <= window[143:20];
    end
  end

  // BLOCK POSITION
  assign frame_start = cw_valid && cw_index == 8'd0;
  assign phase = frame_start ? 6'd0 : next_phase;
  assign block = frame_start ? 5'd0 : next_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_phase <= 6'd0;
      next_block <= 5'd0;
    end else if (cw_valid) begin
      next_phase <= phase == 6'd32 ? 6'd0 : phase + 6'd1;
      next_block <= complete ? block + 5'd1 : block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_break <= 1'b0;
    end else if (frame_start) begin
      frame_break <= cw_break;
    end
  end

  // BLOCK EXTRACT
  // Blocks end in words 6, 13, 19, 26 and 32 of each group of 33, and their
  // payload starts 8, 0, 12, 4 and 16 bits into the window.
  always_comb begin
    complete = 1'b0;
    payload = window[135:8];
    case (phase)
      6'd6: begin
        complete = 1'b1;
        payload = window[135:8];
      end
      6'd13: begin
        complete = 1'b1;
        payload = window[127:0];
      end
      6'd19: begin
        complete = 1'b1;
        payload = window[139:12];
      end
      6'd26: begin
        complete = 1'b1;
        payload = window[131:4];
      end
      6'd32: begin
        complete = 1'b1;
        payload = window[143:16];
      end
      default: begin
      end
    endcase
    complete = complete && cw_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      raw_data <= payload;
      raw_block <= block;
      raw_break <= block == 5'd0 && frame_break;
    end
  end

  // DESCRAMBLE
  for (genvar n = 0; n < 128; n++) begin : g_keystream
    localparam logic [22:0] MASK = step_mask(n, 5'd22);
    assign keystream[n] = ^(state & MASK);
  end

  for (genvar j = 0; j < 23; j++) begin : g_advance
    localparam logic [22:0] MASK = step_mask(128, 5'(j));
    assign state_next[j] = ^(state & MASK);
  end

  // A new frame start reloads the seed even in the cycle in which the last
  // block of the previous frame is still being descrambled.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      state <= seed;
    end else if (raw_valid) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
    end else begin
      pl_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      pl_data <= raw_data ^ keystream;
      pl_block <= raw_block;
      pl_break <= raw_break;
    end
  end

endmodule
