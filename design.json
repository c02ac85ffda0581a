{
  "top": "sugarberry_tsn",
  "files": [
    "rtl/tsn_pkg.sv",
    "rtl/tsn_sync.sv",
    "rtl/tsn_reset_sync.sv",
    "rtl/tsn_clock_gate.sv",
    "rtl/tsn_gate_ctrl.sv",
    "rtl/tsn_sram_256x32.sv",
    "rtl/tsn_sram_512x32.sv",
    "rtl/tsn_async_fifo.sv",
    "rtl/tsn_time_sync.sv",
    "rtl/tsn_window_timer.sv",
    "rtl/tsn_walker.sv",
    "rtl/tsn_launch_queue.sv",
    "rtl/tsn_dispatch.sv",
    "rtl/tsn_tx_ingress.sv",
    "rtl/tsn_ptp_clock.sv",
    "rtl/tsn_gcl.sv",
    "rtl/tsn_tx_port.sv",
    "rtl/tsn_rx_capture.sv",
    "rtl/tsn_rx_port.sv",
    "rtl/tsn_seq_recovery.sv",
    "rtl/tsn_rx_egress.sv",
    "rtl/tsn_config.sv",
    "rtl/sugarberry_tsn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_tx",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_rx0",
      "period_ns": 15.998,
      "target_ns": 15.998
    },
    {
      "port": "clk_rx1",
      "period_ns": 15.998,
      "target_ns": 15.998
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sugarberry_tsn",
    "files": [
      "tb/tsn_model.sv",
      "tb/tb_sugarberry_tsn.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=review",
      "+test=timestep",
      "+test=further",
      "+test=gating",
      "+test=workload +seed=2 +slow_rx1",
      "+test=queue",
      "+test=gates",
      "+test=listener",
      "+test=resume"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsn_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_tx_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
