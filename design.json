{
  "top": "flrx",
  "files": [
    "rtl/axis_master.sv",
    "rtl/clkctl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/cordic.sv",
    "rtl/core_status.sv",
    "rtl/deint.sv",
    "rtl/eqdemap.sv",
    "rtl/fft.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fifo_flush.sv",
    "rtl/fifo_sync_3ff.sv",
    "rtl/flrx.sv",
    "rtl/lockup_latch.sv",
    "rtl/psync.sv",
    "rtl/psync_multiplier.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_berlekamp.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_copier.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_gf_mul.sv",
    "rtl/rs_sequencer.sv",
    "rtl/rs_syndrome.sv",
    "rtl/sample_fifo.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker.sv",
    "rtl/tracker_multiplier.sv",
    "rtl/tracker_phasor.sv",
    "rtl/tracker_subcarrier.sv",
    "rtl/tracker_vector.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 24.0,
      "target_ns": 24.0
    },
    {
      "port": "smp_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rec_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flrx_tb",
    "files": [
      "tb/models/sram_1rw1r_model.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv",
      "tb/axil_checker.sv",
      "tb/axis_checker.sv",
      "tb/stop_checker.sv",
      "tb/flrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stopreset +then=stopreset8",
      "+test=reset_alone +then=reset_reads+tail_awgn15+tail_awgn10+noise_lcg_a+noise_lcg_b",
      "+test=aligned +then=lead_zero+lead_noise+noise_lcg_c+noise_lcg_a64",
      "+test=codeword_end +then=corners",
      "+test=rs_errors +then=tail_zero+tail_noise20+tail_noise40+own_data_qam16",
      "+test=stops +then=late_first+late_locked+weak36_qam16+next28_qam64+step29_qam64",
      "+test=stop_reset_order +then=smp_reset8",
      "+test=copyout +then=rec_lost",
      "+test=gap +then=restart_edge+noise_alone",
      "+test=backpressure +then=disable",
      "+test=registers +then=weak40+weak36_qam64+next98_qam16+own_data_qam64"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
