{
  "top": "catboat_pmi",
  "files": [
    "rtl/catboat_pmi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_pipe.sv",
    "rtl/report_clock.sv",
    "rtl/ingest.sv",
    "rtl/estimate_buffer.sv",
    "rtl/twiddle_rom.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/coef_bank.sv",
    "rtl/energy_buffer.sv",
    "rtl/rotation_search.sv",
    "rtl/sequencer.sv",
    "rtl/pursuit.sv",
    "rtl/combiner.sv",
    "rtl/quantizer.sv",
    "rtl/packer.sv",
    "rtl/report_if.sv",
    "rtl/catboat_pmi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rpt_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "catboat_pmi_tb",
    "files": ["tb/catboat_pmi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=malformed",
      "+test=saturation",
      "+test=directed",
      "+test=strong_weak",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_report",
      "+test=reset_both",
      "+test=reset_issue",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/catboat_pmi_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "report_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Morgan et al., Developments in Digital VLSI Design for Artificial Neural Networks, section Design Example: A Simple Datapath"
    ]
  }
}
