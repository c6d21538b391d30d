{
  "top": "daphnis_cu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_sync.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_sram_128x64.sv",
    "rtl/dcu_input_reg.sv",
    "rtl/dcu_store_check.sv",
    "rtl/dcu_split.sv",
    "rtl/dcu_coalescer.sv",
    "rtl/dcu_micro_tlb.sv",
    "rtl/dcu_request_former.sv",
    "rtl/dcu_sector_queue.sv",
    "rtl/dcu_l1_request_port.sv",
    "rtl/dcu_front.sv",
    "rtl/dcu_l1_return_port.sv",
    "rtl/dcu_staging.sv",
    "rtl/dcu_lane_map.sv",
    "rtl/dcu_instr_queue.sv",
    "rtl/dcu_writeback_engine.sv",
    "rtl/dcu_crossbar.sv",
    "rtl/dcu_writeback_port.sv",
    "rtl/dcu_back.sv",
    "rtl/dcu_csr.sv",
    "rtl/dcu_apb_slave.sv",
    "rtl/daphnis_cu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "daphnis_cu_tb",
    "files": [
      "model/dcu_reference.sv",
      "tb/tb_common.sv",
      "tb/tb_stimulus.sv",
      "tb/tb_lsu_driver.sv",
      "tb/tb_l1_model.sv",
      "tb/tb_tlb_model.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_wb_sink.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_port_checker.sv",
      "tb/daphnis_cu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loads",
      "+test=stores",
      "+test=faults",
      "+test=tlb",
      "+test=queues",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcu_reference.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/daphnis_cu.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
