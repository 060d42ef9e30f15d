{
  "top": "ivf_slice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/mbist.sv",
    "rtl/fabric_ingress.sv",
    "rtl/query_buffer.sv",
    "rtl/centroid_store.sv",
    "rtl/coarse_ranker.sv",
    "rtl/probe_sorter.sv",
    "rtl/list_prefetcher.sv",
    "rtl/residual_unit.sv",
    "rtl/fill_router.sv",
    "rtl/candidate_buffer.sv",
    "rtl/carry_save_tree.sv",
    "rtl/lane_datapath.sv",
    "rtl/lane_fill_buffer.sv",
    "rtl/run_fifo.sv",
    "rtl/scan_lane.sv",
    "rtl/candidate_merge.sv",
    "rtl/topk_queue.sv",
    "rtl/result_port.sv",
    "rtl/ivf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ivf_slice_tb",
    "files": [
      "tb/ivf_tb_pkg.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/ivf_slice_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=short_lists",
      "+test=nprobe",
      "+test=ties",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=protocol",
      "+test=bist",
      "+test=varying_latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ivf_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
