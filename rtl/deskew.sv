// Lane alignment on the alignment marker, one 128-bit link symbol per cycle at most.
module deskew (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // lane strips
  input  logic [3:0]        lane_ready,
  input  logic [3:0]        word_valid,
  input  logic [3:0]        word_full,        // skid buffer full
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

  // HOLD LIMITS
  // Held AMs are dropped once a lane without an AM has had HOLD_WORDS words discarded, which
  // measures the hold along the line and so serves every rx rate, or once the hold has lasted
  // HOLD_CYCLES cycles with a held lane's skid buffer full. That count is not restarted by the
  // words of a lane that passes a few words and then falls silent, and it stretches with the rx
  // period because the skid buffer takes 7 words behind the AM to fill. It must stay under the
  // time that a held lane's elastic FIFO takes to fill at 1.000 ns. Both limits assume that
  // little stands behind a held AM when the hold starts, so an AM is held only in a lane whose
  // skid buffer has run empty since deskew left ALIGNED (drained); in a lane that still carries
  // its share of the skew, the AM is discarded like any other word.
  localparam int HOLD_WORDS = 24;
  localparam int HOLD_CYCLES = 41;

  logic       all_ready;
  logic [3:0] head_am;
  logic [3:0] drained;                 // skid buffer empty in some cycle since ALIGNED was left
  logic [3:0] held;                    // heads held: an AM in a drained lane
  logic       all_am;
  logic       all_valid;
  logic       tags_match;
  logic       holding;
  logic       backed_up;               // a held lane's skid buffer is full
  logic [3:0] passing;                 // lanes whose head is discarded past held AMs
  logic [3:0][4:0] passed_count;
  logic [5:0] backed_count;           // hold cycles with a held lane's skid buffer full
  logic       hold_expired;
  logic       emit;
  logic [3:0] symbol_clk;
  logic       leave;

  assign all_ready = &lane_ready;
  assign all_valid = &word_valid;
  assign all_am = &head_am;
  assign tags_match = word_tag[1] == word_tag[0] && word_tag[2] == word_tag[0] && word_tag[3] == word_tag[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_am[k] = word_valid[k] && word_tag[k] == TAG_AM;
    end
  end

  // DRAINED LANES
  // Set by an empty skid buffer, cleared when deskew leaves ALIGNED, where every skid buffer
  // holds a word and an early lane holds its share of the skew.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 4'b1111;
    end else if (leave) begin
      drained <= 4'b0000;
    end else begin
      drained <= drained | ~word_valid;
    end
  end

  assign held = head_am & drained;

  // HOLD COUNTS
  assign holding = !aligned && all_ready && held != 4'b0000 && !all_am;
  assign passing = word_valid & ~held;
  assign backed_up = |(held & word_full);

  always_comb begin
    hold_expired = backed_count == 6'(HOLD_CYCLES);
    for (int k = 0; k < 4; k++) begin
      hold_expired = hold_expired || passed_count[k] == 5'(HOLD_WORDS);
    end
  end

  // A lane stops counting words once its own AM reaches the head, and it keeps that AM until
  // the hold ends.
  always_ff @(posedge clk) begin
    if (!rst_n || !holding || hold_expired) begin
      passed_count <= '0;
      backed_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        passed_count[k] <= passed_count[k] + 5'(passing[k]);
      end
      if (backed_up) begin
        backed_count <= backed_count + 6'd1;
      end
    end
  end

  // TAKE DECISION
  always_comb begin
    word_take = 4'b0000;
    emit = 1'b0;
    leave = 1'b0;
    if (!aligned) begin
      if (!all_ready) begin
        word_take = word_valid;
      end else if (all_am) begin
        word_take = 4'b1111;
        emit = 1'b1;
      end else if (hold_expired) begin
        word_take = word_valid;
      end else begin
        word_take = word_valid & ~held;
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
    end else begin
      if (!aligned && all_ready && all_am) begin
        aligned <= 1'b1;
      end else if (leave) begin
        aligned <= 1'b0;
      end
      realign <= leave;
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
