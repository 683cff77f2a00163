{
  "top": "quagga_abw",
  "files": [
    "rtl/common/quagga_clock_gate.sv",
    "rtl/common/quagga_fadd.sv",
    "rtl/common/quagga_fmul.sv",
    "rtl/common/quagga_sync2.sv",
    "rtl/tile/quagga_tile.sv",
    "rtl/tile/quagga_tile_accum.sv",
    "rtl/tile/quagga_tile_dot.sv",
    "rtl/tile/quagga_tile_drain.sv",
    "rtl/tile/quagga_tile_lane.sv",
    "rtl/tile/quagga_tile_mul.sv",
    "rtl/tile/quagga_tile_operand.sv",
    "rtl/tile/quagga_tile_sram.sv",
    "rtl/tile/quagga_tile_write.sv",
    "build/quagga_abw/src/rtl/top/quagga_abw.sv",
    "build/quagga_abw/src/rtl/top/quagga_apb_regs.sv",
    "build/quagga_abw/src/rtl/top/quagga_bf16_round.sv",
    "build/quagga_abw/src/rtl/top/quagga_block_state.sv",
    "build/quagga_abw/src/rtl/top/quagga_broadcast.sv",
    "build/quagga_abw/src/rtl/top/quagga_cfg_receiver.sv",
    "build/quagga_abw/src/rtl/top/quagga_compute.sv",
    "build/quagga_abw/src/rtl/top/quagga_compute_checks.sv",
    "build/quagga_abw/src/rtl/top/quagga_exp2.sv",
    "build/quagga_abw/src/rtl/top/quagga_gr_egress.sv",
    "build/quagga_abw/src/rtl/top/quagga_kv_ingress.sv",
    "build/quagga_abw/src/rtl/top/quagga_ld_sram.sv",
    "build/quagga_abw/src/rtl/top/quagga_ql_ingress.sv",
    "build/quagga_abw/src/rtl/top/quagga_reduce.sv",
    "build/quagga_abw/src/rtl/top/quagga_reset_pipe.sv",
    "build/quagga_abw/src/rtl/top/quagga_scheduler.sv",
    "build/quagga_abw/src/rtl/top/quagga_sg_egress.sv",
    "build/quagga_abw/src/rtl/top/quagga_softmax.sv",
    "build/quagga_abw/src/rtl/top/quagga_write_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "quagga_abw_tb",
    "files": [
      "tb/quagga_model_pkg.sv",
      "tb/quagga_abw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=block_change",
      "+test=gr_hold",
      "+test=credit_write",
      "+test=compute_reset",
      "+test=apb_reset",
      "+test=apb_regs",
      "+test=corners",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/quagga_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "quagga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/quagga_abw.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Robust and Energy Efficient Deep Learning Systems"
    ]
  }
}
