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
  "defines": {"BIJAPUR_GFP_CLIENTS": 12},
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
    "data": ["tests/cases_c12"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=tests/cases_c12",
      "+test=short +cases=tests/cases_c12",
      "+test=resize +cases=tests/cases_c12",
      "+test=stage_odd +cases=tests/cases_c12",
      "+test=tlast +cases=tests/cases_c12",
      "+test=region +cases=tests/cases_c12",
      "+test=xoff +cases=tests/cases_c12",
      "+test=reset_pkt +case=resets +cases=tests/cases_c12",
      "+test=reset_core +case=resets +cases=tests/cases_c12",
      "+test=reset_odu +case=resets +cases=tests/cases_c12",
      "+test=reset_apb +case=resets +cases=tests/cases_c12",
      "+test=backlog +cases=tests/cases_c12"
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
