{
  "top": "dprx",
  "files": [
    "rtl/dprx.v",
    "rtl/dprx_bank.v",
    "rtl/dprx_clock_gate.v",
    "rtl/dprx_clock_mux.v",
    "rtl/dprx_clocking.v",
    "rtl/dprx_config_reg.v",
    "rtl/dprx_count.v",
    "rtl/dprx_deskew.v",
    "rtl/dprx_egress.v",
    "rtl/dprx_egress_read.v",
    "rtl/dprx_egress_side.v",
    "rtl/dprx_egress_write.v",
    "rtl/dprx_event_sync.v",
    "rtl/dprx_lane.v",
    "rtl/dprx_lane_fifo.v",
    "rtl/dprx_linebuf.v",
    "rtl/dprx_linebuf_group.v",
    "rtl/dprx_linebuf_read.v",
    "rtl/dprx_linebuf_slots.v",
    "rtl/dprx_link.v",
    "rtl/dprx_link_fifo.v",
    "rtl/dprx_output.v",
    "rtl/dprx_pacer.v",
    "rtl/dprx_packetizer.v",
    "rtl/dprx_packetizer_header.v",
    "rtl/dprx_reg_port.v",
    "rtl/dprx_regfile.v",
    "rtl/dprx_regs.v",
    "rtl/dprx_reset_sync.v",
    "rtl/dprx_secded_decode.v",
    "rtl/dprx_secded_encode.v",
    "rtl/dprx_sync.v",
    "rtl/dprx_test_mux.v",
    "rtl/dprx_time_sync.v",
    "rtl/dprx_unpack.v",
    "rtl/dprx_unpack_attr.v",
    "rtl/dprx_unpack_repack.v",
    "rtl/dprx_unpack_slots.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_hi",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "sys_lo",
      "period_ns": 1.33334,
      "target_ns": 1.33334
    },
    {
      "port": "lclk_lc",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lclk_ro",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "mac_clk",
      "period_ns": 3.10304,
      "target_ns": 3.10304
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dprx_tb",
    "files": [
      "tb/dprx_tb_harness.sv",
      "tb/dprx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload +revision=00000106",
      "+test=r2 +revision=00000106",
      "+test=stall +revision=00000106",
      "+test=reset_link +revision=00000106",
      "+test=reset_core +revision=00000106",
      "+test=reset_mac +revision=00000106",
      "+test=ecc +revision=00000106",
      "+test=skew_ok +revision=00000106",
      "+test=skew_bad +revision=00000106",
      "+test=lock_loss +revision=00000106",
      "+test=regs +revision=00000106",
      "+test=stream +revision=00000106"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dprx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/r1.sdc"
    ]
  },
  "goal": {
    "figure": "video_delivered_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}