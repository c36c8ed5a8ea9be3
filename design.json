{
  "top": "lomond_dpdo",
  "files": [
    "rtl/lomond_pkg.sv",
    "rtl/lomond_clock_gate.sv",
    "rtl/lomond_clock_mux.sv",
    "rtl/lomond_sync.sv",
    "rtl/lomond_reset_sync.sv",
    "rtl/lomond_reset_ctrl.sv",
    "rtl/lomond_ram_256x64.sv",
    "rtl/lomond_regfile_128x64.sv",
    "rtl/lomond_ram_64x28.sv",
    "rtl/lomond_apb_bridge.sv",
    "rtl/lomond_csr.sv",
    "rtl/lomond_sequencer.sv",
    "rtl/lomond_ref_capture.sv",
    "rtl/lomond_obs_capture.sv",
    "rtl/lomond_basis.sv",
    "rtl/lomond_bl_filter.sv",
    "rtl/lomond_regressor_bank.sv",
    "rtl/lomond_lane.sv",
    "rtl/lomond_residual.sv",
    "rtl/lomond_dpdo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lomond_dpdo_tb",
    "files": [
      "tb/lomond_dpdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fit_seed1.hex",
      "tests/cases/fit_saturate.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vectors",
      "+test=vectors +case=saturate",
      "+test=align +seed=2",
      "+test=align +seed=3",
      "+test=align +seed=4",
      "+test=align +seed=11",
      "+test=errors +seed=5",
      "+test=errors +seed=10",
      "+test=resets +seed=7",
      "+test=collisions +seed=8",
      "+test=saturation +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lomond_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lomond_dpdo.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital distortion compensation for wideband direct digitization RF receiver"
    ]
  }
}
