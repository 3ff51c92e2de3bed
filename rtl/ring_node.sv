// Register ring node that forwards every byte two cycles later and answers requests for its own node.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [7:0]  decode_address,   // address byte at the pins
  input  logic        decode_known,
  input  logic        decode_writable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  import mpa_pkg::*;

  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] position;   // byte position of in_data within its packet
  logic       synced;
  logic       mine;
  logic [1:0] op;
  logic       error;
  logic [31:0] read_word;

  logic own_header;
  logic header_error;
  logic op_read;
  logic op_write;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // PACKET FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (!in_valid || position == 3'd5) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Only an idle cycle seen after reset counts. The pin register is left out
  // of reset for this, because a cleared valid would pass for an idle cycle
  // and let a packet that runs across the release be taken from its middle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (!in_valid) begin
      synced <= 1'b1;
    end
  end

  assign own_header = synced && in_valid && position == 3'd0 && !in_data[7] && in_data[6:4] == node_id;

  // ADDRESS DECODE
  // The header leaves one cycle before the address byte does, so its error
  // bit is decoded from the address byte while it is still at the pins.
  assign decode_address = ring_in_data;
  assign op_read = in_data[1:0] == RING_OP_READ;
  assign op_write = in_data[1:0] == RING_OP_WRITE;
  assign header_error = !(op_read || op_write) || !decode_known || (op_write && !decode_writable);

  // REQUEST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mine <= 1'b0;
      op <= 2'd0;
      error <= 1'b0;
    end else if (own_header) begin
      mine <= 1'b1;
      op <= in_data[1:0];
      error <= header_error;
    end else if (!in_valid || position == 3'd5) begin
      mine <= 1'b0;
    end
  end

  // READ
  assign read_address = in_data;

  always_ff @(posedge clk) begin
    if (mine && in_valid && position == 3'd1) begin
      read_word <= (op == RING_OP_READ && !error) ? read_data : 32'd0;
    end else if (mine && in_valid && position >= 3'd2) begin
      read_word <= {8'd0, read_word[31:8]};
    end
  end

  // WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= mine && in_valid && position == 3'd5 && op == RING_OP_WRITE && !error;
    end
  end

  always_ff @(posedge clk) begin
    if (mine && in_valid && position == 3'd1 && op == RING_OP_WRITE) begin
      write_address <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (mine && in_valid && position >= 3'd2 && op == RING_OP_WRITE) begin
      write_data <= {in_data, write_data[31:8]};
    end
  end

  // FORWARDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= synced && in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (own_header) begin
      ring_out_data <= {1'b1, in_data[6:4], header_error, 1'b0, in_data[1:0]};
    end else if (mine && position >= 3'd2 && op == RING_OP_READ) begin
      ring_out_data <= read_word[7:0];
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
