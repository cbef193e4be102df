{
  "top": "farnham_dfe",
  "files": [
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/root_clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_root.sv",
    "rtl/sample_writer.sv",
    "rtl/sample_ram.sv",
    "rtl/dfe_engine.sv",
    "rtl/engine_group.sv",
    "rtl/history_ram.sv",
    "rtl/reorder_buffer.sv",
    "rtl/gearbox.sv",
    "rtl/link_statistics.sv",
    "rtl/packet_decoder.sv",
    "rtl/farnham_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_f", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "test_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dp_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "farnham_dfe_tb",
    "files": ["tb/farnham_dfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config",
      "+test=rst_alone",
      "+test=dprst_alone",
      "+test=apply_in_dprst",
      "+test=both_min",
      "+test=reset_phase",
      "+test=holdoff",
      "+test=rs_zero",
      "+test=block_flags"
    ]
  },
  "spec": null,
  "model": "model/farnham_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
