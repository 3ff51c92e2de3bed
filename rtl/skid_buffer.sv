// Small FIFO whose head entry is held in its own register for the reader.
module skid_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 34
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       flush,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int BODY = DEPTH - 1;
  localparam int PW = $clog2(BODY);
  localparam int CW = $clog2(DEPTH + 1);

  logic [BODY-1:0][WIDTH-1:0] body;
  logic [PW-1:0]               write_pointer;
  logic [PW-1:0]               read_pointer;
  logic [CW-1:0]               body_count;

  logic take;
  logic refill;
  logic push_to_head;
  logic push_to_body;
  logic head_clk;

  // HEAD AND BODY MOVES
  // The body is never occupied while the head is empty, so the head refills
  // from the body only after a pop.
  assign take = pop && head_valid;
  assign refill = take && body_count != '0;
  assign push_to_head = push && (!head_valid || (take && body_count == '0));
  assign push_to_body = push && !push_to_head;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
    end else if (refill || push_to_head) begin
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  mpa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill || push_to_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (refill) begin
      head_data <= body[read_pointer];
    end else begin
      head_data <= push_data;
    end
  end

  // BODY ENTRIES
  for (genvar i = 0; i < BODY; i++) begin : entry
    logic entry_clk;

    mpa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_to_body && !flush && write_pointer == PW'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      body[i] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      body_count <= '0;
    end else begin
      if (push_to_body) begin
        write_pointer <= (write_pointer == PW'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == PW'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
      body_count <= body_count + CW'(push_to_body) - CW'(refill);
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end else begin
      count <= count + CW'(push) - CW'(take);
    end
  end

  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) flush || !push || take || count != CW'(DEPTH));

endmodule
