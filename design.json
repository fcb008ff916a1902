{
  "top": "zinnia_vrf",
  "files": [
    "build/rtl/zinnia_vrf.sv",
    "build/rtl/zvrf_bank.sv",
    "build/rtl/zvrf_cfg.sv",
    "build/rtl/zvrf_clock_gate.sv",
    "build/rtl/zvrf_engine.sv",
    "build/rtl/zvrf_gather.sv",
    "build/rtl/zvrf_issue.sv",
    "build/rtl/zvrf_lane.sv",
    "build/rtl/zvrf_map_regs.sv",
    "build/rtl/zvrf_op_port.sv",
    "build/rtl/zvrf_pair_sum.sv",
    "build/rtl/zvrf_prefix_adder.sv",
    "build/rtl/zvrf_reset.sv",
    "build/rtl/zvrf_round.sv",
    "build/rtl/zvrf_sample_in.sv",
    "build/rtl/zvrf_sram_64x256.sv",
    "build/rtl/zvrf_stall.sv",
    "build/rtl/zvrf_symbol_out.sv",
    "build/rtl/zvrf_tile.sv",
    "build/rtl/zvrf_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zvrf_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "tb/zvrf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/round.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=fifo",
      "+test=halves",
      "+test=gather",
      "+test=maps",
      "+test=round",
      "+test=ready",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_core_command",
      "+test=wait_refill,wait_release,restart_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zvrf_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zinnia_vrf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Processor-in-regfile despreading for multi-sector HSUPA, sections 4.1 and 4.2"
    ]
  }
}
