{
  "top": "mistelbach_ni",
  "files": [
    "rtl/mni_pkg.sv",
    "rtl/mni_clock_gate.sv",
    "rtl/mni_sync.sv",
    "rtl/mni_sram_128x64.sv",
    "rtl/rx_rotate_arbiter.sv",
    "rtl/rx_order_queue.sv",
    "rtl/rx_link.sv",
    "rtl/rx_steer.sv",
    "rtl/rx_tracker.sv",
    "rtl/rx_release.sv",
    "rtl/rx_output.sv",
    "rtl/rx_slice.sv",
    "rtl/ack_fifo.sv",
    "rtl/ack_queue.sv",
    "rtl/tx_path.sv",
    "rtl/tx_link.sv",
    "rtl/cfg_ahb.sv",
    "rtl/clk_ctrl.sv",
    "rtl/mistelbach_ni.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mistelbach_ni_tb",
    "files": [
      "tb/mni_reference_model.sv",
      "tb/mni_tb_agents.sv",
      "tb/mni_tb_ahb_master.sv",
      "tb/mistelbach_ni_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=epoch_loop",
      "+test=drain_queue",
      "+test=mesh_reset",
      "+test=cfg_reset",
      "+test=backpressure",
      "+test=errors",
      "+test=idle",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mni_reference_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
