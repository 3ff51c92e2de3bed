// Four syndromes of each codeword of a frame, accumulated by Horner's rule as the words arrive.
module fec_syndrome
  import mpa_pkg::*;
  import mpa_gf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fw_valid,
  input  logic [19:0]          fw_word,
  input  logic [7:0]           fw_index,
  input  logic                 fw_break,
  output logic                 sd_valid,
  output logic [1:0][3:0][9:0] sd_syndrome,
  output logic                 sd_break
);

  localparam logic [7:0] LAST_INDEX = 8'(FRAME_WORDS - 1);

  logic frame_start;

  assign frame_start = fw_index == '0;

  // ACCUMULATORS
  for (genvar c = 0; c < 2; c++) begin : g_codeword
    gf_t symbol;

    assign symbol = fw_word[10*c +: 10];

    for (genvar j = 0; j < 4; j++) begin : g_syndrome
      localparam gf_map_t STEP = gf_scale_map(j);

      always_ff @(posedge clk) begin
        if (fw_valid) begin
          sd_syndrome[c][j] <= frame_start ? symbol : gf_apply(STEP, sd_syndrome[c][j]) ^ symbol;
        end
      end
    end
  end

  // FRAME END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
      sd_break <= 1'b0;
    end else begin
      sd_valid <= fw_valid && fw_index == LAST_INDEX;
      if (fw_valid && frame_start) begin
        sd_break <= fw_break;
      end
    end
  end

endmodule
