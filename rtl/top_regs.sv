// Top ring node, its register bank, and the handshakes between the ring and core domains.
module top_regs #(
  parameter int NUM_TRIGGERS = 2
) (
  // ring domain
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic                           core_rst_n_raw,
  input  logic                           ring_in_valid,
  input  logic [7:0]                     ring_in_data,
  output logic                           ring_out_valid,
  output logic [7:0]                     ring_out_data,

  // core domain
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           ring_rst_n_raw,

  // scan
  input  logic                           test_enable,

  // configuration copy
  output logic [NUM_TRIGGERS-1:0]        trigger_enable,
  output logic [NUM_TRIGGERS-1:0][1:0]   trigger_kind,
  output logic [NUM_TRIGGERS-1:0][5:0]   trigger_vc,
  output logic [NUM_TRIGGERS-1:0][127:0] trigger_pattern,
  output logic [NUM_TRIGGERS-1:0][127:0] trigger_mask,
  output logic [10:0]                    post_trigger_count,
  output logic                           trig_in_enable,
  output logic                           trig_out_forward,

  // commands
  output logic                           arm,
  output logic                           stop,
  output logic                           clear,
  output logic                           alloc_write,
  output logic [5:0]                     alloc_slot,
  output logic [5:0]                     alloc_vc,

  // trace read
  output logic                           trace_read_request,
  output logic [10:0]                    trace_read_address,
  input  logic                           trace_read_refused,
  input  logic                           trace_read_valid,
  input  logic [127:0]                   trace_read_data,

  // histogram read
  output logic [3:0]                     hist_read_request,
  output logic [6:0]                     hist_read_word,
  input  logic [3:0]                     hist_read_valid,
  input  logic [3:0][63:0]               hist_read_data,

  // core status
  input  logic [1:0]                     capture_state,
  input  logic                           wrapped,
  input  logic                           trigger_valid,
  input  logic [10:0]                    trigger_address,
  input  logic [10:0]                    write_address,
  input  logic [3:0]                     clearing,
  input  logic [3:0]                     lane_ready,
  input  logic [3:0]                     lane_locked,
  input  logic                           aligned,
  input  logic                           mtp_locked,
  input  logic [15:0]                    realign_count,
  input  logic [15:0]                    loss_count
);

  import mpa_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_TOP_INFO = 8'h00;
  localparam logic [7:0] ADDR_CAPTURE_CMD = 8'h01;
  localparam logic [7:0] ADDR_CAPTURE_CFG = 8'h02;
  localparam logic [7:0] ADDR_CAPTURE_STATUS = 8'h03;
  localparam logic [7:0] ADDR_TRIGGER_ADDR = 8'h04;
  localparam logic [7:0] ADDR_WRITE_ADDR = 8'h05;
  localparam logic [7:0] ADDR_TRACE_READ = 8'h06;
  localparam logic [7:0] ADDR_TRACE_DATA0 = 8'h07;
  localparam logic [7:0] ADDR_TRACE_DATA1 = 8'h08;
  localparam logic [7:0] ADDR_TRACE_DATA2 = 8'h09;
  localparam logic [7:0] ADDR_TRACE_DATA3 = 8'h0A;
  localparam logic [7:0] ADDR_HIST_READ = 8'h0B;
  localparam logic [7:0] ADDR_HIST_DATA0 = 8'h0C;
  localparam logic [7:0] ADDR_HIST_DATA1 = 8'h0D;
  localparam logic [7:0] ADDR_READ_STATUS = 8'h0E;
  localparam logic [7:0] ADDR_LINK_COUNT = 8'h0F;
  localparam logic [7:0] ADDR_ALLOC_WRITE = 8'hA0;
  localparam logic [15:0] TOP_ID = 16'h5041;

  localparam int STATUS_BITS = 69;
  localparam int STATUS_SLICE = STATUS_BITS / 3;

  // ring node
  logic [7:0]  decode_address;
  logic        decode_known;
  logic        decode_writable;
  logic [7:0]  ring_read_address;
  logic [31:0] ring_read_data;
  logic        ring_write_enable;
  logic [7:0]  ring_write_address;
  logic [31:0] ring_write_data;

  // core reset as seen from the ring
  logic        core_running;
  logic        core_reset_seen;
  logic        core_release;

  // resets as seen from the core
  logic        ring_running;
  logic        ring_in_reset;
  logic        ring_sees_core_reset;
  logic        core_held;

  // ring copy of the configuration
  logic [NUM_TRIGGERS-1:0]        ring_trigger_enable;
  logic [NUM_TRIGGERS-1:0][1:0]   ring_trigger_kind;
  logic [NUM_TRIGGERS-1:0][5:0]   ring_trigger_vc;
  logic [NUM_TRIGGERS-1:0][3:0][31:0] ring_pattern_word;
  logic [NUM_TRIGGERS-1:0][3:0][31:0] ring_mask_word;
  logic [NUM_TRIGGERS*128-1:0]       ring_pattern_flat;  // read-back view, one word at a time
  logic [NUM_TRIGGERS*128-1:0]       ring_mask_flat;
  logic [NUM_TRIGGERS-1:0][127:0] ring_trigger_pattern;
  logic [NUM_TRIGGERS-1:0][127:0] ring_trigger_mask;
  logic [10:0]                    ring_post_trigger_count;
  logic                           ring_trig_in_enable;
  logic                           ring_trig_out_forward;

  // configuration writes
  logic        config_write;
  logic        capture_config_write;
  logic        held_valid;
  logic        held_load;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        apply;
  logic [7:0]  apply_address;
  logic [31:0] apply_data;

  // ring-side request registers
  logic        alloc_register_write;
  logic        trace_register_write;
  logic        hist_register_write;
  logic [2:0]  command_next;
  logic [2:0]  command_args;
  logic [5:0]  alloc_slot_next;
  logic [5:0]  alloc_vc_next;
  logic [5:0]  alloc_slot_args;
  logic [5:0]  alloc_vc_args;
  logic [10:0] trace_read_register;
  logic [10:0] trace_args;
  logic [6:0]  hist_word_register;
  logic [1:0]  hist_lane_register;
  logic [6:0]  hist_word_args;
  logic [1:0]  hist_lane_args;

  // read results as seen from the ring
  logic [127:0]           trace_data;
  logic                   trace_refused;
  logic [63:0]            hist_data;
  logic [STATUS_BITS-1:0] status;
  logic                   trace_data_load;
  logic                   clear_in_flight;
  logic                   clear_confirming;
  logic                   clear_confirm_launched;
  logic                   clearing_seen;

  // handshakes
  logic config_start;
  logic config_busy;
  logic config_hold;
  logic config_request;
  logic config_acknowledge;
  logic config_copy;
  logic command_launch;
  logic command_done;
  logic command_request;
  logic command_acknowledge;
  logic command_start;
  logic alloc_launch;
  logic alloc_request;
  logic alloc_acknowledge;
  logic alloc_start;
  logic trace_launch;
  logic trace_done;
  logic trace_busy;
  logic trace_request;
  logic trace_acknowledge;
  logic trace_start;
  logic trace_finish;
  logic hist_launch;
  logic hist_done;
  logic hist_busy;
  logic hist_request;
  logic hist_acknowledge;
  logic hist_start;
  logic hist_finish;
  logic status_done;
  logic status_launch;
  logic status_request;
  logic status_acknowledge;
  logic status_start;

  // Not every channel needs every handshake output.
  /* verilator lint_off UNUSEDSIGNAL */
  logic config_launch;
  logic config_done;
  logic command_busy;
  logic alloc_done;
  logic alloc_busy;
  logic status_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // core side
  logic                   command_fire;
  logic [2:0]             command_bits;
  logic                   trace_refused_held;
  logic                   hist_fire;
  logic [1:0]             hist_lane;
  logic [63:0]            hist_held;
  logic [63:0]            hist_selected;
  logic [STATUS_BITS-1:0] status_now;
  logic [STATUS_BITS-1:0] status_held;

  // gated clocks
  logic held_clk;
  logic post_trigger_count_clk;
  logic copy_clk;
  logic alloc_next_clk;
  logic alloc_args_clk;
  logic alloc_request_clk;
  logic trace_register_clk;
  logic trace_args_clk;
  logic trace_address_clk;
  logic hist_register_clk;
  logic hist_args_clk;
  logic hist_request_clk;

  // RING NODE
  ring_node u_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .node_id         (RING_NODE_TOP),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .decode_address  (decode_address),
    .decode_known    (decode_known),
    .decode_writable (decode_writable),
    .read_address    (ring_read_address),
    .read_data       (ring_read_data),
    .write_enable    (ring_write_enable),
    .write_address   (ring_write_address),
    .write_data      (ring_write_data)
  );

  // CORE RESET IN THE RING DOMAIN
  mpa_sync2 u_sync_core_reset (
    .clk (ring_clk),
    .d   (core_rst_n_raw),
    .q   (core_running)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= !core_running;
    end
  end

  assign core_release = core_reset_seen && core_running;

  // RESETS IN THE CORE DOMAIN
  // Requests that meet a core reset stay outstanding. The core starts them
  // only once the ring side has seen the reset end, because until then
  // configuration writes go straight into the ring copy.
  mpa_sync2 u_sync_ring_reset (
    .clk (core_clk),
    .d   (ring_rst_n_raw),
    .q   (ring_running)
  );

  mpa_sync2 u_sync_core_reset_seen (
    .clk (core_clk),
    .d   (core_reset_seen),
    .q   (ring_sees_core_reset)
  );

  assign ring_in_reset = !ring_running;
  assign core_held = !core_rst_n || ring_sees_core_reset;

  // ADDRESS DECODE
  function automatic logic trigger_register(input logic [7:0] address);
    trigger_register = address[7:4] >= 4'd1 && address[7:4] <= 4'(NUM_TRIGGERS) && address[3:0] <= 4'd8;
  endfunction

  always_comb begin
    case (decode_address)
      ADDR_CAPTURE_CMD,
      ADDR_CAPTURE_CFG,
      ADDR_TRACE_READ,
      ADDR_HIST_READ,
      ADDR_ALLOC_WRITE: begin
        decode_known = 1'b1;
        decode_writable = 1'b1;
      end
      default: begin
        decode_known = decode_address <= ADDR_LINK_COUNT || trigger_register(decode_address);
        decode_writable = trigger_register(decode_address);
      end
    endcase
  end

  // READ DATA
  assign ring_pattern_flat = ring_pattern_word;
  assign ring_mask_flat = ring_mask_word;

  always_comb begin
    ring_read_data = '0;
    case (ring_read_address)
      ADDR_TOP_INFO:       ring_read_data = {TOP_ID, 8'h00, 8'(NUM_TRIGGERS)};
      ADDR_CAPTURE_CFG:    ring_read_data = {14'd0, ring_trig_out_forward, ring_trig_in_enable, 5'd0, ring_post_trigger_count};
      ADDR_CAPTURE_STATUS: ring_read_data = {28'd0, status[68:67], status[66:65]};
      ADDR_TRIGGER_ADDR:   ring_read_data = {21'd0, status[64:54]};
      ADDR_WRITE_ADDR:     ring_read_data = {21'd0, status[53:43]};
      ADDR_TRACE_READ:     ring_read_data = {21'd0, trace_read_register};
      ADDR_TRACE_DATA0:    ring_read_data = trace_data[31:0];
      ADDR_TRACE_DATA1:    ring_read_data = trace_data[63:32];
      ADDR_TRACE_DATA2:    ring_read_data = trace_data[95:64];
      ADDR_TRACE_DATA3:    ring_read_data = trace_data[127:96];
      ADDR_HIST_READ:      ring_read_data = {22'd0, hist_lane_register, 1'b0, hist_word_register};
      ADDR_HIST_DATA0:     ring_read_data = hist_data[31:0];
      ADDR_HIST_DATA1:     ring_read_data = hist_data[63:32];
      ADDR_READ_STATUS:    ring_read_data = {14'd0, status[42:33], 4'd0, trace_refused, clearing_seen, hist_busy, trace_busy};
      ADDR_LINK_COUNT:     ring_read_data = status[31:0];
      default: begin
        for (int k = 0; k < NUM_TRIGGERS; k++) begin
          for (int i = 0; i < 4; i++) begin
            if (ring_read_address == 8'(16 * (k + 1) + 1 + i)) begin
              ring_read_data = ring_pattern_flat[128*k + 32*i +: 32];
            end
            if (ring_read_address == 8'(16 * (k + 1) + 5 + i)) begin
              ring_read_data = ring_mask_flat[128*k + 32*i +: 32];
            end
          end
          if (ring_read_address == 8'(16 * (k + 1))) begin
            ring_read_data = {18'd0, ring_trigger_vc[k], 5'd0, ring_trigger_kind[k], ring_trigger_enable[k]};
          end
        end
      end
    endcase
  end

  // CONFIGURATION WRITES
  // The ring copy must stay still while a copy is requested, so a write that
  // arrives then is held and applied once the copy is acknowledged. While
  // this side sees the core in reset, writes apply at once, because the core
  // starts no copy until it has seen that view end.
  assign config_hold = config_busy && !core_reset_seen;
  assign config_write = ring_write_enable && (ring_write_address == ADDR_CAPTURE_CFG || trigger_register(ring_write_address));
  assign apply = !config_hold && (held_valid || config_write);
  assign apply_address = held_valid ? held_address : ring_write_address;
  assign apply_data = held_valid ? held_data : ring_write_data;

  assign held_load = config_write && (config_hold || held_valid);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (apply) begin
      held_valid <= 1'b0;
    end
  end

  mpa_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= ring_write_address;
    held_data <= ring_write_data;
  end

  // Capture configuration
  assign capture_config_write = apply && apply_address == ADDR_CAPTURE_CFG;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_trig_in_enable <= 1'b0;
      ring_trig_out_forward <= 1'b0;
    end else if (capture_config_write) begin
      ring_trig_in_enable <= apply_data[16];
      ring_trig_out_forward <= apply_data[17];
    end
  end

  mpa_clock_gate u_post_trigger_count_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || capture_config_write),
    .test_enable (test_enable),
    .gated_clk   (post_trigger_count_clk)
  );

  always_ff @(posedge post_trigger_count_clk) begin
    if (!ring_rst_n) begin
      ring_post_trigger_count <= '0;
    end else begin
      ring_post_trigger_count <= apply_data[10:0];
    end
  end

  // Trigger registers
  for (genvar k = 0; k < NUM_TRIGGERS; k++) begin : comparator
    logic control_write;
    logic control_clk;

    assign control_write = apply && apply_address == 8'(16 * (k + 1));

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        ring_trigger_enable[k] <= 1'b0;
      end else if (control_write) begin
        ring_trigger_enable[k] <= apply_data[0];
      end
    end

    mpa_clock_gate u_control_gate (
      .clk         (ring_clk),
      .enable      (!ring_rst_n || control_write),
      .test_enable (test_enable),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!ring_rst_n) begin
        ring_trigger_kind[k] <= '0;
        ring_trigger_vc[k] <= '0;
      end else begin
        ring_trigger_kind[k] <= apply_data[2:1];
        ring_trigger_vc[k] <= apply_data[13:8];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : word
      logic pattern_clk;
      logic mask_clk;

      mpa_clock_gate u_pattern_gate (
        .clk         (ring_clk),
        .enable      (!ring_rst_n || (apply && apply_address == 8'(16 * (k + 1) + 1 + i))),
        .test_enable (test_enable),
        .gated_clk   (pattern_clk)
      );

      always_ff @(posedge pattern_clk) begin
        if (!ring_rst_n) begin
          ring_pattern_word[k][i] <= '0;
        end else begin
          ring_pattern_word[k][i] <= apply_data;
        end
      end

      mpa_clock_gate u_mask_gate (
        .clk         (ring_clk),
        .enable      (!ring_rst_n || (apply && apply_address == 8'(16 * (k + 1) + 5 + i))),
        .test_enable (test_enable),
        .gated_clk   (mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        if (!ring_rst_n) begin
          ring_mask_word[k][i] <= '0;
        end else begin
          ring_mask_word[k][i] <= apply_data;
        end
      end

      assign ring_trigger_pattern[k][32*i +: 32] = ring_pattern_word[k][i];
      assign ring_trigger_mask[k][32*i +: 32] = ring_mask_word[k][i];
    end
  end

  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  held_write_single: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || $time == 0) !(config_write && held_valid && config_hold));

  // CONFIGURATION COPY
  // A ring reset starts a copy of the reset values, and the end of a core
  // reset asks for a fresh copy of whatever the ring holds. A copy already
  // requested then is served after the reset and serves for both.
  assign config_start = apply || (core_release && !config_busy);

  handshake_source #(.START_AT_RESET(1'b1)) u_config_source (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .core_in_reset (core_reset_seen),
    .start         (config_start),
    .launch        (config_launch),
    .done          (config_done),
    .busy          (config_busy),
    .request       (config_request),
    .acknowledge   (config_acknowledge)
  );

  handshake_sink u_config_sink (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .source_in_reset (ring_in_reset),
    .hold            (core_held),
    .request         (config_request),
    .start           (config_copy),
    .finish          (config_copy),
    .acknowledge     (config_acknowledge)
  );

  // The enable flags stay on the free-running clock.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trigger_enable <= '0;
      trig_in_enable <= 1'b0;
      trig_out_forward <= 1'b0;
    end else if (config_copy) begin
      trigger_enable <= ring_trigger_enable;
      trig_in_enable <= ring_trig_in_enable;
      trig_out_forward <= ring_trig_out_forward;
    end
  end

  mpa_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || config_copy),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      trigger_kind <= '0;
      trigger_vc <= '0;
      post_trigger_count <= '0;
    end else begin
      trigger_kind <= ring_trigger_kind;
      trigger_vc <= ring_trigger_vc;
      post_trigger_count <= ring_post_trigger_count;
    end
  end

  // Wide registers take one gate for every 32 flops, to keep each gate's
  // subtree short.
  for (genvar k = 0; k < NUM_TRIGGERS; k++) begin : copy
    for (genvar i = 0; i < 4; i++) begin : word
      logic pattern_clk;
      logic mask_clk;

      mpa_clock_gate u_pattern_gate (
        .clk         (core_clk),
        .enable      (config_copy),
        .test_enable (test_enable),
        .gated_clk   (pattern_clk)
      );

      always_ff @(posedge pattern_clk) begin
        trigger_pattern[k][32*i +: 32] <= ring_trigger_pattern[k][32*i +: 32];
      end

      mpa_clock_gate u_mask_gate (
        .clk         (core_clk),
        .enable      (config_copy),
        .test_enable (test_enable),
        .gated_clk   (mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        trigger_mask[k][32*i +: 32] <= ring_trigger_mask[k][32*i +: 32];
      end
    end
  end

  // CAPTURE COMMANDS
  // Commands written while one is in flight are merged, and stop then wins
  // over arm as it does within one write.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_next <= '0;
      command_args <= '0;
    end else if (ring_write_enable && ring_write_address == ADDR_CAPTURE_CMD) begin
      command_next <= command_next | ring_write_data[2:0];
    end else if (command_launch) begin
      command_args <= command_next;
      command_next <= '0;
    end
  end

  handshake_source u_command_source (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .core_in_reset (core_reset_seen),
    .start         (ring_write_enable && ring_write_address == ADDR_CAPTURE_CMD),
    .launch        (command_launch),
    .done          (command_done),
    .busy          (command_busy),
    .request       (command_request),
    .acknowledge   (command_acknowledge)
  );

  handshake_sink u_command_sink (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .source_in_reset (ring_in_reset),
    .hold            (core_held),
    .request         (command_request),
    .start           (command_start),
    .finish          (command_start),
    .acknowledge     (command_acknowledge)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_fire <= 1'b0;
    end else begin
      command_fire <= command_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_start) begin
      command_bits <= command_args;
    end
  end

  assign arm = command_fire && command_bits[0];
  assign stop = command_fire && command_bits[1];
  assign clear = command_fire && command_bits[2];

  // ALLOCATION WRITES
  // A launch never falls in the cycle of a register write, so the arguments
  // load on the launch alone.
  assign alloc_register_write = ring_write_enable && ring_write_address == ADDR_ALLOC_WRITE;

  mpa_clock_gate u_alloc_next_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || alloc_register_write),
    .test_enable (test_enable),
    .gated_clk   (alloc_next_clk)
  );

  always_ff @(posedge alloc_next_clk) begin
    if (!ring_rst_n) begin
      alloc_slot_next <= '0;
      alloc_vc_next <= '0;
    end else begin
      alloc_slot_next <= ring_write_data[5:0];
      alloc_vc_next <= ring_write_data[13:8];
    end
  end

  mpa_clock_gate u_alloc_args_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || alloc_launch),
    .test_enable (test_enable),
    .gated_clk   (alloc_args_clk)
  );

  always_ff @(posedge alloc_args_clk) begin
    if (!ring_rst_n) begin
      alloc_slot_args <= '0;
      alloc_vc_args <= '0;
    end else begin
      alloc_slot_args <= alloc_slot_next;
      alloc_vc_args <= alloc_vc_next;
    end
  end

  handshake_source u_alloc_source (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .core_in_reset (core_reset_seen),
    .start         (alloc_register_write),
    .launch        (alloc_launch),
    .done          (alloc_done),
    .busy          (alloc_busy),
    .request       (alloc_request),
    .acknowledge   (alloc_acknowledge)
  );

  handshake_sink u_alloc_sink (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .source_in_reset (ring_in_reset),
    .hold            (core_held),
    .request         (alloc_request),
    .start           (alloc_start),
    .finish          (alloc_start),
    .acknowledge     (alloc_acknowledge)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_write <= 1'b0;
    end else begin
      alloc_write <= alloc_start;
    end
  end

  mpa_clock_gate u_alloc_request_gate (
    .clk         (core_clk),
    .enable      (alloc_start),
    .test_enable (test_enable),
    .gated_clk   (alloc_request_clk)
  );

  always_ff @(posedge alloc_request_clk) begin
    alloc_slot <= alloc_slot_args;
    alloc_vc <= alloc_vc_args;
  end

  // TRACE READ
  assign trace_register_write = ring_write_enable && ring_write_address == ADDR_TRACE_READ;

  mpa_clock_gate u_trace_register_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || trace_register_write),
    .test_enable (test_enable),
    .gated_clk   (trace_register_clk)
  );

  always_ff @(posedge trace_register_clk) begin
    if (!ring_rst_n) begin
      trace_read_register <= '0;
    end else begin
      trace_read_register <= ring_write_data[10:0];
    end
  end

  mpa_clock_gate u_trace_args_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || trace_launch),
    .test_enable (test_enable),
    .gated_clk   (trace_args_clk)
  );

  always_ff @(posedge trace_args_clk) begin
    if (!ring_rst_n) begin
      trace_args <= '0;
    end else begin
      trace_args <= trace_read_register;
    end
  end

  handshake_source u_trace_source (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .core_in_reset (core_reset_seen),
    .start         (trace_register_write),
    .launch        (trace_launch),
    .done          (trace_done),
    .busy          (trace_busy),
    .request       (trace_request),
    .acknowledge   (trace_acknowledge)
  );

  assign trace_finish = trace_read_valid || trace_read_refused;

  handshake_sink u_trace_sink (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .source_in_reset (ring_in_reset),
    .hold            (core_held),
    .request         (trace_request),
    .start           (trace_start),
    .finish          (trace_finish),
    .acknowledge     (trace_acknowledge)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trace_read_request <= 1'b0;
    end else begin
      trace_read_request <= trace_start;
    end
  end

  mpa_clock_gate u_trace_address_gate (
    .clk         (core_clk),
    .enable      (trace_start),
    .test_enable (test_enable),
    .gated_clk   (trace_address_clk)
  );

  always_ff @(posedge trace_address_clk) begin
    trace_read_address <= trace_args;
  end

  always_ff @(posedge core_clk) begin
    if (trace_finish) begin
      trace_refused_held <= trace_read_refused;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      trace_refused <= 1'b0;
    end else if (trace_done) begin
      trace_refused <= trace_refused_held;
    end
  end

  // A refused read leaves the trace data as it was.
  assign trace_data_load = !ring_rst_n || (trace_done && !trace_refused_held);

  for (genvar s = 0; s < 4; s++) begin : trace_data_slice
    logic slice_clk;

    mpa_clock_gate u_trace_data_gate (
      .clk         (ring_clk),
      .enable      (trace_data_load),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!ring_rst_n) begin
        trace_data[32*s +: 32] <= '0;
      end else begin
        trace_data[32*s +: 32] <= trace_read_data[32*s +: 32];
      end
    end
  end

  // HISTOGRAM READ
  assign hist_register_write = ring_write_enable && ring_write_address == ADDR_HIST_READ;

  mpa_clock_gate u_hist_register_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || hist_register_write),
    .test_enable (test_enable),
    .gated_clk   (hist_register_clk)
  );

  always_ff @(posedge hist_register_clk) begin
    if (!ring_rst_n) begin
      hist_word_register <= '0;
      hist_lane_register <= '0;
    end else begin
      hist_word_register <= ring_write_data[6:0];
      hist_lane_register <= ring_write_data[9:8];
    end
  end

  mpa_clock_gate u_hist_args_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || hist_launch),
    .test_enable (test_enable),
    .gated_clk   (hist_args_clk)
  );

  always_ff @(posedge hist_args_clk) begin
    if (!ring_rst_n) begin
      hist_word_args <= '0;
      hist_lane_args <= '0;
    end else begin
      hist_word_args <= hist_word_register;
      hist_lane_args <= hist_lane_register;
    end
  end

  handshake_source u_hist_source (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .core_in_reset (core_reset_seen),
    .start         (hist_register_write),
    .launch        (hist_launch),
    .done          (hist_done),
    .busy          (hist_busy),
    .request       (hist_request),
    .acknowledge   (hist_acknowledge)
  );

  assign hist_finish = hist_read_valid[hist_lane];
  assign hist_selected = hist_read_data[hist_lane];

  handshake_sink u_hist_sink (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .source_in_reset (ring_in_reset),
    .hold            (core_held),
    .request         (hist_request),
    .start           (hist_start),
    .finish          (hist_finish),
    .acknowledge     (hist_acknowledge)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_fire <= 1'b0;
    end else begin
      hist_fire <= hist_start;
    end
  end

  // The lane select is reset, because it picks hist_finish and an unknown select would
  // leave the read handshake unknown after reset.
  mpa_clock_gate u_hist_request_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || hist_start),
    .test_enable (test_enable),
    .gated_clk   (hist_request_clk)
  );

  always_ff @(posedge hist_request_clk) begin
    if (!core_rst_n) begin
      hist_lane <= '0;
      hist_read_word <= '0;
    end else begin
      hist_lane <= hist_lane_args;
      hist_read_word <= hist_word_args;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hist_read_request[k] = hist_fire && hist_lane == 2'(k);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : hist_slice
    logic held_slice_clk;
    logic data_slice_clk;

    mpa_clock_gate u_hist_held_gate (
      .clk         (core_clk),
      .enable      (hist_finish),
      .test_enable (test_enable),
      .gated_clk   (held_slice_clk)
    );

    always_ff @(posedge held_slice_clk) begin
      hist_held[32*s +: 32] <= hist_selected[32*s +: 32];
    end

    mpa_clock_gate u_hist_data_gate (
      .clk         (ring_clk),
      .enable      (!ring_rst_n || hist_done),
      .test_enable (test_enable),
      .gated_clk   (data_slice_clk)
    );

    always_ff @(posedge data_slice_clk) begin
      if (!ring_rst_n) begin
        hist_data[32*s +: 32] <= '0;
      end else begin
        hist_data[32*s +: 32] <= hist_held[32*s +: 32];
      end
    end
  end

  // STATUS SNAPSHOT
  // Each completed snapshot starts the next, so the ring copy is never more
  // than a few ring cycles old. Snapshots go on during a core reset and show
  // the core's reset state.
  handshake_source #(.START_AT_RESET(1'b1)) u_status_source (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .core_in_reset (core_reset_seen),
    .start         (status_done),
    .launch        (status_launch),
    .done          (status_done),
    .busy          (status_busy),
    .request       (status_request),
    .acknowledge   (status_acknowledge)
  );

  handshake_sink u_status_sink (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .source_in_reset (ring_in_reset),
    .hold            (1'b0),
    .request         (status_request),
    .start           (status_start),
    .finish          (status_start),
    .acknowledge     (status_acknowledge)
  );

  assign status_now = {
    trigger_valid,
    wrapped,
    capture_state,
    trigger_address,
    write_address,
    mtp_locked,
    aligned,
    lane_locked,
    lane_ready,
    |clearing,
    loss_count,
    realign_count
  };

  for (genvar s = 0; s < 3; s++) begin : status_slice
    logic held_slice_clk;
    logic status_slice_clk;

    mpa_clock_gate u_status_held_gate (
      .clk         (core_clk),
      .enable      (status_start),
      .test_enable (test_enable),
      .gated_clk   (held_slice_clk)
    );

    always_ff @(posedge held_slice_clk) begin
      status_held[STATUS_SLICE*s +: STATUS_SLICE] <= status_now[STATUS_SLICE*s +: STATUS_SLICE];
    end

    mpa_clock_gate u_status_gate (
      .clk         (ring_clk),
      .enable      (!ring_rst_n || status_done),
      .test_enable (test_enable),
      .gated_clk   (status_slice_clk)
    );

    always_ff @(posedge status_slice_clk) begin
      if (!ring_rst_n) begin
        status[STATUS_SLICE*s +: STATUS_SLICE] <= '0;
      end else begin
        status[STATUS_SLICE*s +: STATUS_SLICE] <= status_held[STATUS_SLICE*s +: STATUS_SLICE];
      end
    end
  end

  // CLEARING AS SEEN FROM THE RING
  // A clear is shown from its write until a snapshot taken after the core
  // started it, because the snapshot alone would miss a clear for several
  // ring cycles after the command.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_in_flight <= 1'b0;
      clear_confirming <= 1'b0;
      clear_confirm_launched <= 1'b0;
    end else begin
      if (command_launch) begin
        clear_in_flight <= command_next[2];
      end else if (command_done) begin
        clear_in_flight <= 1'b0;
      end
      if (command_done && clear_in_flight) begin
        clear_confirming <= 1'b1;
        clear_confirm_launched <= 1'b0;
      end else if (clear_confirming && status_launch) begin
        clear_confirm_launched <= 1'b1;
      end else if (clear_confirm_launched && status_done) begin
        clear_confirming <= 1'b0;
        clear_confirm_launched <= 1'b0;
      end
    end
  end

  assign clearing_seen = status[32] || command_next[2] || clear_in_flight || clear_confirming;

endmodule
