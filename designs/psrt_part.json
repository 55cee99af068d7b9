{
  "top": "psrt_part",
  "files": [
    "rtl/part/psrt_part.sv",
    "rtl/part/psrt_part_export.sv",
    "rtl/part/psrt_part_input.sv",
    "rtl/part/psrt_part_queue.sv",
    "rtl/part/psrt_part_runs.sv",
    "rtl/part/psrt_part_window.sv",
    "rtl/part/psrt_sram_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psrt_tb",
    "files": [
      "rtl/top/psrt_clock_mux.sv",
      "rtl/top/psrt_dst_rx.sv",
      "rtl/top/psrt_owner_table.sv",
      "rtl/top/psrt_pop_slice.sv",
      "rtl/top/psrt_replay_out.sv",
      "rtl/top/psrt_reset_sync.sv",
      "rtl/top/psrt_room_merge.sv",
      "rtl/top/psrt_slot.sv",
      "rtl/top/psrt_slot_arbiter.sv",
      "rtl/top/psrt_splice.sv",
      "rtl/top/psrt_win_gate.sv",
      "rtl/top/psrt_top.sv",
      "tb/psrt_ref_pkg.sv",
      "tb/psrt_stim_pkg.sv",
      "tb/psrt_core_agent.sv",
      "tb/psrt_dst_agent.sv",
      "tb/psrt_rp_agent.sv",
      "tb/psrt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=short",
      "+test=consecutive",
      "+test=backpressure",
      "+test=full",
      "+test=empty",
      "+test=retire +then=retire_flow",
      "+test=wrap",
      "+test=reset +scan_mode=1",
      "+test=mixed",
      "+test=beats"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/psrt_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psrt_part/config.mk",
    "sdc": [
      "constraints/psrt_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ids_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
