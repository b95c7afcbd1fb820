{
  "top": "auriga_ubd",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/bin_stream.sv",
    "rtl/booth_product_sum.sv",
    "rtl/butterfly.sv",
    "rtl/carry_save_tree.sv",
    "rtl/channel_filter.sv",
    "rtl/channel_monitor.sv",
    "rtl/channelizer.sv",
    "rtl/cic_decimator.sv",
    "rtl/classifier.sv",
    "rtl/clkgen.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_shadow.sv",
    "rtl/cordic.sv",
    "rtl/ddc.sv",
    "rtl/delay_line.sv",
    "rtl/detector.sv",
    "rtl/fe_port.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_sdf_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/halfband_decimator.sv",
    "rtl/lane.sv",
    "rtl/lane_allocator.sv",
    "rtl/nco.sv",
    "rtl/product_pair.sv",
    "rtl/report_link.sv",
    "rtl/serial_divider.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/status_crossing.sv",
    "rtl/symbol_interpolator.sv",
    "rtl/synchronizer.sv",
    "rtl/twiddle_rom.sv",
    "rtl/auriga_ubd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "auriga_ubd_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/auriga_ubd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +align=0",
      "+test=rates +align=1",
      "+test=neighbours +align=2",
      "+test=shared_bin +align=3",
      "+test=busy +align=1",
      "+test=short_burst +align=2",
      "+test=core_reset +align=3",
      "+test=ahb_reset +align=0",
      "+test=registers +align=1",
      "+test=backpressure +align=2",
      "+test=resets +align=3",
      "+test=early_start +align=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/auriga_ubd.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
