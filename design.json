{
  "top": "poseidon_engine",
  "files": [
    "rtl/poseidon_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/multiplier_32x32.sv",
    "rtl/montgomery_lane.sv",
    "rtl/modular_adder.sv",
    "rtl/state_unit.sv",
    "rtl/round_sequencer.sv",
    "rtl/leaf_ingress.sv",
    "rtl/digest_egress.sv",
    "rtl/control_regs.sv",
    "rtl/bist_controller.sv",
    "rtl/poseidon_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.874,
      "target_ns": 1.874
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "poseidon_engine_tb",
    "files": [
      "tb/tb_fault_pkg.sv",
      "tb/poseidon_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_every_cycle +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ready_random",
      "+test=bist_midtraffic",
      "+test=constants",
      "+test=noncanonical",
      "+test=queue_full",
      "+test=bist_reset_exit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/poseidon.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compression_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Scalable Cryptographic Processor and Supporting Platforms",
      "Area Efficient ECC Security Chip with Hybrid Multiplier"
    ]
  }
}