{
  "top": "sifaka_evm",
  "files": [
    "rtl/sifaka_pkg.sv",
    "rtl/acq/acq.sv",
    "rtl/acq/differential.sv",
    "rtl/acq/frame_flywheel.sv",
    "rtl/acq/hop_schedule.sv",
    "rtl/acq/marker_correlator.sv",
    "rtl/acq/sof_correlator.sv",
    "rtl/car/car.sv",
    "rtl/car/cordic_vector.sv",
    "rtl/car/lock_detector.sv",
    "rtl/car/loop_filter.sv",
    "rtl/car/quarter_sine.sv",
    "rtl/car/ring_geometry.sv",
    "rtl/car/ring_slicer.sv",
    "rtl/car/sine_table.sv",
    "rtl/eq/eq.sv",
    "rtl/eq/eq_tap.sv",
    "rtl/host/async_fifo.sv",
    "rtl/host/axis_ingress.sv",
    "rtl/host/axis_slice.sv",
    "rtl/host/capture.sv",
    "rtl/host/clock_monitor.sv",
    "rtl/host/cmd_parser.sv",
    "rtl/host/config_regs.sv",
    "rtl/host/dwell_log.sv",
    "rtl/host/egress_mux.sv",
    "rtl/host/host.sv",
    "rtl/host/packet_writer.sv",
    "rtl/host/plan_select.sv",
    "rtl/host/readout_engine.sv",
    "rtl/host/reg_crossing.sv",
    "rtl/host/reg_fifo.sv",
    "rtl/infra/clock_gate.sv",
    "rtl/infra/clock_mux_test.sv",
    "rtl/infra/clock_switch.sv",
    "rtl/infra/core_reset_hold.sv",
    "rtl/infra/reset_sync.sv",
    "rtl/infra/sram_256x128.sv",
    "rtl/infra/sram_256x64.sv",
    "rtl/infra/sync_bit.sv",
    "rtl/stat/result_packer.sv",
    "rtl/stat/stat.sv",
    "rtl/stat/stat_accumulate.sv",
    "rtl/stat/stat_divider.sv",
    "rtl/stat/stat_evm.sv",
    "rtl/stat/stat_frame.sv",
    "rtl/stat/stat_reducer.sv",
    "rtl/stat/stat_sqrt.sv",
    "rtl/sifaka_evm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.0,
      "target_ns": 0.9
    },
    {
      "port": "clk_b",
      "period_ns": 1.25,
      "target_ns": 1.125
    },
    {
      "port": "clk_host",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_clock_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sifaka_evm_tb",
    "files": [
      "tb/sifaka_evm_tb_pkg.sv",
      "tb/axis_command_source.sv",
      "tb/axis_egress_monitor.sv",
      "tb/sifaka_evm_tb.sv"
    ],
    "inc": [
      "tests/common"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=plan_b",
      "+test=capture",
      "+test=stat_patterns",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_min",
      "+test=clk_a_stopped",
      "+test=contention",
      "+test=reset_transfer",
      "+test=plan_switch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sifaka_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
