{
  "top": "dsce_1k",
  "files": [
    "rtl/dsce_pkg.sv",
    "rtl/dsce.sv",
    "rtl/dsce_block_former.sv",
    "rtl/dsce_clock_gate.sv",
    "rtl/dsce_color_convert.sv",
    "rtl/dsce_entropy.sv",
    "rtl/dsce_entropy_group.sv",
    "rtl/dsce_input.sv",
    "rtl/dsce_mode_select.sv",
    "rtl/dsce_packer.sv",
    "rtl/dsce_rate_control.sv",
    "rtl/dsce_recon.sv",
    "rtl/dsce_reg_bridge.sv",
    "rtl/dsce_regs.sv",
    "rtl/dsce_sram_256x64.sv",
    "rtl/dsce_sync.sv",
    "rtl/dsce_transform_butterfly.sv",
    "rtl/dsce_transform_dequantize.sv",
    "rtl/dsce_transform_group_size.sv",
    "rtl/dsce_transform_predict.sv",
    "rtl/dsce_trial_bp.sv",
    "rtl/dsce_trial_midpoint.sv",
    "rtl/dsce_trial_pattern.sv",
    "rtl/dsce_trial_transform.sv"
  ],
  "inc": [],
  "defines": [
    "DSCE_1K"
  ],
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
      "tests/dsce_1k_as_dsce.sv",
      "tb/dsce_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_1k",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bpp6",
      "+test=width64",
      "+test=flat",
      "+test=noisy",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blocks/dsce_1k.tcl",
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
