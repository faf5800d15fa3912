{
  "top": "rcs_top",
  "files": [
    "rtl/rcs_pkg.sv",
    "rtl/rcs_reset_sync.sv",
    "rtl/rcs_clock_mux.sv",
    "rtl/rcs_sram256_wrapper.sv",
    "rtl/rcs_bank_wrapper.sv",
    "rtl/rcs_quad_round_robin.sv",
    "rtl/rcs_quad_intake.sv",
    "rtl/rcs_quad_die.sv",
    "rtl/rcs_quad_selector.sv",
    "rtl/rcs_quad_bank_port.sv",
    "rtl/rcs_quad_lane_request.sv",
    "rtl/rcs_quad_done.sv",
    "rtl/rcs_quad_credit.sv",
    "rtl/rcs_quad_drop_counter.sv",
    "rtl/rcs_quad.sv",
    "rtl/rcs_top_skid.sv",
    "rtl/rcs_top_reset.sv",
    "rtl/rcs_top_intake.sv",
    "rtl/rcs_top_slot_map.sv",
    "rtl/rcs_top_pin_count.sv",
    "rtl/rcs_top_crossbar.sv",
    "rtl/rcs_top_reorder.sv",
    "rtl/rcs_top_cpl_link.sv",
    "rtl/rcs_top_config.sv",
    "rtl/rcs_top_bist.sv",
    "rtl/rcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rcs_tb",
    "files": [
      "tb/rcs_tb_pkg.sv",
      "tb/rcs_tb_channel.sv",
      "tb/rcs_tb_lane.sv",
      "tb/rcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases,turn_phase",
      "+test=window,bank_stream,frame_limit",
      "+test=tags,credit_wait",
      "+test=drain,overflow_full",
      "+test=reset",
      "+test=stress +seed=2",
      "+test=aging",
      "+test=config,idle_channel_burst,ready_rise,lane_wait_burst",
      "+test=bist",
      "+test=order",
      "+test=bist_short +short_macro=g_bank[0].u_bank. +short_addr=77 +short_bit=17 +short_expect=0,4,8,12,17 +fault_macro=u_quad2.g_bank[1]. +fault_addr=101 +fault_bit=43 +fault_value=0 +fault_expect=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rcs_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "rcs_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcs_top/config.mk",
    "sdc": [
      "flow/rcs_top/rcs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
