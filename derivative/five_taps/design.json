{
  "top": "gannet_sfb",
  "files": [
    "build/gannet_sfb_five_taps/source/rtl/sfb_clock_gate.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_sync.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_reset_sync.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_secded_encode.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_secded_decode.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_twiddle_rom.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_prototype_rom.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_sram_2p_256x32.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_sram_1p_256x64.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_sram_1p_64x64.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_advance.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_stream_in.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_dwell_sequencer.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_frame_buffer.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_plan_table.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_gain.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_stream_out.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_round_saturate.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_ifft_butterfly.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_ifft_twiddle.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_ifft.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_filter_control.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_delay_line.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_tap.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_sum.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_ring.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_ring_crossing.sv",
    "build/gannet_sfb_five_taps/source/rtl/sfb_registers.sv",
    "build/gannet_sfb_five_taps/source/rtl/gannet_sfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gannet_sfb_tb",
    "files": [
      "build/gannet_sfb_five_taps/source/tb/gannet_sfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gannet_sfb_five_taps/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=stalls +seed=1 +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=stalls +seed=2 +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=stalls +seed=3 +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=saturated +seed=4 +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=ring +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=errors +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=framing +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=ramp +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=reset_sample +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=reset_ring +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4",
      "+case=ring_stall +cases=build/gannet_sfb_five_taps/source/tests/cases +period_ns=6.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/gannet_sfb_five_taps/source/model/gannet_sfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gannet_sfb_func_156.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
