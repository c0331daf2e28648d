{
  "top": "flrx",
  "files": [
    "build/flrx_eco1/src/rtl/axis_master.sv",
    "build/flrx_eco1/src/rtl/clkctl.sv",
    "build/flrx_eco1/src/rtl/clock_gate.sv",
    "build/flrx_eco1/src/rtl/clock_mux.sv",
    "build/flrx_eco1/src/rtl/cordic.sv",
    "build/flrx_eco1/src/rtl/core_status.sv",
    "build/flrx_eco1/src/rtl/deint.sv",
    "build/flrx_eco1/src/rtl/eqdemap.sv",
    "build/flrx_eco1/src/rtl/fft.sv",
    "build/flrx_eco1/src/rtl/fft_multiplier.sv",
    "build/flrx_eco1/src/rtl/fifo_flush.sv",
    "build/flrx_eco1/src/rtl/fifo_sync_3ff.sv",
    "build/flrx_eco1/src/rtl/flrx.sv",
    "build/flrx_eco1/src/rtl/lockup_latch.sv",
    "build/flrx_eco1/src/rtl/psync.sv",
    "build/flrx_eco1/src/rtl/psync_multiplier.sv",
    "build/flrx_eco1/src/rtl/regs.sv",
    "build/flrx_eco1/src/rtl/reset_sync.sv",
    "build/flrx_eco1/src/rtl/rs_berlekamp.sv",
    "build/flrx_eco1/src/rtl/rs_chien_forney.sv",
    "build/flrx_eco1/src/rtl/rs_copier.sv",
    "build/flrx_eco1/src/rtl/rs_decoder.sv",
    "build/flrx_eco1/src/rtl/rs_gf_mul.sv",
    "build/flrx_eco1/src/rtl/rs_sequencer.sv",
    "build/flrx_eco1/src/rtl/rs_syndrome.sv",
    "build/flrx_eco1/src/rtl/sample_fifo.sv",
    "build/flrx_eco1/src/rtl/sram_1024x8.sv",
    "build/flrx_eco1/src/rtl/sram_256x32.sv",
    "build/flrx_eco1/src/rtl/sram_512x32.sv",
    "build/flrx_eco1/src/rtl/stream_fifo.sv",
    "build/flrx_eco1/src/rtl/sync_2ff.sv",
    "build/flrx_eco1/src/rtl/tracker.sv",
    "build/flrx_eco1/src/rtl/tracker_multiplier.sv",
    "build/flrx_eco1/src/rtl/tracker_phasor.sv",
    "build/flrx_eco1/src/rtl/tracker_subcarrier.sv",
    "build/flrx_eco1/src/rtl/tracker_vector.sv",
    "build/flrx_eco1/src/rtl/viterbi.sv",
    "build/flrx_eco1/src/rtl/viterbi_acs.sv",
    "build/flrx_eco1/src/rtl/viterbi_traceback.sv"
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
      "build/flrx_eco1/src/tb/models/sram_1rw1r_model.sv",
      "build/flrx_eco1/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/flrx_eco1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "build/flrx_eco1/src/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv",
      "build/flrx_eco1/src/tb/axil_checker.sv",
      "build/flrx_eco1/src/tb/axis_checker.sv",
      "build/flrx_eco1/src/tb/stop_checker.sv",
      "build/flrx_eco1/src/tb/flrx_tb.sv"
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
      "+test=reset_alone",
      "+test=aligned",
      "+test=codeword_end +then=corners",
      "+test=rs_errors",
      "+test=stops",
      "+test=stop_reset_order +then=smp_reset8",
      "+test=copyout +then=rec_lost",
      "+test=gap +then=restart_edge",
      "+test=backpressure",
      "+test=registers"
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