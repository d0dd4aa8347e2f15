{
  "top": "gldpc_slice",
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
    "rtl/gldpc_sync.sv",
    "rtl/gldpc_reset_sync.sv",
    "rtl/gldpc_clock_gate.sv",
    "rtl/gldpc_clamp.sv",
    "rtl/gldpc_aon_counters.sv",
    "rtl/gldpc_axi_regs.sv",
    "rtl/gldpc_power_seq.sv",
    "rtl/gldpc_port_in.sv",
    "rtl/gldpc_port_out.sv",
    "rtl/gldpc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "axi_aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gldpc_tb",
    "files": [
      "tb/gldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=bist_start +fault_bank=u_llr_bank_3 +fault_kind=stuck1 +fault_addr=12 +fault_bit=40 +fault_run=3 +expect_fail=0008",
      "+test=bist_faults +fault_bank=u_llr_bank_0,u_llr_bank_1,u_llr_bank_2,u_llr_bank_3,u_llr_bank_4,u_llr_bank_5,u_llr_bank_6,u_llr_bank_7,u_msg_bank_0,u_msg_bank_1,u_msg_bank_2,u_msg_bank_3,u_msg_bank_4,u_msg_bank_5,u_msg_bank_6,u_msg_bank_7 +fault_kind=stuck0,stuck1,nowrite,deceptive,stuck0,deceptive,nowrite,deceptive,stuck1,deceptive,cross_port,nowrite,stuck0,nowrite,disturb,port_b_read +fault_addr=3,60,17,33,0,41,48,9,250,1,128,77,64,200,77,128 +fault_bit=0,63,31,7,45,22,58,20,31,0,9,3,8,0,5,17 +expect_fail=bbff",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "gldpc_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/gldpc_slice.tcl",
    "sdc": [
      "constraints/gldpc_slice.func_on.sdc"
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
