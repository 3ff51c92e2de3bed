// Lane register bank on the ring, with the configuration copy into rx_clk and the counter snapshots out of it.
module lane_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic [1:0]  lane_id,
  input  logic        lane_ready,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_ring_reset_n,    // ring raw reset through two rx flops
  input  logic        rx_locked,
  input  logic [31:0] corrected_count,
  input  logic [31:0] uncorrectable_count,
  input  logic        overflow,
  input  logic [1:0]  events_dropped,
  output logic        correct_enable,
  output logic [22:0] seed,
  output logic        config_valid
);

  import mpa_pkg::*;

  localparam logic [7:0] ADDRESS_LANE_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SEED = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h04;
  localparam logic [7:0] ADDRESS_CORRECTED = 8'h05;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE = 8'h06;
  localparam logic [7:0] ADDRESS_DROPS = 8'h07;

  // RING SIDE
  logic [1:0]  lane_id_pin;
  logic [2:0]  node_id;
  logic [7:0]  decode_address;
  logic        decode_known;
  logic        decode_writable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;      // no lane register is wider than 23 bits
  /* verilator lint_on UNUSEDSIGNAL */

  logic        control_enable;
  logic [22:0] seed_value;
  logic        config_write;
  logic        copy_pending;
  logic        copy_request;
  logic        copy_start;
  logic [23:0] copy_data;
  logic        copy_ack_ring;
  logic        landed_ring;
  logic        copy_data_clk;

  logic        snapshot_write;
  logic        snapshot_again;
  logic        snapshot_request;
  logic        snapshot_start;
  logic        snapshot_ack_ring;
  logic [31:0] corrected_ring;
  logic [31:0] uncorrectable_ring;
  logic [31:0] drops_ring;
  logic        locked_ring;
  logic        ready_ring;
  logic        snapshot_load;
  logic        corrected_ring_clk;
  logic        uncorrectable_ring_clk;
  logic        drops_ring_clk;

  // RX SIDE
  logic        copy_request_rx;
  logic        copy_ack;
  logic        copy_land;
  logic        snapshot_request_rx;
  logic        snapshot_ack;
  logic        snapshot_take;
  logic        locked_before;
  logic [15:0] lock_losses;
  logic [7:0]  overflows;
  logic [7:0]  event_drops;
  logic [8:0]  event_drops_sum;
  logic [31:0] corrected_hold;
  logic [31:0] uncorrectable_hold;
  logic [31:0] drops_hold;
  logic        seed_clk;
  logic        corrected_hold_clk;
  logic        uncorrectable_hold_clk;
  logic        drops_hold_clk;

  // NODE
  always_ff @(posedge ring_clk) begin
    lane_id_pin <= lane_id;
  end

  assign node_id = {1'b0, lane_id_pin} + 3'd1;

  ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .node_id         (node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .decode_address  (decode_address),
    .decode_known    (decode_known),
    .decode_writable (decode_writable),
    .read_address    (read_address),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // ADDRESS DECODE
  assign decode_known = decode_address <= ADDRESS_DROPS;
  assign decode_writable = decode_address == ADDRESS_CONTROL || decode_address == ADDRESS_SEED || decode_address == ADDRESS_SNAPSHOT;

  // READ MUX
  always_comb begin
    case (read_address)
      ADDRESS_LANE_INFO: read_data = {16'h4C41, 14'd0, lane_id_pin};
      ADDRESS_CONTROL: read_data = {31'd0, control_enable};
      ADDRESS_SEED: read_data = {9'd0, seed_value};
      ADDRESS_STATUS: read_data = {28'd0, snapshot_request || snapshot_ack_ring || snapshot_again, copy_pending || copy_request || copy_ack_ring, ready_ring, locked_ring};
      ADDRESS_CORRECTED: read_data = corrected_ring;
      ADDRESS_UNCORRECTABLE: read_data = uncorrectable_ring;
      ADDRESS_DROPS: read_data = drops_ring;
      default: read_data = 32'd0;
    endcase
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_enable <= 1'b1;
      seed_value <= SEED_BASE ^ {2'd0, lane_id_pin, 19'd0};
    end else if (write_enable) begin
      if (write_address == ADDRESS_CONTROL) begin
        control_enable <= write_data[0];
      end
      if (write_address == ADDRESS_SEED) begin
        seed_value <= write_data[22:0];
      end
    end
  end

  // CONFIGURATION COPY
  // A copy starts after a write to CONTROL or SEED, after a ring reset, and
  // whenever the rx side reports no landed copy, which is the case after
  // every rx reset. copy_data stays still from one start to the next.
  mpa_sync2 #(.WIDTH(2)) u_sync_copy_status (
    .clk (ring_clk),
    .d   ({copy_ack, config_valid}),
    .q   ({copy_ack_ring, landed_ring})
  );

  assign config_write = write_enable && (write_address == ADDRESS_CONTROL || write_address == ADDRESS_SEED);
  assign copy_start = (copy_pending || !landed_ring) && !copy_request && !copy_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_pending <= 1'b1;
      copy_request <= 1'b0;
    end else begin
      if (config_write) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        copy_request <= 1'b1;
      end else if (copy_ack_ring) begin
        copy_request <= 1'b0;
      end
    end
  end

  mpa_clock_gate u_copy_data_gate (
    .clk         (ring_clk),
    .enable      (copy_start),
    .test_enable (test_enable),
    .gated_clk   (copy_data_clk)
  );

  always_ff @(posedge copy_data_clk) begin
    copy_data <= {seed_value, control_enable};
  end

  // SNAPSHOT REQUEST
  mpa_sync2 #(.WIDTH(1)) u_sync_snapshot_ack (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_ring)
  );

  assign snapshot_write = write_enable && write_address == ADDRESS_SNAPSHOT;
  assign snapshot_start = (snapshot_write || snapshot_again) && !snapshot_request && !snapshot_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_again <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (snapshot_start) begin
        snapshot_again <= 1'b0;
      end else if (snapshot_write) begin
        snapshot_again <= 1'b1;
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_ring) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  // The three registers change together, in the cycle that sees the acknowledgement.
  assign snapshot_load = !ring_rst_n || (snapshot_request && snapshot_ack_ring);

  mpa_clock_gate u_corrected_ring_gate (
    .clk         (ring_clk),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gated_clk   (corrected_ring_clk)
  );

  always_ff @(posedge corrected_ring_clk) begin
    if (!ring_rst_n) begin
      corrected_ring <= 32'd0;
    end else begin
      corrected_ring <= corrected_hold;
    end
  end

  mpa_clock_gate u_uncorrectable_ring_gate (
    .clk         (ring_clk),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gated_clk   (uncorrectable_ring_clk)
  );

  always_ff @(posedge uncorrectable_ring_clk) begin
    if (!ring_rst_n) begin
      uncorrectable_ring <= 32'd0;
    end else begin
      uncorrectable_ring <= uncorrectable_hold;
    end
  end

  mpa_clock_gate u_drops_ring_gate (
    .clk         (ring_clk),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gated_clk   (drops_ring_clk)
  );

  always_ff @(posedge drops_ring_clk) begin
    if (!ring_rst_n) begin
      drops_ring <= 32'd0;
    end else begin
      drops_ring <= drops_hold;
    end
  end

  // STATUS
  mpa_sync2 #(.WIDTH(2)) u_sync_status (
    .clk (ring_clk),
    .d   ({rx_locked, lane_ready}),
    .q   ({locked_ring, ready_ring})
  );

  // CONFIGURATION LANDING
  // The acknowledgements follow the ring reset and not the rx reset. An rx
  // reset therefore never makes the rx side take copy_data while the ring
  // may be changing it.
  mpa_sync2 #(.WIDTH(2)) u_sync_request (
    .clk (rx_clk),
    .d   ({copy_request, snapshot_request}),
    .q   ({copy_request_rx, snapshot_request_rx})
  );

  assign copy_land = copy_request_rx && !copy_ack;

  always_ff @(posedge rx_clk) begin
    if (!rx_ring_reset_n) begin
      copy_ack <= 1'b0;
    end else begin
      copy_ack <= copy_request_rx;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      correct_enable <= 1'b1;
      config_valid <= 1'b0;
    end else if (copy_land) begin
      correct_enable <= copy_data[0];
      config_valid <= 1'b1;
    end
  end

  mpa_clock_gate u_seed_gate (
    .clk         (rx_clk),
    .enable      (copy_land),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= copy_data[23:1];
  end

  // DROP COUNTERS
  assign event_drops_sum = {1'b0, event_drops} + {7'd0, events_dropped};

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      locked_before <= 1'b0;
      lock_losses <= 16'd0;
      overflows <= 8'd0;
      event_drops <= 8'd0;
    end else begin
      locked_before <= rx_locked;
      if (locked_before && !rx_locked && lock_losses != 16'hFFFF) begin
        lock_losses <= lock_losses + 16'd1;
      end
      if (overflow && overflows != 8'hFF) begin
        overflows <= overflows + 8'd1;
      end
      event_drops <= event_drops_sum[8] ? 8'hFF : event_drops_sum[7:0];
    end
  end

  // SNAPSHOT CAPTURE
  assign snapshot_take = snapshot_request_rx && !snapshot_ack;

  always_ff @(posedge rx_clk) begin
    if (!rx_ring_reset_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_rx;
    end
  end

  mpa_clock_gate u_corrected_hold_gate (
    .clk         (rx_clk),
    .enable      (snapshot_take),
    .test_enable (test_enable),
    .gated_clk   (corrected_hold_clk)
  );

  always_ff @(posedge corrected_hold_clk) begin
    corrected_hold <= corrected_count;
  end

  mpa_clock_gate u_uncorrectable_hold_gate (
    .clk         (rx_clk),
    .enable      (snapshot_take),
    .test_enable (test_enable),
    .gated_clk   (uncorrectable_hold_clk)
  );

  always_ff @(posedge uncorrectable_hold_clk) begin
    uncorrectable_hold <= uncorrectable_count;
  end

  mpa_clock_gate u_drops_hold_gate (
    .clk         (rx_clk),
    .enable      (snapshot_take),
    .test_enable (test_enable),
    .gated_clk   (drops_hold_clk)
  );

  always_ff @(posedge drops_hold_clk) begin
    drops_hold <= {event_drops, overflows, lock_losses};
  end

endmodule
