{
  "top": "gldpc_core",
  "files": [
    "rtl/gldpc_pkg.sv",
    "rtl/gldpc_core.sv",
    "rtl/gldpc_loader.sv",
    "rtl/gldpc_scheduler.sv",
    "rtl/gldpc_datapath.sv",
    "rtl/gldpc_dp_syndrome.sv",
    "rtl/gldpc_spc_proc.sv",
    "rtl/gldpc_ham_proc.sv",
    "rtl/gldpc_output.sv",
    "rtl/gldpc_memories.sv",
    "rtl/gldpc_llr_ram.sv",
    "rtl/gldpc_msg_ram.sv",
    "rtl/gldpc_bist.sv",
    "rtl/gldpc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "gldpc_tb",
    "files": [
      "rtl/gldpc_sync.sv",
      "rtl/gldpc_reset_sync.sv",
      "rtl/gldpc_clamp.sv",
      "rtl/gldpc_aon_counters.sv",
      "rtl/gldpc_axi_regs.sv",
      "rtl/gldpc_power_seq.sv",
      "rtl/gldpc_port_in.sv",
      "rtl/gldpc_port_out.sv",
      "rtl/gldpc_slice.sv",
      "tb/gldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_core",
    "plusargs": [
      "+test=workload",
      "+test=streaming",
      "+test=early_stop",
      "+test=backpressure +seed=1",
      "+test=resets +seed=1",
      "+test=power",
      "+test=rail",
      "+test=midload",
      "+test=config",
      "+test=bist",
      "+test=bist_faults +fault_bank=u_llr_bank_5,u_msg_bank_5,u_msg_bank_6,u_msg_bank_7,u_msg_bank_2 +fault_kind=deceptive,nowrite,disturb,port_b_read,cross_port +fault_addr=41,200,77,128,128 +fault_bit=22,0,5,17,9 +expect_fail=a020",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/gldpc_core.tcl",
    "sdc": [
      "constraints/gldpc_core.func_on.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
