{
  "top": "tilcara",
  "files": [
    "rtl/tilcara_pkg.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/byte_aligner.sv",
    "rtl/header_parser.sv",
    "rtl/context_store.sv",
    "rtl/sha256_core.sv",
    "rtl/hkdf_engine.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_sub_bytes.sv",
    "rtl/aes_sub_word.sv",
    "rtl/aes_shift_rows.sv",
    "rtl/aes_mix_columns.sv",
    "rtl/aes_round_constant.sv",
    "rtl/aes_key_step.sv",
    "rtl/header_unmask.sv",
    "rtl/token_check.sv",
    "rtl/verdict_queue.sv",
    "rtl/rate_limiter.sv",
    "rtl/replay_filter.sv",
    "rtl/register_port.sv",
    "rtl/meter_pipe.sv",
    "rtl/tilcara.sv"
  ],
  "inc": [
    "rtl"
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
      "model/tilcara_model_pkg.sv",
      "tb/tilcara_tb_pkg.sv",
      "tb/tilcara_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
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
  "model": "model/tilcara_model_pkg.sv",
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
