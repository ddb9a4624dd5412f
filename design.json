{
  "top": "blumenau_chip",
  "files": [
    "rtl/sram_wrap.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_out_buf.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/crg.sv",
    "rtl/adc_if.sv",
    "rtl/enc_if.sv",
    "rtl/frontend.sv",
    "rtl/mpc_lane.sv",
    "rtl/selector.sv",
    "rtl/duty_solver.sv",
    "rtl/pwm.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/capture.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/mpc_core.sv",
    "rtl/blumenau_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "jtag_tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blumenau_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bench_fault_pkg.sv",
      "tb/bench_host_pkg.sv",
      "tb/sram_macro_model.sv",
      "tb/sram_256x64_model.sv",
      "tb/sram_256x32_model.sv",
      "tb/spi_master.sv",
      "tb/jtag_driver.sv",
      "tb/adc_model.sv",
      "tb/encoder_driver.sv",
      "tb/pwm_checker.sv",
      "tb/pad_phase_monitor.sv",
      "tb/blumenau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=step",
      "+test=revolution",
      "+test=virtual",
      "+test=ties",
      "+test=overrun",
      "+test=bands",
      "+test=access",
      "+test=resets",
      "+test=mbist",
      "+test=jtag",
      "+test=encoder"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eval_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
