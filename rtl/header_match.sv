// Header extraction, trigger comparators and the trig_in and trig_out pin registers.
module header_match #(
  parameter int NUM_TRIGGERS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // deskew and MTP tags
  input  logic                               symbol_valid,
  input  logic [1:0]                         symbol_tag,
  input  logic [127:0]                       symbol_data,
  input  logic                               symbol_header,
  input  logic                               symbol_in_slot,
  input  logic [5:0]                         symbol_vc,

  // configuration
  input  logic [NUM_TRIGGERS-1:0]            trigger_enable,
  input  logic [NUM_TRIGGERS-1:0][1:0]       trigger_kind,
  input  logic [NUM_TRIGGERS-1:0][5:0]       trigger_vc,
  input  logic [NUM_TRIGGERS-1:0][127:0]     trigger_pattern,
  input  logic [NUM_TRIGGERS-1:0][127:0]     trigger_mask,
  input  logic                               trig_in_enable,
  input  logic                               trig_out_forward,

  // pins
  input  logic                               trig_in,
  output logic                               trig_out,

  // symbol at the comparators
  output logic                               presented_valid,
  output logic [127:0]                       presented_symbol,

  // to capture control, three edges after presentation
  output logic                               capture_valid,
  output logic [1:0]                         capture_tag,
  output logic [127:0]                       capture_symbol,
  output logic                               capture_trigger
);

  import mpa_pkg::*;

  logic [1:0]              presented_tag;
  logic                    presented_data;
  logic                    presented_header;
  logic                    presented_sdp;
  logic                    presented_in_slot;
  logic [5:0]              presented_vc;
  logic                    trig_in_pin;

  logic                    stage1_valid;
  logic [1:0]              stage1_tag;
  logic [127:0]            stage1_symbol;
  logic                    stage1_external;
  logic                    stage1_forward;
  logic                    stage2_valid;
  logic [1:0]              stage2_tag;
  logic [127:0]            stage2_symbol;
  logic                    stage2_external;
  logic                    stage2_forward;
  logic [NUM_TRIGGERS-1:0] stage2_match;
  logic                    capture_match;
  logic                    capture_forward;

  // PRESENTATION (EDGE 0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented_valid <= 1'b0;
      presented_data <= 1'b0;
      presented_header <= 1'b0;
      presented_sdp <= 1'b0;
      presented_in_slot <= 1'b0;
      trig_in_pin <= 1'b0;
    end else begin
      presented_valid <= symbol_valid;
      presented_data <= symbol_valid && symbol_tag == TAG_DATA;
      presented_header <= symbol_header;
      presented_sdp <= symbol_in_slot && symbol_vc != 6'd0 && symbol_data[31:24] == SDP_START;
      presented_in_slot <= symbol_in_slot;
      trig_in_pin <= trig_in;
    end
  end

  always_ff @(posedge clk) begin
    presented_tag <= symbol_tag;
    presented_symbol <= symbol_data;
    presented_vc <= symbol_vc;
  end

  // COMPARATORS (EDGES 1 AND 2)
  for (genvar k = 0; k < NUM_TRIGGERS; k++) begin : comparator
    trigger_compare u_compare (
      .clk       (clk),
      .rst_n     (rst_n),
      .symbol    (presented_symbol),
      .is_data   (presented_data),
      .is_header (presented_header),
      .is_sdp    (presented_sdp),
      .in_slot   (presented_in_slot),
      .vc        (presented_vc),
      .enable    (trigger_enable[k]),
      .kind      (trigger_kind[k]),
      .select_vc (trigger_vc[k]),
      .pattern   (trigger_pattern[k]),
      .mask      (trigger_mask[k]),
      .match     (stage2_match[k])
    );
  end

  // SYMBOL AND TRIG_IN ALONGSIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_external <= 1'b0;
      stage1_forward <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_external <= 1'b0;
      stage2_forward <= 1'b0;
    end else begin
      stage1_valid <= presented_valid;
      stage1_external <= trig_in_pin && trig_in_enable;
      stage1_forward <= trig_in_pin && trig_out_forward;
      stage2_valid <= stage1_valid;
      stage2_external <= stage1_external;
      stage2_forward <= stage1_forward;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= presented_tag;
    stage1_symbol <= presented_symbol;
    stage2_tag <= stage1_tag;
    stage2_symbol <= stage1_symbol;
  end

  // TRIGGER (EDGE 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_trigger <= 1'b0;
      capture_match <= 1'b0;
      capture_forward <= 1'b0;
    end else begin
      capture_valid <= stage2_valid;
      capture_trigger <= |stage2_match || stage2_external;
      capture_match <= |stage2_match;
      capture_forward <= stage2_forward;
    end
  end

  always_ff @(posedge clk) begin
    capture_tag <= stage2_tag;
    capture_symbol <= stage2_symbol;
  end

  // TRIG_OUT (EDGE 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_out <= 1'b0;
    end else begin
      trig_out <= capture_match || capture_forward;
    end
  end

endmodule
