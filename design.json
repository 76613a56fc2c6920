{
  "top": "gallatin_tu",
  "files": [
    "rtl/gallatin_tu.v",
    "rtl/tu_ahb_regs.v",
    "rtl/tu_bank.v",
    "rtl/tu_bank_arb.v",
    "rtl/tu_cdc_handshake.v",
    "rtl/tu_clock_gate.v",
    "rtl/tu_lane.v",
    "rtl/tu_lane_booth_encode.v",
    "rtl/tu_lane_booth_rows.v",
    "rtl/tu_lane_maximum.v",
    "rtl/tu_lane_move.v",
    "rtl/tu_lane_multiply.v",
    "rtl/tu_lane_prefix_adder.v",
    "rtl/tu_lane_reduce32.v",
    "rtl/tu_lane_reduce42.v",
    "rtl/tu_reprice_queue.v",
    "rtl/tu_reset_sync.v",
    "rtl/tu_rotator.v",
    "rtl/tu_sram.v",
    "rtl/tu_sweep_seq.v",
    "rtl/tu_sync.v",
    "rtl/tu_tick_intake.v",
    "rtl/tu_underlying_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tu_tb",
    "files": [
      "tb/tu_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/arith_corners.txt"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=queue",
      "+test=collide",
      "+test=bankburst",
      "+test=ahb",
      "+test=sweep",
      "+test=starve",
      "+test=random",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gallatin_model",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
