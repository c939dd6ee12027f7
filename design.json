{
  "top": "sahand_doc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.35, "target_ns": 12.35},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sahand_doc_tb",
    "files": ["tb/sahand_doc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+case=workload", "+case=nominal", "+case=dropouts", "+case=vectors", "+case=axi",
                 "+case=geometry", "+case=resets", "+case=registers", "+case=late_first",
                 "+case=lock_loss", "+case=line_cut", "+case=realign"]
  },
  "spec": "doc/plan.rst",
  "model": "model/doc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
             "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pairs_per_clock", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
