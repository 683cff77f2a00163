{
  "top": "quagga_tile",
  "files": [
    "rtl/common/quagga_clock_gate.sv",
    "rtl/common/quagga_fadd.sv",
    "rtl/common/quagga_fmul.sv",
    "rtl/common/quagga_sync2.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_accum.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_dot.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_drain.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_lane.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_mul.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_operand.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_sram.sv",
    "build/tile_lp/src/rtl/tile/quagga_tile_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "quagga_abw_tb",
    "files": [
      "models/fakeram_256x64.v",
      "rtl/top/quagga_abw.sv",
      "rtl/top/quagga_apb_regs.sv",
      "rtl/top/quagga_bf16_round.sv",
      "rtl/top/quagga_block_state.sv",
      "rtl/top/quagga_broadcast.sv",
      "rtl/top/quagga_cfg_receiver.sv",
      "rtl/top/quagga_compute.sv",
      "rtl/top/quagga_compute_checks.sv",
      "rtl/top/quagga_exp2.sv",
      "rtl/top/quagga_gr_egress.sv",
      "rtl/top/quagga_kv_ingress.sv",
      "rtl/top/quagga_ld_sram.sv",
      "rtl/top/quagga_ql_ingress.sv",
      "rtl/top/quagga_reduce.sv",
      "rtl/top/quagga_reset_pipe.sv",
      "rtl/top/quagga_scheduler.sv",
      "rtl/top/quagga_sg_egress.sv",
      "rtl/top/quagga_softmax.sv",
      "rtl/top/quagga_write_bus.sv",
      "tb/quagga_model_pkg.sv",
      "tb/quagga_abw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_lp/config.mk",
    "sdc": [
      "constraints/quagga_tile.sdc"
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
