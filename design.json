{
  "top": "xpic",
  "files": [
    "rtl/xpic_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sine_table.sv",
    "rtl/rx_writer.sv",
    "rtl/sample_buffer.sv",
    "rtl/main_path.sv",
    "rtl/cross_path.sv",
    "rtl/canceller.sv",
    "rtl/tap_update.sv",
    "rtl/tap_store.sv",
    "rtl/reg_if.sv",
    "rtl/clock_ctrl.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.411,
      "target_ns": 9.411
    },
    {
      "port": "rxh_clk",
      "period_ns": 18.821,
      "target_ns": 18.821
    },
    {
      "port": "rxv_clk",
      "period_ns": 18.821,
      "target_ns": 18.821
    },
    {
      "port": "reg_clk",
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
      "port": "rxh_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxv_rst_n",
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
    "top": "xpic_tb",
    "files": [
      "tb/xpic_model.sv",
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=resets,rx_realign",
      "+test=reset_transfer,reset_answer",
      "+test=loss",
      "+test=fade",
      "+test=registers,config_copy",
      "+test=faults",
      "+test=bypass",
      "+test=skew",
      "+test=lowrate",
      "+test=saves,tap_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/xpic_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/xpic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
