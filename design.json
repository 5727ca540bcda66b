{
  "top": "fde_slice",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_blender.sv",
    "rtl/fde_blender_angle.sv",
    "rtl/fde_blender_delay.sv",
    "rtl/fde_blender_weight.sv",
    "rtl/fde_capture_bus.sv",
    "rtl/fde_clip_status.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_clock_mux.sv",
    "rtl/fde_complex_multiply.sv",
    "rtl/fde_cordic_vector.sv",
    "rtl/fde_deframer.sv",
    "rtl/fde_fft.sv",
    "rtl/fde_ifft.sv",
    "rtl/fde_output.sv",
    "rtl/fde_overlap.sv",
    "rtl/fde_phasor.sv",
    "rtl/fde_pilot_tracker.sv",
    "rtl/fde_ram_calibration.sv",
    "rtl/fde_ram_delay.sv",
    "rtl/fde_ram_overlap.sv",
    "rtl/fde_ram_spectrum.sv",
    "rtl/fde_ram_twiddle.sv",
    "rtl/fde_regport.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_rx.sv",
    "rtl/fde_rx_fifo.sv",
    "rtl/fde_sdf_butterfly.sv",
    "rtl/fde_sdf_flop_delay.sv",
    "rtl/fde_sdf_input.sv",
    "rtl/fde_sdf_ram_delay.sv",
    "rtl/fde_sdf_twiddle.sv",
    "rtl/fde_sdf_twiddle_constants.sv",
    "rtl/fde_separator.sv",
    "rtl/fde_slice.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_tracker_fit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxa_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "rxb_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb_band.sv",
      "tb/fde_tb_capture.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_mem",
      "+test=pilot",
      "+test=framing",
      "+test=fullscale",
      "+test=stop_flush",
      "+test=scan_clock",
      "+test=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Frequency Domain Chromatic Dispersion Compensation in a Coherent Polmux QPSK-Receiver",
      "Energy-Proportional Single-Carrier Frequency Domain Equalization for mmWave Wireless Communication"
    ]
  }
}