rtl/tilcara_pkg.sv
models/fakeram7_64x256.v
models/fakeram_256x128.v
models/fakeram_256x64.v
sim/cells/ICGx2_ASAP7_75t_L.v
rtl/sram_64x256.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/byte_aligner.sv
rtl/header_parser.sv
rtl/context_store.sv
rtl/sha256_core.sv
rtl/hkdf_engine.sv
rtl/aes_sbox.sv
rtl/aes_sub_bytes.sv
rtl/aes_sub_word.sv
rtl/aes_shift_rows.sv
rtl/aes_mix_columns.sv
rtl/aes_round_constant.sv
rtl/aes_key_step.sv
rtl/header_unmask.sv
rtl/token_check.sv
rtl/verdict_queue.sv
rtl/rate_limiter.sv
rtl/replay_filter.sv
rtl/register_port.sv
rtl/meter_pipe.sv
rtl/tilcara.sv
model/tilcara_model_pkg.sv
tb/tilcara_tb_pkg.sv
tb/tilcara_tb.sv
tests/unit/engine_stall_tb.sv
+incdir+rtl
+incdir+tb
+incdir+model
