{
  "top": "gcr_packer",
  "files": [
    "build/clear_guard/src/rtl/gcr_sram_256x64.sv",
    "build/clear_guard/src/rtl/gcr_sram_128x64.sv",
    "build/clear_guard/src/rtl/gcr_clock_gate.sv",
    "build/clear_guard/src/rtl/gcr_sync.sv",
    "build/clear_guard/src/rtl/gcr_reset_sync.sv",
    "build/clear_guard/src/rtl/gcr_slot_planner.sv",
    "build/clear_guard/src/rtl/gcr_byte_aligner.sv",
    "build/clear_guard/src/rtl/gcr_crc_checker.sv",
    "build/clear_guard/src/rtl/gcr_page_assembler.sv",
    "build/clear_guard/src/rtl/gcr_map_queue.sv",
    "build/clear_guard/src/rtl/gcr_registers.sv",
    "build/clear_guard/src/rtl/gcr_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "reg_clk", "period_ns": 1.874, "target_ns": 1.874}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gcr_packer_tb",
    "files": ["build/clear_guard/src/model/gcr_model_pkg.sv", "build/clear_guard/src/tb/gcr_packer_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_4k +seed=1",
      "+test=random_16k +seed=2",
      "+test=page_splits",
      "+test=crc_errors",
      "+test=length_errors",
      "+test=backpressure",
      "+test=flush",
      "+test=resets",
      "+test=registers",
      "+test=segments",
      "+test=random_mixed +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/clear_guard/src/model/gcr_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gcr_packer_func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": 64.0},
  "lineage": {"kind": "own", "documents": []}
}
