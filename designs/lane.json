{
  "top": "mpa_lane",
  "files": [
    "rtl/mpa_pkg.sv",
    "rtl/mpa_gf_pkg.sv",
    "rtl/mpa_clock_gate.sv",
    "rtl/mpa_sync2.sv",
    "rtl/mpa_reset_sync.sv",
    "rtl/mpa_sram_1r1w_128x64.sv",
    "rtl/lane_capture.sv",
    "rtl/block_sync.sv",
    "rtl/fec_frame.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_buffer.sv",
    "rtl/fec_solver.sv",
    "rtl/fec_correct.sv",
    "rtl/descramble.sv",
    "rtl/payload_pack.sv",
    "rtl/fifo_reset_seq.sv",
    "rtl/elastic_fifo.sv",
    "rtl/event_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/lane_regs.sv",
    "rtl/mpa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpa_tb",
    "files": [
      "rtl/handshake_source.sv",
      "rtl/handshake_sink.sv",
      "rtl/skid_buffer.sv",
      "rtl/lane_strip.sv",
      "rtl/deskew.sv",
      "rtl/mtp_track.sv",
      "rtl/trigger_compare.sv",
      "rtl/header_match.sv",
      "rtl/trace_ctrl.sv",
      "rtl/mpa_sram_256x128.sv",
      "rtl/trace_pair.sv",
      "rtl/trace_write.sv",
      "rtl/count_increment.sv",
      "rtl/hist_update.sv",
      "rtl/top_regs.sv",
      "rtl/mpa_top.sv",
      "tb/mpa_tb_pkg.sv",
      "tb/mpa_tb_model.sv",
      "tb/mpa_tb_clock.sv",
      "tb/mpa_tb_phy.sv",
      "tb/mpa_ring_master.sv",
      "tb/mpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=burst",
      "+test=clear",
      "+test=trigger",
      "+test=errors",
      "+test=lanestop",
      "+test=rx_resets",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
