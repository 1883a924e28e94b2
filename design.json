{
  "top": "dptun_rx",
  "files": [
    "rtl/ahb_regs.v",
    "rtl/ahb_slave.v",
    "rtl/audio_nco.v",
    "rtl/audio_pace.v",
    "rtl/audio_unit.v",
    "rtl/cfg_sync.v",
    "rtl/clk_gate.v",
    "rtl/core_counters.v",
    "rtl/desc_fifo.v",
    "rtl/dpll_filter.v",
    "rtl/lane_ingress.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_ctrl.v",
    "rtl/mbist_pipe.v",
    "rtl/reg_slice.v",
    "rtl/reorder_merge.v",
    "rtl/reset_sync.v",
    "rtl/sdp_hdr_array.v",
    "rtl/sdp_reassembly.v",
    "rtl/sdp_wfifo.v",
    "rtl/sram_rf128x64.v",
    "rtl/sram_sp128x64.v",
    "rtl/sram_sp256x128.v",
    "rtl/sram_sp_regs.v",
    "rtl/status_sync.v",
    "rtl/strip_align.v",
    "rtl/sync_2ff.v",
    "rtl/dptun_rx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dptun_rx_tb",
    "files": [
      "model/dptun_ref.sv",
      "tb/dptun_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready +seed=1",
      "+test=lanes",
      "+test=shapes",
      "+test=resets",
      "+test=sdp",
      "+test=audio",
      "+test=ahb",
      "+test=bist",
      "+test=bist_fail +sram_fault=fakeram7_128x64",
      "+test=ready +seed=2",
      "+test=shapes +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dptun_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
