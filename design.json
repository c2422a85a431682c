{
  "top": "bellowsfish",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/phase_enable.sv",
    "rtl/ingress.sv",
    "rtl/staging.sv",
    "rtl/descriptor.sv",
    "rtl/gather.sv",
    "rtl/front.sv",
    "rtl/aes_sbox.sv",
    "rtl/round_unit.sv",
    "rtl/key_loader.sv",
    "rtl/dispatcher.sv",
    "rtl/tweak_sequencer.sv",
    "rtl/crypto.sv",
    "rtl/egress.sv",
    "rtl/axi_master.sv",
    "rtl/event_counters.sv",
    "rtl/ahb_registers.sv",
    "rtl/bellowsfish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 3.764,
      "target_ns": 3.764
    },
    {
      "port": "noc_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "hclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bellowsfish_tb",
    "files": [
      "tb/transport_engine.sv",
      "tb/axi_write_slave.sv",
      "tb/ahb_master.sv",
      "tb/key_port_driver.sv",
      "tb/bellowsfish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=out_of_order",
      "+test=errors",
      "+test=key_reload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=reset_hclk",
      "+test=reset_all",
      "+test=reset_crossing",
      "+test=registers",
      "+test=model_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xts.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_14_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
