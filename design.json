{
  "top": "wcb_top",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb_ahb_slave.sv",
    "rtl/wcb_bank.sv",
    "rtl/wcb_bank_arbiter.sv",
    "rtl/wcb_bank_control.sv",
    "rtl/wcb_bank_credits.sv",
    "rtl/wcb_bank_drain_output.sv",
    "rtl/wcb_bank_ingress.sv",
    "rtl/wcb_bank_merge_stage.sv",
    "rtl/wcb_bank_request_queue.sv",
    "rtl/wcb_bank_sweep.sv",
    "rtl/wcb_bank_tag_stage.sv",
    "rtl/wcb_bank_writeback.sv",
    "rtl/wcb_bist_ctrl.sv",
    "rtl/wcb_bist_engine.sv",
    "rtl/wcb_bist_port.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_core_regs.sv",
    "rtl/wcb_crc32c.sv",
    "rtl/wcb_ctrl.sv",
    "rtl/wcb_drain_merge.sv",
    "rtl/wcb_drain_queue.sv",
    "rtl/wcb_drain_sequencer.sv",
    "rtl/wcb_fifo.sv",
    "rtl/wcb_handshake.sv",
    "rtl/wcb_host_if.sv",
    "rtl/wcb_media_write.sv",
    "rtl/wcb_order_fifo.sv",
    "rtl/wcb_readback.sv",
    "rtl/wcb_request_fifo.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_seal_collect.sv",
    "rtl/wcb_sram.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_top.sv",
    "rtl/wcb_verify_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "tb/wcb_tb_pkg.sv",
      "tb/wcb_tb_ahb.sv",
      "tb/wcb_tb_media.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=same_line",
      "+test=conflict",
      "+test=sweep",
      "+test=replay",
      "+test=stalls",
      "+test=core_reset +sram_init=random",
      "+test=fab_reset",
      "+test=resets +sram_init=random",
      "+test=ahb",
      "+test=bist",
      "+test=bist_fault +sram_stuck=u_bank0.u_mask_ram:5,u_bank1.u_tag_ram:5,u_bank2.u_data_ram1:5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcb_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "wcb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/wcb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Walczak and Stępień, Dyskretne modelowanie rejestrów LFSR, section 3, Uogólniony dyskretny model generatora",
      "Report on the switching generator in Verilog HDL, section Modelo matemático de LFSR"
    ]
  }
}
