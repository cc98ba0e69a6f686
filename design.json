{
  "top": "dracaena_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_code_drift.sv",
    "rtl/acq_combine.sv",
    "rtl/acq_complex_multiply.sv",
    "rtl/acq_confirm.sv",
    "rtl/acq_cross.sv",
    "rtl/acq_nco.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_power.sv",
    "rtl/acq_reg_port.sv",
    "rtl/acq_regfile.sv",
    "rtl/acq_replica.sv",
    "rtl/acq_report.sv",
    "rtl/acq_sample_fifo.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_snapshot.sv",
    "rtl/acq_spectral.sv",
    "rtl/acq_transform.sv",
    "rtl/acq_twiddle.sv",
    "rtl/clock_gate.sv",
    "rtl/dracaena_acq.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "smp_clk",
      "period_ns": 61.094,
      "target_ns": 61.094
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dracaena_acq_tb",
    "files": [
      "tb/acq_code_generator.sv",
      "tb/acq_report_monitor.sv",
      "tb/dracaena_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 200,
    "plusargs": [
      "+test=workload",
      "+test=tready +seed=1",
      "+test=resets",
      "+test=registers",
      "+test=dwell +ready=held",
      "+test=flagged_first",
      "+test=flagged_first +fault=last",
      "+test=fullscale",
      "+test=stride_clamp",
      "+test=l1c",
      "+test=confirm +case=confirm_drift",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dracaena_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ASPeCT: Unambiguous sine-BOC(n,n) acquisition/tracking technique for navigation applications"
    ]
  }
}
