{
  "top": "dbf_top",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_tables_pkg.sv",
    "rtl/dbf_align.sv",
    "rtl/dbf_align_ram.sv",
    "rtl/dbf_bank_control.sv",
    "rtl/dbf_cic.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_contrib_banks.sv",
    "rtl/dbf_ddc.sv",
    "rtl/dbf_ddc_integrator.sv",
    "rtl/dbf_halfband.sv",
    "rtl/dbf_hb_line.sv",
    "rtl/dbf_hb_tap.sv",
    "rtl/dbf_mac.sv",
    "rtl/dbf_mixer.sv",
    "rtl/dbf_nco.sv",
    "rtl/dbf_ring_path.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_tile.sv",
    "rtl/dbf_tile_config.sv",
    "rtl/dbf_tile_shadow.sv",
    "rtl/dbf_weight_ram.sv",
    "rtl/dbf_ahb_slave.sv",
    "rtl/dbf_apply_control.sv",
    "rtl/dbf_deskew_fifo.sv",
    "rtl/dbf_egress.sv",
    "rtl/dbf_frame_release.sv",
    "rtl/dbf_global_regs.sv",
    "rtl/dbf_mirror.sv",
    "rtl/dbf_pipe.sv",
    "rtl/dbf_pulse_timer.sv",
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_station.sv",
    "rtl/dbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "rtl/models/fakeregfile_64x64.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=bank_switch",
      "+test=chain_head",
      "+test=markers",
      "+test=align",
      "+test=restart",
      "+test=errors",
      "+test=reset_pulse",
      "+test=handshake",
      "+test=bus_error"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "dbf_tile"
  ],
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/dbf_top.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
