// Stage two of the trace write pipeline and the two trace banks that it drives.
module trace_pair #(
  parameter logic [1:0] PAIR = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // stage one
  input  logic         load,
  input  logic         write,
  input  logic [10:0]  address,
  input  logic [127:0] data,
  input  logic         trigger_entry,

  // bank read data
  output logic [127:0] west_data,
  output logic [127:0] east_data,

  // bank writes as stored
  output logic         stored,
  output logic         stored_trigger,
  output logic [127:0] stored_data
);

  logic         selected;
  logic [1:0]   bank_enable;  // bit 0 west bank, bit 1 east bank
  logic         bank_write;
  logic [7:0]   bank_address;
  logic         bank_address_clk;
  logic [127:0] bank_data;
  logic         bank_trigger;

  assign selected = load && address[10:9] == PAIR;

  // STAGE TWO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 2'b00;
      bank_write <= 1'b0;
      bank_trigger <= 1'b0;
    end else begin
      bank_enable <= {selected && address[8], selected && !address[8]};
      bank_write <= selected && write;
      bank_trigger <= selected && write && trigger_entry;
    end
  end

  mpa_clock_gate u_bank_address_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (test_enable),
    .gated_clk   (bank_address_clk)
  );

  always_ff @(posedge bank_address_clk) begin
    bank_address <= address[7:0];
  end

  // Wide registers take one gate for every 32 flops, to keep each gate's subtree short.
  for (genvar s = 0; s < 4; s++) begin : bank_data_slice
    logic slice_clk;

    mpa_clock_gate u_bank_data_gate (
      .clk         (clk),
      .enable      (selected && write),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      bank_data[32*s +: 32] <= data[32*s +: 32];
    end
  end

  // BANKS
  mpa_sram_256x128 u_bank_west (
    .test_enable (test_enable),
    .clk     (clk),
    .en      (bank_enable[0]),
    .wr_en   (bank_write),
    .addr    (bank_address),
    .wr_data (bank_data),
    .rd_data (west_data)
  );

  mpa_sram_256x128 u_bank_east (
    .test_enable (test_enable),
    .clk     (clk),
    .en      (bank_enable[1]),
    .wr_en   (bank_write),
    .addr    (bank_address),
    .wr_data (bank_data),
    .rd_data (east_data)
  );

  assign stored = bank_write;
  assign stored_trigger = bank_trigger;
  assign stored_data = bank_data;

endmodule
