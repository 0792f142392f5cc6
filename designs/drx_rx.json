{
  "top": "drx_rx",
  "files": [
    "rtl/drx_sync2.v",
    "rtl/drx_reset_sync.v",
    "rtl/drx_clock_gate.v",
    "rtl/drx_clock_mux.v",
    "rtl/drx_sram_2p.v",
    "rtl/drx_adc_fifo.v",
    "rtl/drx_pfb_coeff.v",
    "rtl/drx_pfb_mac.v",
    "rtl/drx_pfb_rotation.v",
    "rtl/drx_pfb.v",
    "rtl/drx_fft_butterfly.v",
    "rtl/drx_fft.v",
    "rtl/drx_channelizer.v",
    "rtl/drx_cordic.v",
    "rtl/drx_demod.v",
    "rtl/drx_aa_compare.v",
    "rtl/drx_aa_detect.v",
    "rtl/drx_snr.v",
    "rtl/drx_capture.v",
    "rtl/drx_buffer.v",
    "rtl/drx_rx_regs.v",
    "rtl/drx_rx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drx_tb",
    "files": [
      "rtl/drx_sram_1p.v",
      "rtl/drx_clocking.v",
      "rtl/drx_time_base.v",
      "rtl/drx_matcher.v",
      "rtl/drx_dewhiten_crc.v",
      "rtl/drx_combiner.v",
      "rtl/drx_out_buffer.v",
      "rtl/drx_axil_slave.v",
      "rtl/drx_cfg_forward.v",
      "rtl/drx_top_regs.v",
      "rtl/drx_top.v",
      "tb/drx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/addresses",
      "tests/cases/axil",
      "tests/cases/back_to_back",
      "tests/cases/diversity",
      "tests/cases/offsets",
      "tests/cases/outer_channels",
      "tests/cases/phase_channels",
      "tests/cases/resets",
      "tests/cases/saturation",
      "tests/cases/single",
      "tests/cases/stall",
      "tests/cases/workload",
      "tests/cases/threshold",
      "tests/cases/threshold_resets",
      "tests/cases/threshold_table",
      "tests/cases/noise",
      "tests/cases/single_t3",
      "tests/cases/phase_channels_t3",
      "tests/cases/workload_t3",
      "tests/cases/header_one",
      "tests/cases/header_one_t3",
      "tests/cases/header_many",
      "tests/cases/header_many_t3",
      "tests/cases/header_window",
      "tests/cases/header_window_t3",
      "tests/cases/header_hold",
      "tests/cases/header_hold_t3",
      "tests/cases/header_resets",
      "tests/cases/header_resets_t3",
      "tests/cases/header_no_wait",
      "tests/cases/header_no_wait_t3",
      "tests/cases/header_table",
      "tests/cases/header_table_t3",
      "tests/cases/header_stall",
      "tests/cases/header_stall_t3",
      "tests/cases/header_frame",
      "tests/cases/header_frame_t3",
      "tests/cases/header_saturation",
      "tests/cases/header_saturation_t3",
      "tests/cases/header_long_packets",
      "tests/cases/header_long_packets_t3",
      "tests/cases/threshold_split",
      "tests/cases/header_pairs",
      "tests/cases/header_pairs_t3"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=outer_channels",
      "+test=offsets",
      "+test=resets",
      "+test=axil",
      "+test=phase_channels",
      "+test=addresses",
      "+test=threshold",
      "+test=threshold_resets",
      "+test=threshold_table",
      "+test=header_frame"
    ],
    "instance": "dut.u_rx0"
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/drx_rx/config.mk",
    "sdc": [
      "constraints/drx_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
