{
  "top": "jig_top",
  "files": ["rtl/jig_clock_gate.sv", "rtl/jig_clock_mux.sv", "rtl/jig_reset_sync.sv",
            "rtl/jig_sram_256x32.sv", "rtl/jig_sram_1024x8.sv",
            "rtl/jig_tone.sv", "rtl/jig_noise.sv", "rtl/jig_biquad.sv", "rtl/jig_sdm.sv",
            "rtl/jig_linearizer.sv", "rtl/jig_channel.sv",
            "rtl/jig_clkgen.sv", "rtl/jig_axil.sv", "rtl/jig_regs.sv", "rtl/jig_seq_in.sv",
            "rtl/jig_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.121, "target_ns": 12.121}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "jig_tb", "files": ["tb/jig_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=registers", "+test=onoff",
                         "+test=reset_word", "+test=reset_cfg", "+test=reset_both", "+test=reset_sweep",
                         "+test=tone_switch", "+test=biquad_resonant", "+test=live_write",
                         "+test=saturate", "+test=fold_edges"]},
  "spec": "doc/plan.rst",
  "model": "model/jig_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jig_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
