{
  "top": "ersu_rx",
  "files": [
    "rtl/ersu_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/tone_in.sv",
    "rtl/chan_est.sv",
    "rtl/combiner_csa.sv",
    "rtl/combiner.sv",
    "rtl/cordic_vector.sv",
    "rtl/pilot_track.sv",
    "rtl/cordic_rotate.sv",
    "rtl/rotator.sv",
    "rtl/dcm_demap.sv",
    "rtl/deinterleaver.sv",
    "rtl/depuncture.sv",
    "rtl/viterbi_branch.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_acs_pair.sv",
    "rtl/viterbi_acs_array.sv",
    "rtl/viterbi_pointer.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/viterbi_reverse.sv",
    "rtl/viterbi.sv",
    "rtl/format_ctrl.sv",
    "rtl/out_stream.sv",
    "rtl/hold_ctrl.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_core.sv",
    "rtl/ring_node.sv",
    "rtl/ersu_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ersu_rx_tb",
    "files": [
      "tb/ersu_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=formats",
      "+test=pilots",
      "+test=noisy",
      "+test=noisy2",
      "+test=siga",
      "+test=resets",
      "+test=ring",
      "+test=holds +stalls +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ersu/rx.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ersu_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_cycles_over_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
