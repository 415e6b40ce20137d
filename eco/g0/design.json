{
  "top": "tilcara",
  "files": [
    "build/g0/src/rtl/tilcara_pkg.sv",
    "build/g0/src/rtl/sram_64x256.sv",
    "build/g0/src/rtl/sram_256x64.sv",
    "build/g0/src/rtl/sram_256x128.sv",
    "build/g0/src/rtl/clock_gate.sv",
    "build/g0/src/rtl/synchronizer.sv",
    "build/g0/src/rtl/reset_synchronizer.sv",
    "build/g0/src/rtl/byte_aligner.sv",
    "build/g0/src/rtl/header_parser.sv",
    "build/g0/src/rtl/context_store.sv",
    "build/g0/src/rtl/sha256_core.sv",
    "build/g0/src/rtl/hkdf_engine.sv",
    "build/g0/src/rtl/aes_sbox.sv",
    "build/g0/src/rtl/aes_sub_bytes.sv",
    "build/g0/src/rtl/aes_sub_word.sv",
    "build/g0/src/rtl/aes_shift_rows.sv",
    "build/g0/src/rtl/aes_mix_columns.sv",
    "build/g0/src/rtl/aes_round_constant.sv",
    "build/g0/src/rtl/aes_key_step.sv",
    "build/g0/src/rtl/header_unmask.sv",
    "build/g0/src/rtl/token_check.sv",
    "build/g0/src/rtl/verdict_queue.sv",
    "build/g0/src/rtl/rate_limiter.sv",
    "build/g0/src/rtl/replay_filter.sv",
    "build/g0/src/rtl/register_port.sv",
    "build/g0/src/rtl/meter_pipe.sv",
    "build/g0/src/rtl/tilcara.sv"
  ],
  "inc": [
    "build/g0/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tilcara_tb",
    "files": [
      "build/g0/src/model/tilcara_model_pkg.sv",
      "build/g0/src/tb/tilcara_tb_pkg.sv",
      "build/g0/src/tb/tilcara_tb.sv"
    ],
    "inc": [
      "build/g0/src/tb",
      "build/g0/src/model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=tokens +seed=1 +period_ns=1.0",
      "+test=foreign +seed=2 +period_ns=1.0",
      "+test=malformed +seed=3 +period_ns=1.0",
      "+test=memories +seed=4 +period_ns=1.0",
      "+test=advance +seed=5 +period_ns=1.0",
      "+test=core_reset +seed=6 +period_ns=1.0",
      "+test=reg_reset +seed=7 +period_ns=1.0",
      "+test=random +seed=8 +period_ns=1.0",
      "+test=stress +seed=9 +period_ns=1.0",
      "+test=backpressure +seed=10 +core_first +period_ns=1.0",
      "+test=keys +seed=11 +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/g0/src/model/tilcara_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tilcara_f0_func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_initial",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
