// Core-side end of one lane: port registers, skid buffers and credit return.
module lane_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // partition ports
  input  logic        pay_valid,
  input  logic [31:0] pay_data,
  input  logic [1:0]  pay_tag,
  output logic        pay_credit,
  input  logic        evt_valid,
  input  logic [7:0]  evt_index,
  output logic        evt_credit,
  input  logic        lane_ready,
  input  logic        lane_locked,

  // deskew
  output logic        ready,
  output logic        locked,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [1:0]  word_tag,
  output logic        word_full,
  input  logic        word_take,

  // histogram
  input  logic        clearing,
  output logic        event_valid,
  output logic [7:0]  event_index,
  input  logic        event_take
);

  localparam int PAY_DEPTH = 8;
  localparam int EVT_DEPTH = 4;

  logic        pay_arrived;
  logic [31:0] pay_data_in;
  logic [1:0]  pay_tag_in;
  logic        evt_arrived;
  logic [7:0]  evt_index_in;

  logic [3:0]  pay_count;
  logic [3:0]  pay_owed;
  logic [2:0]  evt_count;
  logic [2:0]  evt_owed;
  logic        pay_grant;
  logic        evt_grant;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_arrived <= 1'b0;
      evt_arrived <= 1'b0;
      ready <= 1'b0;
      locked <= 1'b0;
    end else begin
      pay_arrived <= pay_valid;
      evt_arrived <= evt_valid;
      ready <= lane_ready;
      locked <= lane_locked;
    end
  end

  always_ff @(posedge clk) begin
    pay_data_in <= pay_data;
    pay_tag_in <= pay_tag;
    evt_index_in <= evt_index;
  end

  // PAYLOAD SKID BUFFER
  skid_buffer #(
    .DEPTH (PAY_DEPTH),
    .WIDTH (34)
  ) u_payload (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (!ready),
    .push        (pay_arrived && ready),
    .push_data   ({pay_tag_in, pay_data_in}),
    .pop         (word_take),
    .head_valid  (word_valid),
    .head_data   ({word_tag, word_data}),
    .count       (pay_count)
  );

  // EVENT SKID BUFFER
  skid_buffer #(
    .DEPTH (EVT_DEPTH),
    .WIDTH (8)
  ) u_event (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (!ready || clearing),
    .push        (evt_arrived && ready && !clearing),
    .push_data   (evt_index_in),
    .pop         (event_take),
    .head_valid  (event_valid),
    .head_data   (event_index),
    .count       (evt_count)
  );

  // CREDITS
  // Owed counts the credits granted and not yet seen back as a word at the
  // port register. Owed plus occupancy never exceeds the depth, so no skid
  // buffer can overflow, and a clear only stops the grants until it ends.
  assign word_full = pay_count == 4'(PAY_DEPTH);
  assign pay_grant = ready && (pay_owed + pay_count) < 4'(PAY_DEPTH);
  assign evt_grant = ready && !clearing && (evt_owed + evt_count) < 3'(EVT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      pay_owed <= '0;
      evt_owed <= '0;
    end else begin
      pay_owed <= pay_owed + 4'(pay_grant) - 4'(pay_arrived);
      evt_owed <= evt_owed + 3'(evt_grant) - 3'(evt_arrived);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_credit <= 1'b0;
      evt_credit <= 1'b0;
    end else begin
      pay_credit <= pay_grant;
      evt_credit <= evt_grant;
    end
  end

  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  no_word_without_credit: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(pay_arrived && ready) || pay_owed != '0);
  no_event_without_credit: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(evt_arrived && ready) || evt_owed != '0);

endmodule
