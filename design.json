{
  "top": "gannet_sfb",
  "files": [
    "rtl/sfb_clock_gate.sv",
    "rtl/sfb_sync.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_secded_encode.sv",
    "rtl/sfb_secded_decode.sv",
    "rtl/sfb_twiddle_rom.sv",
    "rtl/sfb_prototype_rom.sv",
    "rtl/sfb_sram_2p_256x32.sv",
    "rtl/sfb_sram_1p_256x64.sv",
    "rtl/sfb_sram_1p_64x64.sv",
    "rtl/sfb_advance.sv",
    "rtl/sfb_stream_in.sv",
    "rtl/sfb_dwell_sequencer.sv",
    "rtl/sfb_frame_buffer.sv",
    "rtl/sfb_plan_table.sv",
    "rtl/sfb_gain.sv",
    "rtl/sfb_stream_out.sv",
    "rtl/sfb_round_saturate.sv",
    "rtl/sfb_ifft_butterfly.sv",
    "rtl/sfb_ifft_twiddle.sv",
    "rtl/sfb_ifft.sv",
    "rtl/sfb_filter_control.sv",
    "rtl/sfb_delay_line.sv",
    "rtl/sfb_tap.sv",
    "rtl/sfb_sum.sv",
    "rtl/sfb_ring.sv",
    "rtl/sfb_ring_crossing.sv",
    "rtl/sfb_registers.sv",
    "rtl/gannet_sfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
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
      "tb/gannet_sfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=stalls +seed=1",
      "+case=stalls +seed=2",
      "+case=stalls +seed=3",
      "+case=stalls +seed=4",
      "+case=ring",
      "+case=errors",
      "+case=framing",
      "+case=ramp",
      "+case=reset_sample",
      "+case=reset_ring",
      "+case=ring_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gannet_sfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gannet_sfb_func.sdc"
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
