// =============================================================================
// gcr_pairs.f: sources of the pairs testbench on the wide_sram copy
// =============================================================================

build/wide_sram/src/rtl/gcr_sram_256x128.sv
build/wide_sram/src/rtl/gcr_sram_128x64.sv
build/wide_sram/src/rtl/gcr_clock_gate.sv
build/wide_sram/src/rtl/gcr_sync.sv
build/wide_sram/src/rtl/gcr_reset_sync.sv
build/wide_sram/src/rtl/gcr_slot_planner.sv
build/wide_sram/src/rtl/gcr_byte_aligner.sv
build/wide_sram/src/rtl/gcr_crc_checker.sv
build/wide_sram/src/rtl/gcr_page_assembler.sv
build/wide_sram/src/rtl/gcr_map_queue.sv
build/wide_sram/src/rtl/gcr_registers.sv
build/wide_sram/src/rtl/gcr_packer.sv
build/wide_sram/src/sim/fakeram_256x128.v
sim/fakeram7_128x64.v
sim/ICGx1_ASAP7_75t_R.v
sim/ICG_ASAP7_75t.v
build/wide_sram/src/model/gcr_model_pkg.sv
tests/wide_sram/gcr_pairs_tb.sv
