{
  "top": "drx_top",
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
    "rtl/drx_rx.v",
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
    "rtl/drx_top.v"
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
      "tests/cases/workload"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=single",
      "+test=back_to_back",
      "+test=outer_channels",
      "+test=offsets",
      "+test=resets",
      "+test=stall",
      "+test=diversity",
      "+test=axil",
      "+test=phase_channels",
      "+test=addresses"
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
