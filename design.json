{
  "top": "troyes_dpll",
  "files": [
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/dpll_clock_reset.sv",
    "rtl/dpll_time_counter.sv",
    "rtl/dpll_phase_detector.sv",
    "rtl/dpll_freq_monitor.sv",
    "rtl/dpll_axi_slave.sv",
    "rtl/dpll_registers.sv",
    "rtl/dpll_mult24.sv",
    "rtl/dpll_accumulator.sv",
    "rtl/dpll_datapath.sv",
    "rtl/dpll_sequencer.sv",
    "rtl/dpll_synth_port.sv",
    "rtl/troyes_dpll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 7.5,
      "target_ns": 7.518
    },
    {
      "port": "ref_clk[0]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "scan_clk",
      "period_ns": 7.5,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "troyes_dpll_tb",
    "files": [
      "tb/troyes_dpll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/release_1v5/",
      "+test=registers +cases=tests/cases/release_1v5/",
      "+test=switch +cases=tests/cases/release_1v5/",
      "+test=holdover +cases=tests/cases/release_1v5/",
      "+test=monitor +cases=tests/cases/release_1v5/",
      "+test=saturation +cases=tests/cases/release_1v5/",
      "+test=finecode +cases=tests/cases/release_1v5/",
      "+test=rates +cases=tests/cases/release_1v5/",
      "+test=gains_access +cases=tests/cases/release_1v5/",
      "+test=averager +cases=tests/cases/release_1v5/",
      "+test=reset_sys +cases=tests/cases/release_1v5/",
      "+test=reset_cfg +cases=tests/cases/release_1v5/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/troyes_dpll_func.sdc"
    ]
  },
  "goal": {
    "figure": "update_slack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
