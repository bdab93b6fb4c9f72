{
  "top": "evb_slice",
  "files": [
    "build/rate/src/rtl/evb_pkg.sv",
    "build/rate/src/rtl/evb_sram_256x64.sv",
    "build/rate/src/rtl/evb_sram_256x32.sv",
    "build/rate/src/rtl/evb_clock_gate.sv",
    "build/rate/src/rtl/evb_sync.sv",
    "build/rate/src/rtl/evb_reset_sync.sv",
    "build/rate/src/rtl/evb_ecc_encode.sv",
    "build/rate/src/rtl/evb_ecc_decode.sv",
    "build/rate/src/rtl/evb_crc32_64.sv",
    "build/rate/src/rtl/evb_pair_store.sv",
    "build/rate/src/rtl/evb_ingress_parser.sv",
    "build/rate/src/rtl/evb_ingress_buffer.sv",
    "build/rate/src/rtl/evb_slot_tx.sv",
    "build/rate/src/rtl/evb_bist_collar.sv",
    "build/rate/src/rtl/evb_context_table.sv",
    "build/rate/src/rtl/evb_reassembly_buffer.sv",
    "build/rate/src/rtl/evb_emitter.sv",
    "build/rate/src/rtl/evb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evb_tb",
    "files": [
      "build/rate/src/rtl/evb_sram_256x48.sv",
      "build/rate/src/rtl/evb_shifter.sv",
      "build/rate/src/rtl/evb_slot_seq.sv",
      "build/rate/src/rtl/evb_trigger_record.sv",
      "build/rate/src/rtl/evb_monitor.sv",
      "build/rate/src/rtl/evb_reg_port.sv",
      "build/rate/src/rtl/evb_bist_ctrl.sv",
      "build/rate/src/rtl/evb_top.sv",
      "build/rate/src/tb/evb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=lag",
      "+test=lengths",
      "+test=wrap",
      "+test=header_bits",
      "+test=resets",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=bist",
      "+test=review_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rate/src/model/evb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_layout.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
