// One trigger comparator: pattern and mask over 128 bits, and the symbol kind.
module trigger_compare (
  input  logic         clk,
  input  logic         rst_n,

  // presented symbol
  input  logic [127:0] symbol,
  input  logic         is_data,
  input  logic         is_header,
  input  logic         is_sdp,
  input  logic         in_slot,
  input  logic [5:0]   vc,

  // configuration
  input  logic         enable,
  input  logic [1:0]   kind,
  input  logic [5:0]   select_vc,
  input  logic [127:0] pattern,
  input  logic [127:0] mask,

  output logic         match
);

  logic [7:0] slice_equal;
  logic       kind_ok;
  logic       kind_now;

  always_comb begin
    case (kind)
      2'd0:    kind_now = is_data;
      2'd1:    kind_now = is_header;
      2'd2:    kind_now = is_sdp && (select_vc == 6'd0 || vc == select_vc);
      default: kind_now = in_slot && vc == select_vc;
    endcase
  end

  // PARTIAL COMPARE
  // Every use of the configuration is in this stage, so a copy that lands
  // between two stages can't split one symbol's match.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_equal[s] <= ((symbol[16*s +: 16] ^ pattern[16*s +: 16]) & mask[16*s +: 16]) == 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_ok <= 1'b0;
    end else begin
      kind_ok <= enable && kind_now;
    end
  end

  // MATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= kind_ok && &slice_equal;
    end
  end

endmodule
