{
  "top": "prw",
  "files": [
    "rtl/prw_reset_sync.sv",
    "rtl/prw_sync.sv",
    "rtl/prw_clock_gate.sv",
    "rtl/prw_sram_64x28.sv",
    "rtl/prw_sram_64x256.sv",
    "rtl/prw_cmd_intake.sv",
    "rtl/prw_sorter.sv",
    "rtl/prw_planner.sv",
    "rtl/prw_stage.sv",
    "rtl/prw_rotator.sv",
    "rtl/prw_packer.sv",
    "rtl/prw_out_fifo.sv",
    "rtl/prw_ring_node.sv",
    "rtl/prw_regs.sv",
    "rtl/prw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "prw_tb",
    "files": ["tb/prw_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=directed", "+test=random +seed=1",
                 "+test=errors+opcode3_status+long_delete_status", "+test=backpressure",
                 "+test=credits+throughput_mix+throughput_inserts", "+test=races",
                 "+test=ring", "+test=core_reset", "+test=ring_reset", "+test=both_resets"]
  },
  "spec": "doc/interface.rst",
  "model": "model/prw_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/prw.sdc"]},
  "goal": {"figure": "bench_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
