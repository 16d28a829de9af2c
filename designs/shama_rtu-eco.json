{
  "top": "shama_rtu",
  "files": [
    "build/eco_patch/rtl/rtu_sram_64x256.v",
    "build/eco_patch/rtl/rtu_clock_gate.v",
    "build/eco_patch/rtl/rtu_input_fifo.v",
    "build/eco_patch/rtl/rtu_aggregator.v",
    "build/eco_patch/rtl/rtu_bank_scheduler.v",
    "build/eco_patch/rtl/rtu_psum_store.v",
    "build/eco_patch/rtl/rtu_type_shift.v",
    "build/eco_patch/rtl/rtu_transform_inputs.v",
    "build/eco_patch/rtl/rtu_transform_array.v",
    "build/eco_patch/rtl/rtu_output_fifo.v",
    "build/eco_patch/rtl/rtu_transform.v",
    "build/eco_patch/rtl/rtu_slice.v",
    "build/eco_patch/rtl/rtu_clock_mux.v",
    "build/eco_patch/rtl/rtu_reset_join.v",
    "build/eco_patch/rtl/rtu_reset_sync.v",
    "build/eco_patch/rtl/shama_ingress.v",
    "build/eco_patch/rtl/shama_config.v",
    "build/eco_patch/rtl/shama_distributor.v",
    "build/eco_patch/rtl/shama_repeater.v",
    "build/eco_patch/rtl/shama_column.v",
    "build/eco_patch/rtl/shama_reducer.v",
    "build/eco_patch/rtl/shama_rtu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shama_rtu_tb",
    "files": [
      "build/eco_patch/tb/shama_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_patch/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=full",
      "+test=config",
      "+test=protocol +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+6",
      "+test=corner +verilator+rand+reset+2 +verilator+seed+7",
      "+test=extreme",
      "+test=one_edge",
      "+test=conflicts",
      "+test=eco_window",
      "+test=eco_rate"
    ]
  },
  "spec": "doc/eco.rst",
  "model": "model/rtu_reference.py",
  "macros": [
    "fakeram7_64x256",
    "rtu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shama_rtu/config.mk",
    "sdc": [
      "constraints/shama_rtu.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "gather_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
