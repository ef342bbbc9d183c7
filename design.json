{
  "top": "quailfinch_md",
  "files": [
    "rtl/quailfinch_pkg.sv",
    "rtl/best_candidate.sv",
    "rtl/bus_station.sv",
    "rtl/candidate_rates.sv",
    "rtl/clock_gate.sv",
    "rtl/compound.sv",
    "rtl/context_rules.sv",
    "rtl/context_unit.sv",
    "rtl/cost_unit.sv",
    "rtl/depth_ring.sv",
    "rtl/egress.sv",
    "rtl/fixed_width_product.sv",
    "rtl/hadamard4.sv",
    "rtl/ingress.sv",
    "rtl/node_sums.sv",
    "rtl/quailfinch_md.sv",
    "rtl/record_buffer.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_row_end.sv",
    "rtl/ring_station.sv",
    "rtl/ring_tap.sv",
    "rtl/ring_west_station.sv",
    "rtl/satd_block.sv",
    "rtl/satd_engine.sv",
    "rtl/source_buffer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.645,
      "target_ns": 0.645
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "quailfinch_md_tb",
    "files": [
      "sim/macros/fakeram7_64x256.sv",
      "sim/macros/fakeram_256x128.sv",
      "sim/macros/fakeram7_128x64.sv",
      "sim/macros/fakeram7_256x32.sv",
      "sim/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/quailfinch_check_pkg.sv",
      "tb/quailfinch_md_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=frames +seed=3",
      "+test=commit +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_transfer +seed=8",
      "+test=framing +seed=9",
      "+test=tiles +seed=10",
      "+test=golden +seed=11",
      "+test=slow_clock +seed=12 +clk_period_ns=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/quailfinch_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "superblocks_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cho, Kim, Yoo and Chung, Sign-Extension Overhead Reduction by Propagated-Carry Selection"
    ]
  }
}
