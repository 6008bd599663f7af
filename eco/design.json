{
  "top": "dsce",
  "files": [
    "build/eco/src/rtl/dsce_pkg.sv",
    "build/eco/src/rtl/dsce.sv",
    "build/eco/src/rtl/dsce_block_former.sv",
    "build/eco/src/rtl/dsce_clock_gate.sv",
    "build/eco/src/rtl/dsce_color_convert.sv",
    "build/eco/src/rtl/dsce_entropy.sv",
    "build/eco/src/rtl/dsce_entropy_group.sv",
    "build/eco/src/rtl/dsce_input.sv",
    "build/eco/src/rtl/dsce_mode_select.sv",
    "build/eco/src/rtl/dsce_packer.sv",
    "build/eco/src/rtl/dsce_rate_control.sv",
    "build/eco/src/rtl/dsce_recon.sv",
    "build/eco/src/rtl/dsce_reg_bridge.sv",
    "build/eco/src/rtl/dsce_regs.sv",
    "build/eco/src/rtl/dsce_sram_256x64.sv",
    "build/eco/src/rtl/dsce_sync.sv",
    "build/eco/src/rtl/dsce_transform_butterfly.sv",
    "build/eco/src/rtl/dsce_transform_dequantize.sv",
    "build/eco/src/rtl/dsce_transform_group_size.sv",
    "build/eco/src/rtl/dsce_transform_predict.sv",
    "build/eco/src/rtl/dsce_trial_bp.sv",
    "build/eco/src/rtl/dsce_trial_midpoint.sv",
    "build/eco/src/rtl/dsce_trial_pattern.sv",
    "build/eco/src/rtl/dsce_trial_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dsce_tb",
    "files": [
      "build/eco/src/tb/dsce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bpp6",
      "+test=width2048",
      "+test=width64",
      "+test=flat",
      "+test=noisy",
      "+test=link",
      "+test=b2b",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=errors",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dsce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dsce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
