{
  "top": "tilcara",
  "files": [
    "build/e1/src/rtl/tilcara_pkg.sv",
    "build/e1/src/rtl/sram_64x256.sv",
    "build/e1/src/rtl/sram_256x64.sv",
    "build/e1/src/rtl/sram_256x128.sv",
    "build/e1/src/rtl/clock_gate.sv",
    "build/e1/src/rtl/synchronizer.sv",
    "build/e1/src/rtl/reset_synchronizer.sv",
    "build/e1/src/rtl/byte_aligner.sv",
    "build/e1/src/rtl/header_parser.sv",
    "build/e1/src/rtl/context_store.sv",
    "build/e1/src/rtl/sha256_core.sv",
    "build/e1/src/rtl/hkdf_engine.sv",
    "build/e1/src/rtl/aes_sbox.sv",
    "build/e1/src/rtl/aes_sub_bytes.sv",
    "build/e1/src/rtl/aes_sub_word.sv",
    "build/e1/src/rtl/aes_shift_rows.sv",
    "build/e1/src/rtl/aes_mix_columns.sv",
    "build/e1/src/rtl/aes_round_constant.sv",
    "build/e1/src/rtl/aes_key_step.sv",
    "build/e1/src/rtl/header_unmask.sv",
    "build/e1/src/rtl/token_check.sv",
    "build/e1/src/rtl/verdict_queue.sv",
    "build/e1/src/rtl/rate_limiter.sv",
    "build/e1/src/rtl/replay_filter.sv",
    "build/e1/src/rtl/register_port.sv",
    "build/e1/src/rtl/meter_pipe.sv",
    "build/e1/src/rtl/tilcara.sv"
  ],
  "inc": [
    "build/e1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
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
      "build/e1/src/model/tilcara_model_pkg.sv",
      "build/e1/src/tb/tilcara_tb_pkg.sv",
      "build/e1/src/tb/tilcara_tb.sv"
    ],
    "inc": [
      "build/e1/src/tb",
      "build/e1/src/model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tokens +seed=1",
      "+test=foreign +seed=2",
      "+test=malformed +seed=3",
      "+test=memories +seed=4",
      "+test=advance +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=random +seed=8",
      "+test=stress +seed=9",
      "+test=backpressure +seed=10 +core_first",
      "+test=keys +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/e1/src/model/tilcara_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tilcara_func.sdc"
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
