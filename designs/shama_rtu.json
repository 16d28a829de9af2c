{
  "top": "shama_rtu",
  "files": [
    "rtl/rtu_sram_64x256.v",
    "rtl/rtu_clock_gate.v",
    "rtl/rtu_input_fifo.v",
    "rtl/rtu_aggregator.v",
    "rtl/rtu_bank_scheduler.v",
    "rtl/rtu_psum_store.v",
    "rtl/rtu_type_shift.v",
    "rtl/rtu_transform_inputs.v",
    "rtl/rtu_transform_array.v",
    "rtl/rtu_output_fifo.v",
    "rtl/rtu_transform.v",
    "rtl/rtu_slice.v",
    "rtl/rtu_clock_mux.v",
    "rtl/rtu_reset_join.v",
    "rtl/rtu_reset_sync.v",
    "rtl/shama_ingress.v",
    "rtl/shama_config.v",
    "rtl/shama_distributor.v",
    "rtl/shama_repeater.v",
    "rtl/shama_column.v",
    "rtl/shama_reducer.v",
    "rtl/shama_rtu.v"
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
      "tb/shama_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=conflicts"
    ]
  },
  "spec": "doc/interface.rst",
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