{
  "top": "bcu_top",
  "files": [
    "build/rne/src/rtl/bcu_broadcast.sv",
    "build/rne/src/rtl/bcu_broadcast_stage.sv",
    "build/rne/src/rtl/bcu_buffer_port.sv",
    "build/rne/src/rtl/bcu_clock_gate.sv",
    "build/rne/src/rtl/bcu_input_merge.sv",
    "build/rne/src/rtl/bcu_input_slice.sv",
    "build/rne/src/rtl/bcu_input_stage.sv",
    "build/rne/src/rtl/bcu_mac_control.sv",
    "build/rne/src/rtl/bcu_mac_lane.sv",
    "build/rne/src/rtl/bcu_multiplier.sv",
    "build/rne/src/rtl/bcu_output_merge.sv",
    "build/rne/src/rtl/bcu_output_slice.sv",
    "build/rne/src/rtl/bcu_output_stage.sv",
    "build/rne/src/rtl/bcu_queue_control.sv",
    "build/rne/src/rtl/bcu_reducer.sv",
    "build/rne/src/rtl/bcu_reducer_arbiter.sv",
    "build/rne/src/rtl/bcu_redundant_pass.sv",
    "build/rne/src/rtl/bcu_reg_port.sv",
    "build/rne/src/rtl/bcu_sequencer.sv",
    "build/rne/src/rtl/bcu_sram.sv",
    "build/rne/src/rtl/bcu_sync.sv",
    "build/rne/src/rtl/bcu_target_fetch.sv",
    "build/rne/src/rtl/bcu_tile.sv",
    "build/rne/src/rtl/bcu_tile_control.sv",
    "build/rne/src/rtl/bcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcu_tb",
    "files": [
      "build/rne/src/tb/bcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rne/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=round_workload,workload +cases=build/rne/src/tests/cases +seed=1",
      "+test=backpressure +case=small,round_small +cases=build/rne/src/tests/cases +seed=2",
      "+test=backpressure +case=k1_nt24,round_k1_nt36 +cases=build/rne/src/tests/cases +seed=3",
      "+test=period +case=full,round_full +cases=build/rne/src/tests/cases +seed=4",
      "+test=period +case=k1_nt24,k1_nt24:2,k5_nt3,round_probe,round_probe_clear,round_probe +cases=build/rne/src/tests/cases +seed=5",
      "+test=period +case=k3_nt2,small:3,edge,round_k1_nt36:2 +cases=build/rne/src/tests/cases +seed=6",
      "+test=period +case=round_k1_nt1,k1_nt1 +long +cases=build/rne/src/tests/cases +seed=7",
      "+test=near +case=near,near:4 +cases=build/rne/src/tests/cases +seed=8",
      "+test=registers +cases=build/rne/src/tests/cases +seed=9",
      "+test=regreset +cases=build/rne/src/tests/cases +seed=10",
      "+test=resets +cases=build/rne/src/tests/cases +seed=11 +verilator+rand+reset+2",
      "+test=round,resets +cases=build/rne/src/tests/cases +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rne/src/model/bcu_model.py",
  "macros": [
    "fakeram7_256x32",
    "bcu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bcu_top_func.sdc"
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
