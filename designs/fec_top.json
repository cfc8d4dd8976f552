{
  "top": "fec_top",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_back.sv",
    "rtl/fec_back_forney.sv",
    "rtl/fec_bus_stage.sv",
    "rtl/fec_chien.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_corrector.sv",
    "rtl/fec_csr.sv",
    "rtl/fec_cw_buffer.sv",
    "rtl/fec_delta.sv",
    "rtl/fec_front.sv",
    "rtl/fec_ingress.sv",
    "rtl/fec_kes.sv",
    "rtl/fec_rel_store.sv",
    "rtl/fec_result.sv",
    "rtl/fec_retry.sv",
    "rtl/fec_ring_node.sv",
    "rtl/fec_select.sv",
    "rtl/fec_sequencer.sv",
    "rtl/fec_sram_256x64.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_tile.sv",
    "rtl/fec_top.sv",
    "rtl/fec_tracker.sv",
    "rtl/fec_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=noncodeword",
      "+test=config",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_reset +seed=1",
      "+test=min_reset +seed=2",
      "+test=snapshot_reset",
      "+test=config_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x64",
    "fec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_top/config.mk",
    "sdc": [
      "constraints/fec_top.sdc"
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
