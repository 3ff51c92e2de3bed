// Correction of the frame words on read-out, with the codeword counters and corrected-symbol events.
module fec_correct (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 correct_enable,
  input  logic                 sv_valid,
  input  logic                 sv_break,
  input  logic [1:0]           sv_uncorrectable,
  input  logic [1:0][1:0]      sv_error_valid,
  input  logic [1:0][1:0][7:0] sv_position,
  input  logic [1:0][1:0][9:0] sv_value,
  input  logic                 bf_valid,
  input  logic [19:0]          bf_word,
  input  logic [7:0]           bf_index,
  output logic                 cw_valid,
  output logic [19:0]          cw_word,
  output logic [7:0]           cw_index,
  output logic                 cw_break,
  output logic [1:0]           evt_push,
  output logic [7:0]           evt_position,
  output logic [31:0]          corrected_count,
  output logic [31:0]          uncorrectable_count
);

  // PENDING RESULTS
  // The solver finishes the next pair while the last words of this one are still in flight,
  // so its results wait here until word 0 of their own pair arrives.
  logic                 pending_break;
  logic [1:0]           pending_uncorrectable;
  logic [1:0][1:0]      pending_error_valid;
  logic [1:0][1:0][7:0] pending_position;
  logic [1:0][1:0][9:0] pending_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_break <= 1'b1;
      pending_uncorrectable <= '0;
      pending_error_valid <= '0;
    end else if (sv_valid) begin
      pending_break <= sv_break;
      pending_uncorrectable <= sv_uncorrectable;
      pending_error_valid <= sv_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sv_valid) begin
      pending_position <= sv_position;
      pending_value <= sv_value;
    end
  end

  // PAIR START
  // correct_enable is taken once per pair, so a pair is either wholly corrected and counted or passed.
  logic                 pair_start;
  logic [1:0][1:0]      active_error_valid;
  logic [1:0][1:0][7:0] active_position;
  logic [1:0][1:0][9:0] active_value;
  logic [1:0]           pair_corrected;
  logic [1:0]           pair_uncorrectable;

  assign pair_start = bf_valid && bf_index == '0;

  assign pair_corrected[0] = correct_enable && pending_error_valid[0][0];
  assign pair_corrected[1] = correct_enable && pending_error_valid[1][0];
  assign pair_uncorrectable = correct_enable ? pending_uncorrectable : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_error_valid <= '0;
    end else if (pair_start) begin
      active_error_valid <= correct_enable ? pending_error_valid : '0;
    end
  end

  // COUNTERS
  logic [1:0] corrected_increment;
  logic [1:0] uncorrectable_increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_increment <= '0;
      uncorrectable_increment <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_increment <= pair_start ? 2'(pair_corrected[0]) + 2'(pair_corrected[1]) : 2'd0;
      uncorrectable_increment <= pair_start ? 2'(pair_uncorrectable[0]) + 2'(pair_uncorrectable[1]) : 2'd0;
      corrected_count <= corrected_count + 32'(corrected_increment);
      uncorrectable_count <= uncorrectable_count + 32'(uncorrectable_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      active_position <= pending_position;
      active_value <= pending_value;
    end
  end

  // INPUT STAGE
  logic        stage_valid;
  logic [19:0] stage_word;
  logic [7:0]  stage_index;
  logic        stage_break;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
      stage_break <= 1'b0;
    end else begin
      stage_valid <= bf_valid;
      if (bf_valid) begin
        stage_index <= bf_index;
        stage_break <= pair_start && pending_break;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bf_valid) begin
      stage_word <= bf_word;
    end
  end

  // CORRECTION
  logic [1:0][1:0] hit;
  logic [19:0]     corrected_word;

  for (genvar c = 0; c < 2; c++) begin : g_codeword
    for (genvar e = 0; e < 2; e++) begin : g_error
      assign hit[c][e] = active_error_valid[c][e] && stage_index == active_position[c][e];
    end

    assign corrected_word[10*c +: 10] = stage_word[10*c +: 10]
                                        ^ (active_value[c][0] & {10{hit[c][0]}})
                                        ^ (active_value[c][1] & {10{hit[c][1]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_index <= '0;
      cw_break <= 1'b0;
      evt_push <= '0;
      evt_position <= '0;
    end else begin
      cw_valid <= stage_valid;
      cw_index <= stage_index;
      cw_break <= stage_valid && stage_break;
      evt_push[0] <= stage_valid && (hit[0][0] || hit[0][1]);
      evt_push[1] <= stage_valid && (hit[1][0] || hit[1][1]);
      evt_position <= stage_index;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      cw_word <= corrected_word;
    end
  end

endmodule
