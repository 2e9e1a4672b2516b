{
  "top": "pastel_ppf",
  "files": [
    "rtl/pastel_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/port_front.sv",
    "rtl/bank_ram.sv",
    "rtl/wave_pipe.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/ingress_writer.sv",
    "rtl/written_map.sv",
    "rtl/firing_table.sv",
    "rtl/commit_sched.sv",
    "rtl/squeeze.sv",
    "rtl/point_lane.sv",
    "rtl/crc32_256.sv",
    "rtl/packer_fifo.sv",
    "rtl/packer_slice.sv",
    "rtl/packer.sv",
    "rtl/pastel_ppf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "rx_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pastel_tb",
    "files": [
      "tb/pastel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=timeout",
      "+test=stall",
      "+test=registers",
      "+test=config",
      "+test=reset_core_write",
      "+test=reset_rx",
      "+test=reset_ahb",
      "+test=reset_all",
      "+test=saturate",
      "+test=timeout_records"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ppf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pastel_ppf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
