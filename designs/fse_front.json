{
  "top": "fse_front",
  "files": [
    "rtl/fse_pkg.sv",
    "rtl/fse_tile_pkg.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_dir_bank.sv",
    "rtl/fse_dir_flag_table.sv",
    "rtl/fse_dir_way_table.sv",
    "rtl/fse_eval3_good.sv",
    "rtl/fse_front.sv",
    "rtl/fse_front_build.sv",
    "rtl/fse_front_input.sv",
    "rtl/fse_front_issue.sv",
    "rtl/fse_front_loc_queue.sv",
    "rtl/fse_front_writeback.sv",
    "rtl/fse_scoreboard.sv",
    "rtl/fse_site_sort.sv",
    "rtl/fse_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fse_tile_tb",
    "files": [
      "rtl/fse_assembly.sv",
      "rtl/fse_cfg.sv",
      "rtl/fse_compact.sv",
      "rtl/fse_det_queue.sv",
      "rtl/fse_det_queue_pack.sv",
      "rtl/fse_detect.sv",
      "rtl/fse_eval3.sv",
      "rtl/fse_heap.sv",
      "rtl/fse_heap_reader.sv",
      "rtl/fse_join.sv",
      "rtl/fse_lane.sv",
      "rtl/fse_lane_cmd_queue.sv",
      "rtl/fse_lane_gate_queue.sv",
      "rtl/fse_lane_issue.sv",
      "rtl/fse_lane_output.sv",
      "rtl/fse_lane_skid.sv",
      "rtl/fse_merge_tree.sv",
      "rtl/fse_merger.sv",
      "rtl/fse_observe_table.sv",
      "rtl/fse_res_output.sv",
      "rtl/fse_reset_ctrl.sv",
      "rtl/fse_rf_64x64.sv",
      "rtl/fse_rx.sv",
      "rtl/fse_site_block.sv",
      "rtl/fse_tile.sv",
      "rtl/fse_tile_fifo.sv",
      "rtl/fse_tile_station.sv",
      "tb/fse_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=directed",
      "+case=directed +seed=3 +ev_gaps=50 +res_random=1",
      "+case=random +seed=3 +ev_gaps=20",
      "+case=observe_detect +res_random=1 +seed=5",
      "+case=backpressure +res_random=1 +seed=7",
      "+case=cycles",
      "+case=heap_overflow",
      "+case=reset_traffic +seed=11",
      "+case=reset_traffic +seed=7 +ev_gaps=10 +res_random=1",
      "+case=campaigns",
      "+case=dependent",
      "+case=workload +test=workload"
    ],
    "instance": "dut.u_front"
  },
  "spec": "doc/plan.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/fse_front.tcl",
    "sdc": [
      "flow/sdc/fse_front.sdc"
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
