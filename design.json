{
  "top": "chengde_fdi",
  "files": [
    "rtl/fdi_sync.sv",
    "rtl/fdi_reset_sync.sv",
    "rtl/fdi_clock_gate.sv",
    "rtl/fdi_sram_2p.sv",
    "rtl/fdi_tx_pipe.sv",
    "rtl/fdi_conv_in.sv",
    "rtl/fdi_framer.sv",
    "rtl/fdi_fft_pkg.sv",
    "rtl/fdi_fft_twiddle.sv",
    "rtl/fdi_fft_sdf_stage.sv",
    "rtl/fdi_fft_rotator.sv",
    "rtl/fdi_fft_cross.sv",
    "rtl/fdi_fft.sv",
    "rtl/fdi_router.sv",
    "rtl/fdi_bank_port.sv",
    "rtl/fdi_bank.sv",
    "rtl/fdi_cdc_bridge.sv",
    "rtl/fdi_apb.sv",
    "rtl/fdi_regs.sv",
    "rtl/chengde_fdi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "chengde_fdi_tb",
    "files": ["tb/chengde_fdi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=programming +seed=2",
      "+test=partial +seed=3",
      "+test=backpressure +seed=4",
      "+test=resets +seed=5",
      "+test=reset_stress +seed=6",
      "+test=cadence +seed=7",
      "+test=fullscale +seed=8",
      "+test=conflicts +seed=9",
      "+test=enable +seed=10",
      "+test=reset_stress +seed=11",
      "+test=backpressure +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdi_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
