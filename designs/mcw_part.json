{
  "top": "mcw_part",
  "files": [
    "rtl/mcw_clock_gate.sv",
    "rtl/mcw_sync.sv",
    "rtl/mcw_ram_cell.sv",
    "rtl/mcw_ram_group.sv",
    "rtl/mcw_rf_epoch.sv",
    "rtl/mcw_rf_free.sv",
    "rtl/mcw_part_bist.sv",
    "rtl/mcw_part_desc_queue.sv",
    "rtl/mcw_part_free_list.sv",
    "rtl/mcw_part_inflight.sv",
    "rtl/mcw_part_ingress.sv",
    "rtl/mcw_part_read.sv",
    "rtl/mcw_part_regs.sv",
    "rtl/mcw_part_replicator.sv",
    "rtl/mcw_part_scanner.sv",
    "rtl/mcw_part_steer.sv",
    "rtl/mcw_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcw_tb",
    "files": [
      "rtl/mcw_reset_sync.sv",
      "rtl/mcw_top_arbiter.sv",
      "rtl/mcw_top_crossbar.sv",
      "rtl/mcw_top_epoch.sv",
      "rtl/mcw_top_max4.sv",
      "rtl/mcw_top_reg_core.sv",
      "rtl/mcw_top_reg_mgmt.sv",
      "rtl/mcw_top_reset.sv",
      "rtl/mcw_top_skid.sv",
      "rtl/mcw_top_watermark.sv",
      "rtl/mcw_top.sv",
      "model/mcw_model.sv",
      "tb/mcw_reader.sv",
      "tb/mcw_reg_master.sv",
      "tb/mcw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +regfile_fault_macro=u_part0.u_free_b0.u_macro +regfile_fault_word=37 +regfile_fault_bit=19 +regfile_fault_value=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mcw_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcw_part.mk",
    "sdc": [
      "constraints/mcw_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
