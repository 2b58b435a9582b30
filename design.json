{
  "top": "despina_ec",
  "files": [
    "rtl/cost_rom.sv",
    "rtl/ml_estimate.sv",
    "rtl/window_network.sv",
    "rtl/update_cost.sv",
    "rtl/candidate_eval.sv",
    "rtl/argmin_reduce.sv",
    "rtl/node_queue.sv",
    "rtl/search_array.sv",
    "rtl/header_bins.sv",
    "rtl/bin_expand.sv",
    "rtl/bool_encoder.sv",
    "rtl/stream_output.sv",
    "rtl/encode_path.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/token_input.sv",
    "rtl/count_update.sv",
    "rtl/node_counts.sv",
    "rtl/sequencer.sv",
    "rtl/despina_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_despina_ec",
    "files": [
      "tb/tb_despina_pkg.sv",
      "tb/tb_register_host.sv",
      "tb/tb_token_source.sv",
      "tb/tb_bitstream_sink.sv",
      "tb/tb_despina_ec.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+case=all_sizes +irq=1 +registers",
      "+case=saturated +counts",
      "+case=no_updates,window_edges",
      "+case=no_tokens +frame_end",
      "+case=sparse_updates +phase_access",
      "+case=held_output,carry_drain,long_run +start_statistics",
      "+case=invalid_beats +irq=2",
      "+case=random_frames +stalls +seed=7",
      "+case=random_frames +collide +counts +seed=11",
      "+case=all_sizes +resets=traffic +seed=3 +held_resets",
      "+case=no_tokens +resets=handshake +seed=5",
      "+case=workload +workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/despina_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/despina_ec.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
