{
  "top": "mistelbach_ni",
  "files": [
    "build/eco1/src/rtl/mni_pkg.sv",
    "build/eco1/src/rtl/mni_clock_gate.sv",
    "build/eco1/src/rtl/mni_sync.sv",
    "build/eco1/src/rtl/mni_sram_128x64.sv",
    "build/eco1/src/rtl/rx_rotate_arbiter.sv",
    "build/eco1/src/rtl/rx_order_queue.sv",
    "build/eco1/src/rtl/rx_link.sv",
    "build/eco1/src/rtl/rx_steer.sv",
    "build/eco1/src/rtl/rx_tracker.sv",
    "build/eco1/src/rtl/rx_release.sv",
    "build/eco1/src/rtl/rx_output.sv",
    "build/eco1/src/rtl/rx_slice.sv",
    "build/eco1/src/rtl/ack_fifo.sv",
    "build/eco1/src/rtl/ack_queue.sv",
    "build/eco1/src/rtl/tx_path.sv",
    "build/eco1/src/rtl/tx_link.sv",
    "build/eco1/src/rtl/cfg_ahb.sv",
    "build/eco1/src/rtl/clk_ctrl.sv",
    "build/eco1/src/rtl/mistelbach_ni.sv"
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
      "build/eco1/src/tb/mni_reference_model.sv",
      "build/eco1/src/tb/mni_tb_agents.sv",
      "build/eco1/src/tb/mni_tb_ahb_master.sv",
      "build/eco1/src/tb/mistelbach_ni_tb.sv"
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
      "+test=random",
      "+test=plane_mask",
      "+test=plane_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/mni_reference_model.sv",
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
