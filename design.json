{
  "top": "bijapur_gfp",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_group.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_sp_256x128.sv",
    "rtl/ram_2clk_128x64.sv",
    "rtl/ram_2clk_64x64.sv",
    "rtl/ingress_port.sv",
    "rtl/ingress_fifo.sv",
    "rtl/packet_buffer.sv",
    "rtl/idle_ctrl.sv",
    "rtl/gfp_encap.sv",
    "rtl/egress_staging.sv",
    "rtl/egress_port.sv",
    "rtl/apb_bridge.sv",
    "rtl/regfile.sv",
    "rtl/bijapur_gfp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0,    "target_ns": 1.0},
    {"port": "pkt_clk",  "period_ns": 1.1111, "target_ns": 1.1111},
    {"port": "odu_clk",  "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "pclk",     "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pkt_rst_n", "active": "low", "sync": false},
    {"port": "odu_rst_n", "active": "low", "sync": false},
    {"port": "presetn",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bijapur_gfp_tb",
    "files": ["tb/bijapur_gfp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=resize",
      "+test=stage_odd",
      "+test=tlast",
      "+test=region",
      "+test=xoff",
      "+test=reset_pkt +case=resets",
      "+test=reset_core +case=resets",
      "+test=reset_odu +case=resets",
      "+test=reset_apb +case=resets",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gfp_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bijapur_gfp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
