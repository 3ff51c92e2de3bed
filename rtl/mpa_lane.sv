// Lane partition: block lock, FEC, descrambling and the crossings into core_clk and ring_clk.
module mpa_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rxd,
  output logic        pay_valid,
  output logic [31:0] pay_data,
  output logic [1:0]  pay_tag,
  input  logic        pay_credit,
  output logic        evt_valid,
  output logic [7:0]  evt_index,
  input  logic        evt_credit,
  output logic        lane_ready,
  output logic        lane_locked,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic [1:0]  lane_id,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,          // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // RESETS
  logic rx_reset_n;
  logic rx_own_reset_n;
  logic rx_core_reset_n;
  logic rx_ring_reset_n;
  logic core_reset_n;
  logic core_own_reset_n;
  logic core_rx_reset_n;
  logic ring_reset_n;

  // RX PIPELINE
  logic [19:0]  capture_word;
  logic         blk_valid;
  logic [131:0] blk_data;
  logic         blk_locked;
  logic         pl_valid;
  logic [127:0] pl_data;
  logic [4:0]   pl_block;
  logic         pl_break;
  logic         pk_valid;
  logic [31:0]  pk_data;
  logic [1:0]   pk_tag;
  logic         rx_locked;
  logic         correct_enable;
  logic [22:0]  seed;
  logic         config_valid;

  // FEC GROUP
  logic                  frame_locked;
  logic                  fw_valid;
  logic [19:0]           fw_word;
  logic [7:0]            fw_index;
  logic                  fw_break;
  logic                  sd_valid;
  logic [1:0][3:0][9:0]  sd_syndrome;
  logic                  sd_break;
  logic                  sv_valid;
  logic                  sv_break;
  logic [1:0]            sv_uncorrectable;
  logic [1:0][1:0]       sv_error_valid;
  logic [1:0][1:0][7:0]  sv_position;
  logic [1:0][1:0][9:0]  sv_value;
  logic                  bf_valid;
  logic [19:0]           bf_word;
  logic [7:0]            bf_index;
  logic                  cw_valid;
  logic [19:0]           cw_word;
  logic [7:0]            cw_index;
  logic                  cw_break;
  logic [1:0]            evt_push;
  logic [7:0]            evt_position;
  logic [31:0]           corrected_count;
  logic [31:0]           uncorrectable_count;

  // CROSSINGS
  logic        overflow;
  logic [1:0]  events_dropped;
  logic        payload_wr_running;
  logic        payload_rd_running;
  logic        event_wr_running;
  logic        event_rd_running;
  logic        rx_ready;
  logic        rx_ready_core;
  logic        pay_credit_pin;
  logic        evt_credit_pin;
  logic        ready_at_credit;
  logic        ready_next;
  logic        pay_credit_accept;
  logic        evt_credit_accept;
  logic [33:0] payload_out;

  // RESET SYNCHRONIZERS
  // Each domain also passes its raw reset through two plain flops for the
  // FIFO sequencers. A reset asserted between edges then never catches a
  // pointer update half-way while the other side still reads the pointer.
  mpa_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_raw (rx_rst_n),
    .rst_n     (rx_reset_n)
  );

  mpa_sync2 #(.WIDTH(3)) u_rx_reset_flops (
    .clk (rx_clk),
    .d   ({rx_rst_n, core_rst_n, ring_rst_n}),
    .q   ({rx_own_reset_n, rx_core_reset_n, rx_ring_reset_n})
  );

  mpa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_reset_n)
  );

  mpa_sync2 #(.WIDTH(2)) u_core_reset_flops (
    .clk (core_clk),
    .d   ({core_rst_n, rx_rst_n}),
    .q   ({core_own_reset_n, core_rx_reset_n})
  );

  mpa_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // CAPTURE AND BLOCK LOCK
  lane_capture u_lane_capture (
    .clk          (rx_clk),
    .rxd          (rxd),
    .capture_word (capture_word)
  );

  block_sync u_block_sync (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .capture_word (capture_word),
    .blk_valid    (blk_valid),
    .blk_data     (blk_data),
    .blk_locked   (blk_locked)
  );

  // FEC DECODER
  fec_frame u_fec_frame (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .blk_valid    (blk_valid),
    .blk_data     (blk_data),
    .blk_locked   (blk_locked),
    .frame_locked (frame_locked),
    .fw_valid     (fw_valid),
    .fw_word      (fw_word),
    .fw_index     (fw_index),
    .fw_break     (fw_break)
  );

  fec_syndrome u_fec_syndrome (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .fw_valid    (fw_valid),
    .fw_word     (fw_word),
    .fw_index    (fw_index),
    .fw_break    (fw_break),
    .sd_valid    (sd_valid),
    .sd_syndrome (sd_syndrome),
    .sd_break    (sd_break)
  );

  fec_buffer u_fec_buffer (
    .clk      (rx_clk),
    .rst_n    (rx_reset_n),
    .test_enable (scan_en),
    .fw_valid (fw_valid),
    .fw_word  (fw_word),
    .fw_index (fw_index),
    .sv_valid (sv_valid),
    .bf_valid (bf_valid),
    .bf_word  (bf_word),
    .bf_index (bf_index)
  );

  fec_solver u_fec_solver (
    .clk              (rx_clk),
    .rst_n            (rx_reset_n),
    .test_enable      (scan_en),
    .sd_valid         (sd_valid),
    .sd_syndrome      (sd_syndrome),
    .sd_break         (sd_break),
    .sv_valid         (sv_valid),
    .sv_break         (sv_break),
    .sv_uncorrectable (sv_uncorrectable),
    .sv_error_valid   (sv_error_valid),
    .sv_position      (sv_position),
    .sv_value         (sv_value)
  );

  fec_correct u_fec_correct (
    .clk                 (rx_clk),
    .rst_n               (rx_reset_n),
    .correct_enable      (correct_enable),
    .sv_valid            (sv_valid),
    .sv_break            (sv_break),
    .sv_uncorrectable    (sv_uncorrectable),
    .sv_error_valid      (sv_error_valid),
    .sv_position         (sv_position),
    .sv_value            (sv_value),
    .bf_valid            (bf_valid),
    .bf_word             (bf_word),
    .bf_index            (bf_index),
    .cw_valid            (cw_valid),
    .cw_word             (cw_word),
    .cw_index            (cw_index),
    .cw_break            (cw_break),
    .evt_push            (evt_push),
    .evt_position        (evt_position),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  // DESCRAMBLE AND PACK
  descramble u_descramble (
    .clk      (rx_clk),
    .rst_n    (rx_reset_n),
    .seed     (seed),
    .cw_valid (cw_valid),
    .cw_word  (cw_word),
    .cw_index (cw_index),
    .cw_break (cw_break),
    .pl_valid (pl_valid),
    .pl_data  (pl_data),
    .pl_block (pl_block),
    .pl_break (pl_break)
  );

  payload_pack u_payload_pack (
    .clk      (rx_clk),
    .rst_n    (rx_reset_n),
    .pl_valid (pl_valid),
    .pl_data  (pl_data),
    .pl_block (pl_block),
    .pl_break (pl_break),
    .pk_valid (pk_valid),
    .pk_data  (pk_data),
    .pk_tag   (pk_tag)
  );

  // RX STATUS
  // rx_ready falls at the same edge as the FIFO write sides leave RUN, and
  // lane_ready never outlives them.
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      rx_locked <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      rx_locked <= blk_locked && frame_locked;
      rx_ready <= payload_wr_running && event_wr_running && config_valid && rx_own_reset_n && rx_core_reset_n;
    end
  end

  // LANE FIFOS
  // Words and events are taken only once the rx copy of the configuration has
  // landed, so a lane whose rx reset ended during a ring reset is empty when
  // lane_ready rises.
  elastic_fifo u_elastic_fifo (
    .wr_clk           (rx_clk),
    .wr_own_reset_n   (rx_own_reset_n),
    .wr_other_reset_n (rx_core_reset_n),
    .test_enable      (scan_en),
    .push             (pk_valid),
    .push_enable      (config_valid),
    .push_data        ({pk_tag, pk_data}),
    .overflow         (overflow),
    .wr_running       (payload_wr_running),
    .rd_clk           (core_clk),
    .rd_own_reset_n   (core_own_reset_n),
    .rd_other_reset_n (core_rx_reset_n),
    .credit_enable    (ready_next),
    .credit           (pay_credit_accept),
    .rd_running       (payload_rd_running),
    .out_valid        (pay_valid),
    .out_data         (payload_out)
  );

  assign pay_tag = payload_out[33:32];
  assign pay_data = payload_out[31:0];

  event_fifo u_event_fifo (
    .wr_clk           (rx_clk),
    .wr_own_reset_n   (rx_own_reset_n),
    .wr_other_reset_n (rx_core_reset_n),
    .test_enable      (scan_en),
    .evt_push         (config_valid ? evt_push : 2'b00),
    .evt_position     (evt_position),
    .dropped          (events_dropped),
    .wr_running       (event_wr_running),
    .rd_clk           (core_clk),
    .rd_own_reset_n   (core_own_reset_n),
    .rd_other_reset_n (core_rx_reset_n),
    .credit_enable    (ready_next),
    .credit           (evt_credit_accept),
    .rd_running       (event_rd_running),
    .out_valid        (evt_valid),
    .out_index        (evt_index)
  );

  // CORE PORTS
  // The FIFOs send and count credits on the next value of lane_ready. No
  // word leaves while lane_ready is low, and a credit counts only if
  // lane_ready was high in the cycle it reached the pin.
  mpa_sync2 #(.WIDTH(1)) u_sync_rx_ready (
    .clk (core_clk),
    .d   (rx_ready),
    .q   (rx_ready_core)
  );

  assign ready_next = payload_rd_running && event_rd_running && rx_ready_core && core_own_reset_n && core_rx_reset_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pay_credit_pin <= 1'b0;
      evt_credit_pin <= 1'b0;
      ready_at_credit <= 1'b0;
    end else begin
      pay_credit_pin <= pay_credit;
      evt_credit_pin <= evt_credit;
      ready_at_credit <= lane_ready;
    end
  end

  // lane_ready takes the same clean reset as the FIFO read sides and falls
  // at the same edge as their last possible word.
  always_ff @(posedge core_clk) begin
    if (!core_own_reset_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= ready_next;
    end
  end

  assign pay_credit_accept = pay_credit_pin && ready_at_credit;
  assign evt_credit_accept = evt_credit_pin && ready_at_credit;

  mpa_sync2 #(.WIDTH(1)) u_sync_locked (
    .clk (core_clk),
    .d   (rx_locked),
    .q   (lane_locked)
  );

  // REGISTERS
  lane_regs u_lane_regs (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .test_enable         (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .lane_id             (lane_id),
    .lane_ready          (lane_ready),
    .rx_clk              (rx_clk),
    .rx_rst_n            (rx_reset_n),
    .rx_ring_reset_n     (rx_ring_reset_n),
    .rx_locked           (rx_locked),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .overflow            (overflow),
    .events_dropped      (events_dropped),
    .correct_enable      (correct_enable),
    .seed                (seed),
    .config_valid        (config_valid)
  );

  // SCAN
  assign scan_out = 4'd0;

endmodule
