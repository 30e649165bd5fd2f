{
  "top": "cieza_ce",
  "files": [
    "rtl/cieza_sync.sv",
    "rtl/cieza_reset_sync.sv",
    "rtl/cieza_clock_gate.sv",
    "rtl/cieza_tie_low.sv",
    "rtl/cieza_sram_256x128.sv",
    "rtl/cieza_sram_256x256.sv",
    "rtl/cieza_stream_skid.sv",
    "rtl/cieza_input_reader.sv",
    "rtl/cieza_window.sv",
    "rtl/cieza_weight_loader.sv",
    "rtl/cieza_spatial_column.sv",
    "rtl/cieza_spatial_array.sv",
    "rtl/cieza_spatial_requant.sv",
    "rtl/cieza_sequencer.sv",
    "rtl/cieza_slot_bank_pair.sv",
    "rtl/cieza_slot_control.sv",
    "rtl/cieza_read_crossbar.sv",
    "rtl/cieza_temporal_array.sv",
    "rtl/cieza_temporal_lane.sv",
    "rtl/cieza_temporal_requant.sv",
    "rtl/cieza_settings_sync.sv",
    "rtl/cieza_ring_segment.sv",
    "rtl/cieza_pipeline_checks.sv",
    "rtl/cieza_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "cieza_ce_tb",
    "files": ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x256.v", "tb/cieza_ce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stress +seed=1", "+test=stress +seed=2", "+test=channels",
                 "+test=backpressure", "+test=weights", "+test=ring", "+test=resets", "+test=handshake"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cieza_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/cieza_ce/setup.tcl", "sdc": ["constraints/cieza_ce_grade_1066.sdc", "constraints/cieza_ce_func.sdc"]},
  "goal": {"figure": "pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
