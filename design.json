{
  "top": "tfoe",
  "files": [
    "rtl/tfoe_pkg.sv",
    "rtl/tfoe_sram_256x64.sv",
    "rtl/tfoe_sram_256x34.sv",
    "rtl/tfoe_clock_gate.sv",
    "rtl/tfoe_sync_2ff.sv",
    "rtl/tfoe_reset_sync.sv",
    "rtl/tfoe_ingest.sv",
    "rtl/tfoe_snapshot_store.sv",
    "rtl/tfoe_conj_product.sv",
    "rtl/tfoe_correlator_lane.sv",
    "rtl/tfoe_correlator_array.sv",
    "rtl/tfoe_correlation_store.sv",
    "rtl/tfoe_sequencer.sv",
    "rtl/tfoe_occasion_combiner.sv",
    "rtl/tfoe_peak_search.sv",
    "rtl/tfoe_tracking_filter.sv",
    "rtl/tfoe_report_quantizer.sv",
    "rtl/tfoe_reg_port.sv",
    "rtl/tfoe_registers.sv",
    "rtl/tfoe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "reg_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfoe_tb",
    "files": [
      "tb/tfoe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=points",
      "+test=carriers",
      "+test=edges",
      "+test=lanes",
      "+test=framing",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tfoe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Radar Sinyal İşleme Algoritmalarının FPGA ve GPU Üzerinde Uygulanmasının Başarım Analizi",
      "Şablon Eşleştirme Yöntemi ile Nesne Takibi ve Yüksek Hızlı FPGA Gerçeklemesi"
    ]
  }
}
