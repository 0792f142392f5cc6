{
  "top": "drx_top",
  "files": [
    "build/eco/rtl/drx_sync2.v",
    "build/eco/rtl/drx_reset_sync.v",
    "build/eco/rtl/drx_clock_gate.v",
    "build/eco/rtl/drx_clock_mux.v",
    "build/eco/rtl/drx_sram_2p.v",
    "build/eco/rtl/drx_adc_fifo.v",
    "build/eco/rtl/drx_pfb_coeff.v",
    "build/eco/rtl/drx_pfb_mac.v",
    "build/eco/rtl/drx_pfb_rotation.v",
    "build/eco/rtl/drx_pfb.v",
    "build/eco/rtl/drx_fft_butterfly.v",
    "build/eco/rtl/drx_fft.v",
    "build/eco/rtl/drx_channelizer.v",
    "build/eco/rtl/drx_cordic.v",
    "build/eco/rtl/drx_demod.v",
    "build/eco/rtl/drx_aa_compare.v",
    "build/eco/rtl/drx_aa_detect.v",
    "build/eco/rtl/drx_snr.v",
    "build/eco/rtl/drx_capture.v",
    "build/eco/rtl/drx_buffer.v",
    "build/eco/rtl/drx_rx_regs.v",
    "build/eco/rtl/drx_rx.v",
    "build/eco/rtl/drx_sram_1p.v",
    "build/eco/rtl/drx_clocking.v",
    "build/eco/rtl/drx_time_base.v",
    "build/eco/rtl/drx_matcher.v",
    "build/eco/rtl/drx_dewhiten_crc.v",
    "build/eco/rtl/drx_combiner.v",
    "build/eco/rtl/drx_out_buffer.v",
    "build/eco/rtl/drx_axil_slave.v",
    "build/eco/rtl/drx_cfg_forward.v",
    "build/eco/rtl/drx_top_regs.v",
    "build/eco/rtl/drx_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx0_adc_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "rx1_adc_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "rx2_adc_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "rx3_adc_clk",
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
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx0_adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drx_tb",
    "files": [
      "build/eco/tb/drx_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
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
      "tests/cases/workload_t3"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=back_to_back",
      "+test=resets",
      "+test=stall",
      "+test=diversity",
      "+test=axil",
      "+test=phase_channels",
      "+test=addresses",
      "+test=threshold",
      "+test=threshold_resets",
      "+test=threshold_table"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "drx_rx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/drx_top/config.mk",
    "sdc": [
      "constraints/drx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_combine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
