// Capture state, trace entry addressing, trigger position and trace read requests.
module trace_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // commands and configuration
  input  logic        arm,
  input  logic        stop,
  input  logic [10:0] post_trigger_count,

  // from header match, three edges after presentation
  input  logic        capture_valid,
  input  logic [1:0]  capture_tag,
  input  logic        capture_trigger,

  // trace read requests
  input  logic        read_request,
  input  logic [10:0] read_address,
  output logic        read_refused,

  // write stage one
  output logic        store,
  output logic        store_trigger,
  output logic        load,
  output logic [10:0] entry_address,

  // status
  output logic [1:0]  state,
  output logic        wrapped,
  output logic        trigger_valid,
  output logic [10:0] trigger_address,
  output logic [10:0] write_address
);

  import mpa_pkg::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] STOPPED = 2'd3;

  logic        capturing;
  logic        storable;
  logic        take_trigger;
  logic [11:0] remaining;       // entries still to store, the trigger entry included
  logic        trigger_entry_next;

  assign capturing = state == ARMED || state == TRIGGERED;
  assign storable = capture_valid && (capture_tag == TAG_DATA || capture_tag == TAG_CONTROL);

  // A command takes effect at once, so the symbol of the same cycle is handled
  // by the new state and is never stored under the old one.
  assign store = capturing && storable && !arm && !stop;
  assign take_trigger = state == ARMED && capture_trigger && !arm && !stop;
  assign store_trigger = store && (take_trigger || trigger_entry_next);

  // STAGE ONE ADDRESS
  assign load = store || (read_request && !capturing);
  assign entry_address = store ? write_address : read_address;
  assign read_refused = read_request && capturing;

  // CAPTURE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      trigger_valid <= 1'b0;
    end else if (stop) begin
      state <= STOPPED;
    end else if (arm) begin
      state <= ARMED;
      trigger_valid <= 1'b0;
    end else if (take_trigger) begin
      trigger_valid <= 1'b1;
      if (!store) begin
        state <= TRIGGERED;
        remaining <= {1'b0, post_trigger_count} + 12'd1;
      end else if (post_trigger_count == 11'd0) begin
        state <= STOPPED;
      end else begin
        state <= TRIGGERED;
        remaining <= {1'b0, post_trigger_count};
      end
    end else if (state == TRIGGERED && store) begin
      remaining <= remaining - 1'b1;
      if (remaining == 12'd1) begin
        state <= STOPPED;
      end
    end
  end

  // ENTRY ADDRESSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      wrapped <= 1'b0;
    end else if (arm && !stop) begin
      write_address <= '0;
      wrapped <= 1'b0;
    end else if (store) begin
      write_address <= write_address + 1'b1;
      if (write_address == 11'h7FF) begin
        wrapped <= 1'b1;
      end
    end
  end

  // The trigger address is where the trigger symbol is stored, or else the
  // next entry to be stored, and both are the write address of this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_address <= '0;
    end else if (take_trigger) begin
      trigger_address <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || arm || stop) begin
      trigger_entry_next <= 1'b0;
    end else if (take_trigger && !store) begin
      trigger_entry_next <= 1'b1;
    end else if (store) begin
      trigger_entry_next <= 1'b0;
    end
  end

endmodule
