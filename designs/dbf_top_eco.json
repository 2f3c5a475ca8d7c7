{
  "top": "dbf_top",
  "files": [
    "build/eco/rtl/dbf_pkg.sv",
    "build/eco/rtl/dbf_tables_pkg.sv",
    "build/eco/rtl/dbf_align.sv",
    "build/eco/rtl/dbf_align_ram.sv",
    "build/eco/rtl/dbf_bank_control.sv",
    "build/eco/rtl/dbf_cic.sv",
    "build/eco/rtl/dbf_clock_gate.sv",
    "build/eco/rtl/dbf_contrib_banks.sv",
    "build/eco/rtl/dbf_ddc.sv",
    "build/eco/rtl/dbf_ddc_integrator.sv",
    "build/eco/rtl/dbf_halfband.sv",
    "build/eco/rtl/dbf_hb_line.sv",
    "build/eco/rtl/dbf_hb_tap.sv",
    "build/eco/rtl/dbf_mac.sv",
    "build/eco/rtl/dbf_mixer.sv",
    "build/eco/rtl/dbf_nco.sv",
    "build/eco/rtl/dbf_ring_path.sv",
    "build/eco/rtl/dbf_sync.sv",
    "build/eco/rtl/dbf_tile.sv",
    "build/eco/rtl/dbf_tile_config.sv",
    "build/eco/rtl/dbf_tile_shadow.sv",
    "build/eco/rtl/dbf_weight_ram.sv",
    "build/eco/rtl/dbf_ahb_slave.sv",
    "build/eco/rtl/dbf_apply_control.sv",
    "build/eco/rtl/dbf_deskew_fifo.sv",
    "build/eco/rtl/dbf_egress.sv",
    "build/eco/rtl/dbf_frame_release.sv",
    "build/eco/rtl/dbf_global_regs.sv",
    "build/eco/rtl/dbf_mirror.sv",
    "build/eco/rtl/dbf_pipe.sv",
    "build/eco/rtl/dbf_pulse_timer.sv",
    "build/eco/rtl/dbf_reset_sync.sv",
    "build/eco/rtl/dbf_station.sv",
    "build/eco/rtl/dbf_top.sv"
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
      "tests/cases/release_1.3"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/release_1.3",
      "+test=reset_sample +cases=tests/cases/release_1.3",
      "+test=reset_fabric +cases=tests/cases/release_1.3",
      "+test=bank_switch +cases=tests/cases/release_1.3",
      "+test=chain_head +cases=tests/cases/release_1.3",
      "+test=markers +cases=tests/cases/release_1.3",
      "+test=align +cases=tests/cases/release_1.3",
      "+test=restart +cases=tests/cases/release_1.3",
      "+test=errors +cases=tests/cases/release_1.3",
      "+test=reset_pulse +cases=tests/cases/release_1.3",
      "+test=handshake +cases=tests/cases/release_1.3",
      "+test=bus_error +cases=tests/cases/release_1.3"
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
