{
  "top": "bcu_tile",
  "files": [
    "rtl/bcu_tile.sv",
    "rtl/bcu_tile_control.sv",
    "rtl/bcu_input_stage.sv",
    "rtl/bcu_redundant_pass.sv",
    "rtl/bcu_reducer_arbiter.sv",
    "rtl/bcu_output_stage.sv",
    "rtl/bcu_mac_control.sv",
    "rtl/bcu_mac_lane.sv",
    "rtl/bcu_target_fetch.sv",
    "rtl/bcu_buffer_port.sv",
    "rtl/bcu_sram.sv",
    "rtl/bcu_clock_gate.sv",
    "rtl/bcu_multiplier.sv",
    "rtl/bcu_reducer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "bc_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bcu_tb",
    "files": [
      "rtl/bcu_broadcast.sv",
      "rtl/bcu_broadcast_stage.sv",
      "rtl/bcu_input_merge.sv",
      "rtl/bcu_input_slice.sv",
      "rtl/bcu_output_merge.sv",
      "rtl/bcu_output_slice.sv",
      "rtl/bcu_queue_control.sv",
      "rtl/bcu_reg_port.sv",
      "rtl/bcu_sequencer.sv",
      "rtl/bcu_sync.sv",
      "rtl/bcu_top.sv",
      "tb/bcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=backpressure +case=small +seed=2",
      "+test=backpressure +case=k1_nt24 +seed=3",
      "+test=period +case=full +seed=4",
      "+test=period +case=k1_nt24,k1_nt24:2,k5_nt3 +seed=5",
      "+test=period +case=k3_nt2,small:3,edge +seed=6",
      "+test=period +case=k1_nt1 +long +seed=7",
      "+test=near +case=near,near:4 +seed=8",
      "+test=registers +seed=9",
      "+test=regreset +seed=10",
      "+test=resets +seed=11 +verilator+rand+reset+2",
      "+test=resets +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bcu_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bcu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_poly_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
