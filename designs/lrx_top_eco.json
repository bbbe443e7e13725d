{
  "top": "lrx_top",
  "files": [
    "build/lrx_top_eco/src/rtl/lrx_pkg.sv",
    "build/lrx_top_eco/src/rtl/lrx_sync2.sv",
    "build/lrx_top_eco/src/rtl/lrx_rstsync.sv",
    "build/lrx_top_eco/src/rtl/lrx_clkgate.sv",
    "build/lrx_top_eco/src/rtl/lrx_clkmux.sv",
    "build/lrx_top_eco/src/rtl/lrx_ram_64x64.sv",
    "build/lrx_top_eco/src/rtl/lrx_clkgen.sv",
    "build/lrx_top_eco/src/rtl/link_capture.sv",
    "build/lrx_top_eco/src/rtl/link_ebuf.sv",
    "build/lrx_top_eco/src/rtl/link_xbar.sv",
    "build/lrx_top_eco/src/rtl/link_align.sv",
    "build/lrx_top_eco/src/rtl/link_deskew.sv",
    "build/lrx_top_eco/src/rtl/link_dbi.sv",
    "build/lrx_top_eco/src/rtl/link_errcnt.sv",
    "build/lrx_top_eco/src/rtl/link_gear.sv",
    "build/lrx_top_eco/src/rtl/link_csr.sv",
    "build/lrx_top_eco/src/rtl/lrx_link.sv",
    "build/lrx_top_eco/src/rtl/top_reset.sv",
    "build/lrx_top_eco/src/rtl/top_ring.sv",
    "build/lrx_top_eco/src/rtl/top_cfg.sv",
    "build/lrx_top_eco/src/rtl/top_seq.sv",
    "build/lrx_top_eco/src/rtl/top_rxbuf.sv",
    "build/lrx_top_eco/src/rtl/top_swport.sv",
    "build/lrx_top_eco/src/rtl/lrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rxclk0",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rxclk1",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rxclk2",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rxclk3",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rst_n",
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
    "top": "lrx_tb",
    "files": [
      "build/lrx_top_eco/src/tb/lrx_tb_pkg.sv",
      "build/lrx_top_eco/src/tb/tb_far_end.sv",
      "build/lrx_top_eco/src/tb/tb_switch.sv",
      "build/lrx_top_eco/src/tb/tb_score.sv",
      "build/lrx_top_eco/src/tb/tb_ring_host.sv",
      "build/lrx_top_eco/src/tb/lrx_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=skew +seed=2",
      "+test=repair +seed=3",
      "+test=dbi_parity +seed=4",
      "+test=stall +seed=5",
      "+test=reset_lclk +seed=6",
      "+test=reset_phy +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_all +seed=9",
      "+test=sod +seed=10",
      "+test=ebuf +seed=11",
      "+test=ring +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lrx/__init__.py",
  "macros": [
    "fakeregfile_64x64",
    "lrx_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrx_top/config.mk",
    "sdc": [
      "flow/constraints/lrx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
