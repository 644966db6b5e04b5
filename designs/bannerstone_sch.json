{
  "top": "bannerstone_sch",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/memory_bist.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/write_buffer_ram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/tracker_ram.sv",
    "rtl/partition/subchannel_pkg.sv",
    "rtl/partition/age_matrix.sv",
    "rtl/partition/bank_state.sv",
    "rtl/partition/command_picker.sv",
    "rtl/partition/dfi_command.sv",
    "rtl/partition/partition_registers.sv",
    "rtl/partition/queue_entry.sv",
    "rtl/partition/rank_timing.sv",
    "rtl/partition/read_queue.sv",
    "rtl/partition/refresh_control.sv",
    "rtl/partition/request_ingress.sv",
    "rtl/partition/same_bank_matrix.sv",
    "rtl/partition/write_buffer.sv",
    "rtl/partition/write_queue.sv",
    "rtl/partition/subchannel_scheduler.sv",
    "rtl/top/address_hash.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/dfi_port.sv",
    "rtl/top/find_first_set.sv",
    "rtl/top/mesh_ingress.sv",
    "rtl/top/read_tracker.sv",
    "rtl/top/refresh_stagger.sv",
    "rtl/top/register_file.sv",
    "rtl/top/response_merge.sv",
    "rtl/top/return_stage.sv",
    "rtl/top/subchannel_router.sv",
    "rtl/top/test_control.sv",
    "rtl/top/bannerstone_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bannerstone_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/write_buffer_checks.sv",
      "model/reference_model.sv",
      "tb/scoreboard_pkg.sv",
      "tb/ddr5_dfi_model.sv",
      "tb/mesh_requester.sv",
      "tb/bannerstone_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=latency +seed=3",
      "+test=ordering +seed=4",
      "+test=starvation +seed=5",
      "+test=refresh +seed=6",
      "+test=registers +seed=7",
      "+test=reset_each +seed=8",
      "+test=reset_min +seed=9",
      "+test=reset_mesh +seed=10",
      "+test=bist +seed=11",
      "+test=bist_fault +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/reference_model.sv",
  "macros": [
    "sram_1p_256x64",
    "sram_2p_128x64",
    "subchannel_scheduler"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bannerstone_sch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_slot_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
