// Lane alignment on the alignment marker, one 128-bit link symbol per cycle at most.
module deskew (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // lane strips
  input  logic [3:0]        lane_ready,
  input  logic [3:0]        lane_locked,
  input  logic [3:0]        word_valid,
  input  logic [3:0][1:0]   word_tag,
  input  logic [3:0][31:0]  word_data,
  output logic [3:0]        word_take,

  // link symbol
  output logic              symbol_valid,
  output logic [1:0]        symbol_tag,
  output logic [127:0]      symbol_data,

  // status
  output logic              aligned,
  output logic              realign,
  output logic [15:0]       realign_count
);

  import mpa_pkg::*;

  // An AM that has waited this long for the other lanes belongs to an older
  // frame than theirs (a lane that has just locked shows its first AM about a
  // frame after the others), so the held AMs are dropped. Skew of 16 words
  // keeps a true match well inside the limit, and 48 cycles of holding fit in
  // the elastic FIFO and skid buffer of the held lane.
  localparam int HOLD_LIMIT = 48;

  logic       all_up;
  logic       all_ready;
  logic [3:0] head_am;
  logic       all_am;
  logic       all_valid;
  logic       tags_match;
  logic       hold_expired;
  logic [5:0] hold_count;
  logic       emit;
  logic [3:0] symbol_clk;
  logic       leave;

  assign all_up = &(lane_ready & lane_locked);
  assign all_ready = &lane_ready;
  assign all_valid = &word_valid;
  assign all_am = &head_am;
  assign tags_match = word_tag[1] == word_tag[0] && word_tag[2] == word_tag[0] && word_tag[3] == word_tag[0];
  assign hold_expired = hold_count == 6'(HOLD_LIMIT);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_am[k] = word_valid[k] && word_tag[k] == TAG_AM;
    end
  end

  // TAKE DECISION
  always_comb begin
    word_take = 4'b0000;
    emit = 1'b0;
    leave = 1'b0;
    if (!aligned) begin
      if (!all_up) begin
        word_take = word_valid;
      end else if (all_am) begin
        word_take = 4'b1111;
        emit = 1'b1;
      end else if (hold_expired) begin
        word_take = word_valid;
      end else begin
        word_take = word_valid & ~head_am;
      end
    end else begin
      if (!all_ready) begin
        leave = 1'b1;
      end else if (all_valid) begin
        if (tags_match && word_tag[0] != TAG_GAP) begin
          word_take = 4'b1111;
          emit = 1'b1;
        end else begin
          leave = 1'b1;
        end
      end
    end
  end

  // ALIGNMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      realign <= 1'b0;
      hold_count <= '0;
    end else begin
      if (!aligned && all_up && all_am) begin
        aligned <= 1'b1;
      end else if (leave) begin
        aligned <= 1'b0;
      end
      realign <= leave;
      if (!aligned && all_up && !all_am && head_am != 4'b0000 && !hold_expired) begin
        hold_count <= hold_count + 1'b1;
      end else begin
        hold_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_count <= '0;
    end else if (leave && realign_count != 16'hFFFF) begin
      realign_count <= realign_count + 1'b1;
    end
  end

  // SYMBOL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= emit;
    end
  end

  // One gate for each lane's word, and the tag shares lane 0's gate.
  for (genvar k = 0; k < 4; k++) begin : lane
    mpa_clock_gate u_symbol_gate (
      .clk         (clk),
      .enable      (emit),
      .test_enable (test_enable),
      .gated_clk   (symbol_clk[k])
    );

    always_ff @(posedge symbol_clk[k]) begin
      symbol_data[32*k +: 32] <= word_data[k];
    end
  end

  always_ff @(posedge symbol_clk[0]) begin
    symbol_tag <= word_tag[0];
  end

endmodule
