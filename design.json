{
  "top": "arl",
  "files": [
    "rtl/arl_row_pkg.sv",
    "rtl/arl_reset_sync.sv",
    "rtl/arl_clock_gate.sv",
    "rtl/arl_sram_sp.sv",
    "rtl/arl_sram_2p.sv",
    "rtl/arl_table.sv",
    "rtl/arl_heap_nodes.sv",
    "rtl/arl_heap_level.sv",
    "rtl/arl_heap.sv",
    "rtl/arl_departure.sv",
    "rtl/arl_event.sv",
    "rtl/arl_grant.sv",
    "rtl/arl_init.sv",
    "rtl/arl_axi.sv",
    "rtl/arl_csr.sv",
    "rtl/arl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arl_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/arl_model.sv",
      "tb/arl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 154,
    "plusargs": [
      "+test=heap +seed=1",
      "+test=member,tick_fraction,member_share +seed=2,16,21",
      "+test=offsets,void_grant,merge_key,grant_charge +seed=3,17,18,24",
      "+test=axi,charge_carry +seed=4,22",
      "+test=resets,reset_width +seed=5,23",
      "+test=empty,lateness_ll +seed=6,19",
      "+test=delivery,delivery_bound +seed=7,20",
      "+test=wrap,scrub_hold +seed=8,25",
      "+test=stall +seed=9",
      "+test=workload +seed=10",
      "+test=random +seed=11",
      "+test=backpressure,lateness,idle_member,stale_event +seed=12,13,14,15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/arl_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_departure",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
