{
  "top": "comber_afc",
  "files": [
    "rtl/comber_pkg.sv",
    "rtl/bf.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/comber_afc.sv",
    "rtl/comber_core.sv",
    "rtl/frame_pointer.sv",
    "rtl/host_port.sv",
    "rtl/host_tx.sv",
    "rtl/inbuf.sv",
    "rtl/mac_lane.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pem.sv",
    "rtl/pem_div.sv",
    "rtl/pem_fifo.sv",
    "rtl/pem_mac.sv",
    "rtl/regs.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/seq.sv",
    "rtl/set_reset_flop.sv",
    "rtl/spi_target.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/step_unit.sv",
    "rtl/sub.sv",
    "rtl/sync_bit.sv",
    "rtl/tdm_rx.sv",
    "rtl/xform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "codec_bclk",
      "period_ns": 244.14,
      "target_ns": 244.14
    },
    {
      "port": "link_bclk",
      "period_ns": 244.14,
      "target_ns": 244.14
    },
    {
      "port": "host_bclk",
      "period_ns": 244.14,
      "target_ns": 244.14
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "comber_afc_tb",
    "files": [
      "tb/comber_afc_tb_pkg.sv",
      "tb/tdm_port.sv",
      "tb/spi_controller.sv",
      "tb/comber_afc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=workload",
      "+test=registers",
      "+test=port_resets",
      "+test=core_reset",
      "+test=slip",
      "+test=weights",
      "+test=overrun",
      "+test=framing",
      "+test=test_mode",
      "+test=frozen",
      "+test=adapt"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/comber_afc.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
