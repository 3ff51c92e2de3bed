// Molerat-PA receive front end: four lane partitions, lane alignment, trigger, trace and histograms.
module mpa_top #(
  parameter int NUM_TRIGGERS = 2
) (
  // PHY
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [19:0] rxd0,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [19:0] rxd1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [19:0] rxd2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [19:0] rxd3,

  // core
  // The raw core reset also feeds plain synchronizers in the ring domain.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // timebase
  input  logic        trig_in,
  output logic        trig_out,

  // ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,          // chains 16 to 19 are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  // LANE PORTS
  logic [3:0]        pay_valid;
  logic [3:0][31:0]  pay_data;
  logic [3:0][1:0]   pay_tag;
  logic [3:0]        pay_credit;
  logic [3:0]        evt_valid;
  logic [3:0][7:0]   evt_index;
  logic [3:0]        evt_credit;
  logic [3:0]        lane_ready;
  logic [3:0]        lane_locked;

  // RING CHAIN
  logic [4:0]        chain_valid;     // entry k feeds lane k
  logic [4:0][7:0]   chain_data;

  // LANE STRIPS
  logic [3:0]        strip_ready;
  logic [3:0]        strip_locked;
  logic [3:0]        word_valid;
  logic [3:0]        word_full;
  logic [3:0][31:0]  word_data;
  logic [3:0][1:0]   word_tag;
  logic [3:0]        word_take;
  logic [3:0]        event_valid;
  logic [3:0][7:0]   event_index;
  logic [3:0]        event_take;
  logic [3:0]        clearing;

  // HISTOGRAMS
  logic [3:0]        hist_read_request;
  logic [6:0]        hist_read_word;
  logic [3:0]        hist_read_valid;
  logic [3:0][63:0]  hist_read_data;

  // LINK
  logic              symbol_valid;
  logic [1:0]        symbol_tag;
  logic [127:0]      symbol_data;
  logic              aligned;
  logic              realign;
  logic [15:0]       realign_count;
  logic              symbol_header;
  logic              symbol_in_slot;
  logic [5:0]        symbol_vc;
  logic              mtp_locked;
  logic [15:0]       loss_count;

  // TRIGGER AND CAPTURE
  logic                           presented_valid;
  logic [127:0]                   presented_symbol;
  logic                           capture_valid;
  logic [1:0]                     capture_tag;
  logic [127:0]                   capture_symbol;
  logic                           capture_trigger;
  logic                           store;
  logic                           store_trigger;
  logic                           load;
  logic [10:0]                    entry_address;
  logic [1:0]                     capture_state;
  logic                           wrapped;
  logic                           trigger_valid;
  logic [10:0]                    trigger_address;
  logic [10:0]                    write_address;

  // REGISTER BANK
  logic [NUM_TRIGGERS-1:0]        trigger_enable;
  logic [NUM_TRIGGERS-1:0][1:0]   trigger_kind;
  logic [NUM_TRIGGERS-1:0][5:0]   trigger_vc;
  logic [NUM_TRIGGERS-1:0][127:0] trigger_pattern;
  logic [NUM_TRIGGERS-1:0][127:0] trigger_mask;
  logic [10:0]                    post_trigger_count;
  logic                           trig_in_enable;
  logic                           trig_out_forward;
  logic                           arm;
  logic                           stop;
  logic                           clear;
  logic                           alloc_write;
  logic [5:0]                     alloc_slot;
  logic [5:0]                     alloc_vc;
  logic                           trace_read_request;
  logic [10:0]                    trace_read_address;
  logic                           trace_read_refused;
  logic                           trace_read_valid;
  logic [127:0]                   trace_read_data;

  mpa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_reset_n)
  );

  mpa_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // LANE PARTITIONS
  mpa_lane u_lane0 (
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rxd            (rxd0),
    .pay_valid      (pay_valid[0]),
    .pay_data       (pay_data[0]),
    .pay_tag        (pay_tag[0]),
    .pay_credit     (pay_credit[0]),
    .evt_valid      (evt_valid[0]),
    .evt_index      (evt_index[0]),
    .evt_credit     (evt_credit[0]),
    .lane_ready     (lane_ready[0]),
    .lane_locked    (lane_locked[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1]),
    .lane_id        (2'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  mpa_lane u_lane1 (
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rxd            (rxd1),
    .pay_valid      (pay_valid[1]),
    .pay_data       (pay_data[1]),
    .pay_tag        (pay_tag[1]),
    .pay_credit     (pay_credit[1]),
    .evt_valid      (evt_valid[1]),
    .evt_index      (evt_index[1]),
    .evt_credit     (evt_credit[1]),
    .lane_ready     (lane_ready[1]),
    .lane_locked    (lane_locked[1]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2]),
    .lane_id        (2'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  mpa_lane u_lane2 (
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rxd            (rxd2),
    .pay_valid      (pay_valid[2]),
    .pay_data       (pay_data[2]),
    .pay_tag        (pay_tag[2]),
    .pay_credit     (pay_credit[2]),
    .evt_valid      (evt_valid[2]),
    .evt_index      (evt_index[2]),
    .evt_credit     (evt_credit[2]),
    .lane_ready     (lane_ready[2]),
    .lane_locked    (lane_locked[2]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3]),
    .lane_id        (2'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  mpa_lane u_lane3 (
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rxd            (rxd3),
    .pay_valid      (pay_valid[3]),
    .pay_data       (pay_data[3]),
    .pay_tag        (pay_tag[3]),
    .pay_credit     (pay_credit[3]),
    .evt_valid      (evt_valid[3]),
    .evt_index      (evt_index[3]),
    .evt_credit     (evt_credit[3]),
    .lane_ready     (lane_ready[3]),
    .lane_locked    (lane_locked[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4]),
    .lane_id        (2'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  assign ring_out_valid = chain_valid[4];
  assign ring_out_data = chain_data[4];

  // The top's own chains are stitched by the flow at scan insertion.
  assign scan_out[19:16] = 4'b0000;

  // LANE STRIPS
  lane_strip u_strip0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .pay_valid   (pay_valid[0]),
    .pay_data    (pay_data[0]),
    .pay_tag     (pay_tag[0]),
    .pay_credit  (pay_credit[0]),
    .evt_valid   (evt_valid[0]),
    .evt_index   (evt_index[0]),
    .evt_credit  (evt_credit[0]),
    .lane_ready  (lane_ready[0]),
    .lane_locked (lane_locked[0]),
    .ready       (strip_ready[0]),
    .locked      (strip_locked[0]),
    .word_valid  (word_valid[0]),
    .word_full   (word_full[0]),
    .word_data   (word_data[0]),
    .word_tag    (word_tag[0]),
    .word_take   (word_take[0]),
    .clearing    (clearing[0]),
    .event_valid (event_valid[0]),
    .event_index (event_index[0]),
    .event_take  (event_take[0])
  );

  lane_strip u_strip1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .pay_valid   (pay_valid[1]),
    .pay_data    (pay_data[1]),
    .pay_tag     (pay_tag[1]),
    .pay_credit  (pay_credit[1]),
    .evt_valid   (evt_valid[1]),
    .evt_index   (evt_index[1]),
    .evt_credit  (evt_credit[1]),
    .lane_ready  (lane_ready[1]),
    .lane_locked (lane_locked[1]),
    .ready       (strip_ready[1]),
    .locked      (strip_locked[1]),
    .word_valid  (word_valid[1]),
    .word_full   (word_full[1]),
    .word_data   (word_data[1]),
    .word_tag    (word_tag[1]),
    .word_take   (word_take[1]),
    .clearing    (clearing[1]),
    .event_valid (event_valid[1]),
    .event_index (event_index[1]),
    .event_take  (event_take[1])
  );

  lane_strip u_strip2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .pay_valid   (pay_valid[2]),
    .pay_data    (pay_data[2]),
    .pay_tag     (pay_tag[2]),
    .pay_credit  (pay_credit[2]),
    .evt_valid   (evt_valid[2]),
    .evt_index   (evt_index[2]),
    .evt_credit  (evt_credit[2]),
    .lane_ready  (lane_ready[2]),
    .lane_locked (lane_locked[2]),
    .ready       (strip_ready[2]),
    .locked      (strip_locked[2]),
    .word_valid  (word_valid[2]),
    .word_full   (word_full[2]),
    .word_data   (word_data[2]),
    .word_tag    (word_tag[2]),
    .word_take   (word_take[2]),
    .clearing    (clearing[2]),
    .event_valid (event_valid[2]),
    .event_index (event_index[2]),
    .event_take  (event_take[2])
  );

  lane_strip u_strip3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .pay_valid   (pay_valid[3]),
    .pay_data    (pay_data[3]),
    .pay_tag     (pay_tag[3]),
    .pay_credit  (pay_credit[3]),
    .evt_valid   (evt_valid[3]),
    .evt_index   (evt_index[3]),
    .evt_credit  (evt_credit[3]),
    .lane_ready  (lane_ready[3]),
    .lane_locked (lane_locked[3]),
    .ready       (strip_ready[3]),
    .locked      (strip_locked[3]),
    .word_valid  (word_valid[3]),
    .word_full   (word_full[3]),
    .word_data   (word_data[3]),
    .word_tag    (word_tag[3]),
    .word_take   (word_take[3]),
    .clearing    (clearing[3]),
    .event_valid (event_valid[3]),
    .event_index (event_index[3]),
    .event_take  (event_take[3])
  );

  // HISTOGRAMS
  hist_update u_hist0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .event_valid  (event_valid[0]),
    .event_index  (event_index[0]),
    .event_take   (event_take[0]),
    .clear        (clear),
    .clearing     (clearing[0]),
    .read_request (hist_read_request[0]),
    .read_word    (hist_read_word),
    .read_valid   (hist_read_valid[0]),
    .read_data    (hist_read_data[0])
  );

  hist_update u_hist1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .event_valid  (event_valid[1]),
    .event_index  (event_index[1]),
    .event_take   (event_take[1]),
    .clear        (clear),
    .clearing     (clearing[1]),
    .read_request (hist_read_request[1]),
    .read_word    (hist_read_word),
    .read_valid   (hist_read_valid[1]),
    .read_data    (hist_read_data[1])
  );

  hist_update u_hist2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .event_valid  (event_valid[2]),
    .event_index  (event_index[2]),
    .event_take   (event_take[2]),
    .clear        (clear),
    .clearing     (clearing[2]),
    .read_request (hist_read_request[2]),
    .read_word    (hist_read_word),
    .read_valid   (hist_read_valid[2]),
    .read_data    (hist_read_data[2])
  );

  hist_update u_hist3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .event_valid  (event_valid[3]),
    .event_index  (event_index[3]),
    .event_take   (event_take[3]),
    .clear        (clear),
    .clearing     (clearing[3]),
    .read_request (hist_read_request[3]),
    .read_word    (hist_read_word),
    .read_valid   (hist_read_valid[3]),
    .read_data    (hist_read_data[3])
  );

  // ALIGNMENT AND MTP
  deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .lane_ready    (strip_ready),
    .word_valid    (word_valid),
    .word_full     (word_full),
    .word_tag      (word_tag),
    .word_data     (word_data),
    .word_take     (word_take),
    .symbol_valid  (symbol_valid),
    .symbol_tag    (symbol_tag),
    .symbol_data   (symbol_data),
    .aligned       (aligned),
    .realign       (realign),
    .realign_count (realign_count)
  );

  mtp_track u_mtp_track (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .symbol_valid   (symbol_valid),
    .symbol_tag     (symbol_tag),
    .header_sync    (symbol_data[31:8]),
    .header_act     (symbol_data[0]),
    .realign        (realign),
    .alloc_write    (alloc_write),
    .alloc_slot     (alloc_slot),
    .alloc_vc       (alloc_vc),
    .symbol_header  (symbol_header),
    .symbol_in_slot (symbol_in_slot),
    .symbol_vc      (symbol_vc),
    .mtp_locked     (mtp_locked),
    .loss_count     (loss_count)
  );

  // TRIGGER
  header_match #(
    .NUM_TRIGGERS (NUM_TRIGGERS)
  ) u_header_match (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .symbol_valid     (symbol_valid),
    .symbol_tag       (symbol_tag),
    .symbol_data      (symbol_data),
    .symbol_header    (symbol_header),
    .symbol_in_slot   (symbol_in_slot),
    .symbol_vc        (symbol_vc),
    .trigger_enable   (trigger_enable),
    .trigger_kind     (trigger_kind),
    .trigger_vc       (trigger_vc),
    .trigger_pattern  (trigger_pattern),
    .trigger_mask     (trigger_mask),
    .trig_in_enable   (trig_in_enable),
    .trig_out_forward (trig_out_forward),
    .trig_in          (trig_in),
    .trig_out         (trig_out),
    .presented_valid  (presented_valid),
    .presented_symbol (presented_symbol),
    .capture_valid    (capture_valid),
    .capture_tag      (capture_tag),
    .capture_symbol   (capture_symbol),
    .capture_trigger  (capture_trigger)
  );

  // TRACE
  trace_ctrl u_trace_ctrl (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .arm                (arm),
    .stop               (stop),
    .post_trigger_count (post_trigger_count),
    .capture_valid      (capture_valid),
    .capture_tag        (capture_tag),
    .capture_trigger    (capture_trigger),
    .read_request       (trace_read_request),
    .read_address       (trace_read_address),
    .read_refused       (trace_read_refused),
    .store              (store),
    .store_trigger      (store_trigger),
    .load               (load),
    .entry_address      (entry_address),
    .state              (capture_state),
    .wrapped            (wrapped),
    .trigger_valid      (trigger_valid),
    .trigger_address    (trigger_address),
    .write_address      (write_address)
  );

  trace_write u_trace_write (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .load             (load),
    .store            (store),
    .store_trigger    (store_trigger),
    .entry_address    (entry_address),
    .capture_symbol   (capture_symbol),
    .read_valid       (trace_read_valid),
    .read_data        (trace_read_data),
    .presented_valid  (presented_valid),
    .presented_symbol (presented_symbol)
  );

  // REGISTERS
  top_regs #(
    .NUM_TRIGGERS (NUM_TRIGGERS)
  ) u_top_regs (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .core_rst_n_raw     (core_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (chain_valid[0]),
    .ring_out_data      (chain_data[0]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .ring_rst_n_raw     (ring_rst_n),
    .test_enable        (scan_en),
    .trigger_enable     (trigger_enable),
    .trigger_kind       (trigger_kind),
    .trigger_vc         (trigger_vc),
    .trigger_pattern    (trigger_pattern),
    .trigger_mask       (trigger_mask),
    .post_trigger_count (post_trigger_count),
    .trig_in_enable     (trig_in_enable),
    .trig_out_forward   (trig_out_forward),
    .arm                (arm),
    .stop               (stop),
    .clear              (clear),
    .alloc_write        (alloc_write),
    .alloc_slot         (alloc_slot),
    .alloc_vc           (alloc_vc),
    .trace_read_request (trace_read_request),
    .trace_read_address (trace_read_address),
    .trace_read_refused (trace_read_refused),
    .trace_read_valid   (trace_read_valid),
    .trace_read_data    (trace_read_data),
    .hist_read_request  (hist_read_request),
    .hist_read_word     (hist_read_word),
    .hist_read_valid    (hist_read_valid),
    .hist_read_data     (hist_read_data),
    .capture_state      (capture_state),
    .wrapped            (wrapped),
    .trigger_valid      (trigger_valid),
    .trigger_address    (trigger_address),
    .write_address      (write_address),
    .clearing           (clearing),
    .lane_ready         (strip_ready),
    .lane_locked        (strip_locked),
    .aligned            (aligned),
    .mtp_locked         (mtp_locked),
    .realign_count      (realign_count),
    .loss_count         (loss_count)
  );

endmodule
