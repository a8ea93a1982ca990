{
  "top": "fc_cluster",
  "files": [
    "build/eco3/source/rtl/lib/fc_pkg.sv",
    "build/eco3/source/rtl/lib/fc_clkgate.sv",
    "build/eco3/source/rtl/lib/fc_reset_sync.sv",
    "build/eco3/source/rtl/lib/fc_rf_128x64.sv",
    "build/eco3/source/rtl/lib/fc_sram_256x128.sv",
    "build/eco3/source/rtl/lib/fc_sram_256x64.sv",
    "build/eco3/source/rtl/lib/fc_sync.sv",
    "build/eco3/source/rtl/tile/fc_center_ring.sv",
    "build/eco3/source/rtl/tile/fc_distance.sv",
    "build/eco3/source/rtl/tile/fc_fetch.sv",
    "build/eco3/source/rtl/tile/fc_front.sv",
    "build/eco3/source/rtl/tile/fc_interp.sv",
    "build/eco3/source/rtl/tile/fc_issue.sv",
    "build/eco3/source/rtl/tile/fc_lane.sv",
    "build/eco3/source/rtl/tile/fc_mul18.sv",
    "build/eco3/source/rtl/tile/fc_nbr_fifo.sv",
    "build/eco3/source/rtl/tile/fc_pair.sv",
    "build/eco3/source/rtl/tile/fc_prefix_count.sv",
    "build/eco3/source/rtl/tile/fc_scatter.sv",
    "build/eco3/source/rtl/tile/fc_scatter_bank.sv",
    "build/eco3/source/rtl/tile/fc_staging.sv",
    "build/eco3/source/rtl/tile/fc_tile.sv",
    "build/eco3/source/rtl/tile/fc_tile_port.sv",
    "build/eco3/source/rtl/tile/fc_update_fifo.sv",
    "build/eco3/source/rtl/spine/fc_apb_slave.sv",
    "build/eco3/source/rtl/spine/fc_broadcast.sv",
    "build/eco3/source/rtl/spine/fc_cluster.sv",
    "build/eco3/source/rtl/spine/fc_gate_ctrl.sv",
    "build/eco3/source/rtl/spine/fc_inbound.sv",
    "build/eco3/source/rtl/spine/fc_merge.sv",
    "build/eco3/source/rtl/spine/fc_outbound.sv",
    "build/eco3/source/rtl/spine/fc_regfile.sv",
    "build/eco3/source/rtl/spine/fc_reset_ctrl.sv",
    "build/eco3/source/rtl/spine/fc_sequencer.sv",
    "build/eco3/source/rtl/spine/fc_spine_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_cluster",
    "files": [
      "build/eco3/source/tb/tb_cluster.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=overflow",
      "+test=small",
      "+test=early_start",
      "+test=reassign",
      "+test=liquid",
      "+test=conflicts",
      "+test=packets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sw.py",
  "macros": [
    "fc_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common/kit.tcl",
    "sdc": [
      "constraints/cluster_1600_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triplets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Finding good prefix networks using Haskell"
    ]
  }
}
