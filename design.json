{
  "top": "dpdc_top",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/rf_128x64.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/sync_bus.sv",
    "rtl/chan/dpdc_chan_pkg.sv",
    "rtl/chan/dpdc_chan.sv",
    "rtl/chan/dpdc_chan_compressor.sv",
    "rtl/chan/dpdc_chan_fifo.sv",
    "rtl/chan/dpdc_chan_gate.sv",
    "rtl/chan/dpdc_chan_halfband_sum.sv",
    "rtl/chan/dpdc_chan_hb1.sv",
    "rtl/chan/dpdc_chan_hb2.sv",
    "rtl/chan/dpdc_chan_nco.sv",
    "rtl/chan/dpdc_chan_rotator.sv",
    "rtl/top/dpdc_top_pkg.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/capture_writer.sv",
    "rtl/top/config_dfe.sv",
    "rtl/top/dfe_ingress.sv",
    "rtl/top/dpdc_top.sv",
    "rtl/top/macro_pair.sv",
    "rtl/top/orx_ingress.sv",
    "rtl/top/readout.sv",
    "rtl/top/ref_delay.sv",
    "rtl/top/scheduler.sv",
    "rtl/top/timestamp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_orx",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_dfe",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_orx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dfe_n",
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
    "top": "dpdc_tb",
    "files": [
      "tb/dpdc_tb_model.sv",
      "tb/dpdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=sweep +seed=3",
      "+test=random_resets +seed=4",
      "+test=drift +seed=5",
      "+test=loops +seed=6",
      "+test=settle +seed=7",
      "+test=firmware +seed=8",
      "+test=scheduler +seed=10",
      "+test=power_up +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=conflicts +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channel.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dpdc_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpdc_top/config.mk",
    "sdc": [
      "constraints/dpdc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "High Precision DCT CORDIC Architectures for Maximum PSNR"
    ]
  }
}
