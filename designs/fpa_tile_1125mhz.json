{
  "top": "fpa_tile",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/tile_delay.sv",
    "rtl/pair_mul.sv",
    "rtl/pair_add.sv",
    "rtl/fix_to_pair.sv",
    "rtl/pair_to_fixed.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/rsqrt_newton.sv",
    "rtl/tile_force.sv",
    "rtl/tile_chain.sv",
    "rtl/fpa_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "bc_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ithaca_fpa_tb",
    "files": [
      "rtl/bus_relay.sv",
      "rtl/cell_reset_sync.sv",
      "rtl/cell_sync.sv",
      "rtl/fp32_add.sv",
      "rtl/fp32_carry_save.sv",
      "rtl/fp32_mul.sv",
      "rtl/fp32_to_fixed.sv",
      "rtl/fp32_to_pair.sv",
      "rtl/host_interface.sv",
      "rtl/int_to_fp32.sv",
      "rtl/jerk_to_fp32.sv",
      "rtl/mem_list.sv",
      "rtl/mem_particle.sv",
      "rtl/predictor.sv",
      "rtl/read_skid.sv",
      "rtl/result_hub.sv",
      "rtl/ring_holding.sv",
      "rtl/ring_segment.sv",
      "rtl/sequencer.sv",
      "rtl/ithaca_fpa.sv",
      "tb/ithaca_fpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=back_to_back",
      "+test=ready_low",
      "+test=write_offsets",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring_window",
      "+test=special",
      "+test=rewrite"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_arm_tiles[0].g_tile[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpa_tile/config.mk",
    "sdc": [
      "flow/fpa_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
