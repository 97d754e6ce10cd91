{
  "top": "osu_xc",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_rf_32x46.sv",
    "rtl/ram_rf_64x64.sv",
    "rtl/lane_receiver.sv",
    "rtl/frame_writer.sv",
    "rtl/slot_lender.sv",
    "rtl/label_table.sv",
    "rtl/bank.sv",
    "rtl/frame_memory.sv",
    "rtl/queue_manager.sv",
    "rtl/departure_scheduler.sv",
    "rtl/egress_port.sv",
    "rtl/config_unit.sv",
    "rtl/osu_xc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osu_xc_tb",
    "files": [
      "model/osu_xc_model.sv",
      "tb/bench_pkg.sv",
      "tb/lane_driver.sv",
      "tb/port_monitor.sv",
      "tb/bench_runs.sv",
      "tb/osu_xc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=config",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=clock_stopped",
      "+test=errors",
      "+test=port_stalled",
      "+test=calendar",
      "+test=fifo_overflow",
      "+test=core_reset_stalled",
      "+test=unmapped_runts,runt_bursts,slot_fill,dropping_lanes,caps_full,lanes_in_turn"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/osu_xc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
