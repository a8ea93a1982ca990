{
  "top": "fc_tile",
  "files": [
    "rtl/lib/fc_pkg.sv",
    "rtl/lib/fc_clkgate.sv",
    "rtl/lib/fc_reset_sync.sv",
    "rtl/lib/fc_rf_128x64.sv",
    "rtl/lib/fc_sram_256x128.sv",
    "rtl/lib/fc_sram_256x64.sv",
    "rtl/lib/fc_sync.sv",
    "rtl/tile/fc_center_ring.sv",
    "rtl/tile/fc_distance.sv",
    "rtl/tile/fc_fetch.sv",
    "rtl/tile/fc_front.sv",
    "rtl/tile/fc_interp.sv",
    "rtl/tile/fc_issue.sv",
    "rtl/tile/fc_lane.sv",
    "rtl/tile/fc_mul18.sv",
    "rtl/tile/fc_nbr_fifo.sv",
    "rtl/tile/fc_pair.sv",
    "rtl/tile/fc_prefix_count.sv",
    "rtl/tile/fc_scatter.sv",
    "rtl/tile/fc_scatter_bank.sv",
    "rtl/tile/fc_staging.sv",
    "rtl/tile/fc_tile.sv",
    "rtl/tile/fc_tile_port.sv",
    "rtl/tile/fc_update_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_cluster",
    "files": [
      "rtl/spine/fc_apb_slave.sv",
      "rtl/spine/fc_broadcast.sv",
      "rtl/spine/fc_cluster.sv",
      "rtl/spine/fc_gate_ctrl.sv",
      "rtl/spine/fc_inbound.sv",
      "rtl/spine/fc_merge.sv",
      "rtl/spine/fc_outbound.sv",
      "rtl/spine/fc_regfile.sv",
      "rtl/spine/fc_reset_ctrl.sv",
      "rtl/spine/fc_sequencer.sv",
      "rtl/spine/fc_spine_port.sv",
      "tb/tb_cluster.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_se",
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
  "model": "model/tile.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common/kit.tcl",
    "sdc": [
      "constraints/tile_1600_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triplets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
