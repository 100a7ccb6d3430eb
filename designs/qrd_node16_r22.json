{
  "top": "qrd_node",
  "files": [
    "build/qrd_node16_r22/src/rtl/common/qrd_clock_gate.sv",
    "build/qrd_node16_r22/src/rtl/common/qrd_sync.sv",
    "build/qrd_node16_r22/src/rtl/common/qrd_sram_64x256.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_tile_pkg.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_cordic_delay.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_cordic_rotation_pass.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_cordic_stage.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_cordic_vectoring_pass.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_gain_correct.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_prerotate.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_rotation_unit.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_tile.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_tile_directions.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_tile_regfile.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_tile_sequencer.sv",
    "build/qrd_node16_r22/src/rtl/tile/qrd_vectoring_unit.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_bank.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_chain_in.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_channel.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_core_ctl.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_csr.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_dispatch.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_est_in.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_gather.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_reset.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_skid.sv",
    "build/qrd_node16_r22/src/rtl/node/qrd_node_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "qrd_node_tb",
    "files": [
      "build/qrd_node16_r22/src/tb/qrd_node_tb_pkg.sv",
      "build/qrd_node16_r22/src/tb/qrd_node_tb_ahb.sv",
      "build/qrd_node16_r22/src/tb/qrd_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 51,
    "plusargs": [
      "+test=workload",
      "+test=index_restart",
      "+test=stalls +seed=3",
      "+test=stalls +seed=9",
      "+test=gaps +seed=4",
      "+test=gaps +seed=10",
      "+test=head +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2",
      "+test=errors +seed=7",
      "+test=registers +seed=8",
      "+test=clear +seed=11",
      "+test=port_faults +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram7_64x256",
    "qrd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/node16/r22.mk",
    "sdc": [
      "constraints/qrd_node.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
