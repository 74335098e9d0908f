{
  "top": "cseq_top",
  "files": [
    "rtl/common/cseq_clk_div2.sv",
    "rtl/common/cseq_clk_gate.sv",
    "rtl/common/cseq_clk_mux.sv",
    "rtl/common/cseq_rst_sync.sv",
    "rtl/common/cseq_sram_256x32.sv",
    "rtl/common/cseq_sync.sv",
    "rtl/chan/chan_bank_seq.sv",
    "rtl/chan/chan_clk_rst.sv",
    "rtl/chan/chan_cmd_queue.sv",
    "rtl/chan/chan_col_dec.sv",
    "rtl/chan/chan_pd_ctrl.sv",
    "rtl/chan/chan_phy_in.sv",
    "rtl/chan/chan_row_dec.sv",
    "rtl/chan/chan_rsv_client.sv",
    "rtl/top/top_act_track.sv",
    "rtl/top/top_axi_slave.sv",
    "rtl/top/top_cfg_dist.sv",
    "rtl/top/top_cfg_regs.sv",
    "rtl/top/top_clk_rst.sv",
    "rtl/top/top_ref_timebase.sv",
    "rtl/top/top_rsv_sched.sv",
    "rtl/top/top_slot_out.sv",
    "rtl/cseq_chan.sv",
    "rtl/cseq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk0",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk1",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk2",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk3",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk4",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk5",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk6",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk7",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cseq_tb",
    "files": [
      "tb/cseq_tb_pkg.sv",
      "tb/cseq_ref_model.sv",
      "tb/tb_host.sv",
      "tb/tb_core_die.sv",
      "tb/tb_axi_master.sv",
      "tb/cseq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=contention",
      "+test=errors",
      "+test=powerdown",
      "+test=resets",
      "+test=axi",
      "+test=refresh",
      "+test=idle",
      "+test=order",
      "+test=sequencer"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/cseq_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "cseq_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cseq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_col_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
