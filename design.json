{
  "top": "duffel_mlag",
  "files": [
    "rtl/mlag_clock_gate.sv",
    "rtl/mlag_sram_256x64.sv",
    "rtl/mlag_sram_256x128.sv",
    "rtl/mlag_pass_through.sv",
    "rtl/mlag_skid_buffer.sv",
    "rtl/mlag_key_hasher.sv",
    "rtl/mlag_member_resolver.sv",
    "rtl/mlag_split_horizon.sv",
    "rtl/mlag_lane.sv",
    "rtl/mlag_mirror_pending.sv",
    "rtl/mlag_update_sequencer.sv",
    "rtl/mlag_learn_mirror.sv",
    "rtl/mlag_rx_decoder.sv",
    "rtl/mlag_tx_arbiter.sv",
    "rtl/duffel_mlag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "duffel_mlag_tb",
    "files": [
      "tb/mlag_reference_model.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/duffel_mlag_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=slots",
      "+test=sync",
      "+test=loss",
      "+test=restart",
      "+test=peer_loss",
      "+test=config",
      "+test=reset",
      "+test=backpressure",
      "+test=hash",
      "+test=mirror"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
