{
  "top": "lwaftr_bank",
  "files": [
    "rtl/lwaftr_pkg.sv",
    "rtl/lwaftr_secded128_enc.sv",
    "rtl/lwaftr_secded128_fix.sv",
    "rtl/lwaftr_sram_256x128.sv",
    "rtl/lwaftr_bank_replica.sv",
    "rtl/lwaftr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lwaftr_tb",
    "files": [
      "rtl/lwaftr_h3_pkg.sv",
      "rtl/lwaftr_hash.sv",
      "rtl/lwaftr_secded39_enc.sv",
      "rtl/lwaftr_secded39_fix.sv",
      "rtl/lwaftr_sram_2048x39.sv",
      "rtl/lwaftr_regfile_64x64.sv",
      "rtl/lwaftr_portset.sv",
      "rtl/lwaftr_ingress.sv",
      "rtl/lwaftr_merge.sv",
      "rtl/lwaftr_prefix.sv",
      "rtl/lwaftr_shadow.sv",
      "rtl/lwaftr_cfg_rx.sv",
      "rtl/lwaftr_cfg_tx.sv",
      "rtl/lwaftr_search.sv",
      "rtl/lwaftr_settle.sv",
      "rtl/lwaftr_engine.sv",
      "rtl/lwaftr_top.sv",
      "tb/lwaftr_ref_pkg.sv",
      "tb/lwaftr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=lookup",
      "+test=cuckoo",
      "+test=commit",
      "+test=ecc",
      "+test=sweep",
      "+test=shadow_ecc +fakeram7_2048x39_stuck0=084,0001000000,0001000000 +fakeram7_2048x39_stuck1=109,0200000000,0200000000 +fakeram7_2048x39_stuck2=18c,0000040000,0000040000 +fakeram7_2048x39_stuck3=212,0003000000,0003000000 +fakeram7_2048x39_stuck4=294,0002000001,0000000000 +fakeram7_2048x39_stuck5=5b8,1000000000,1000000000",
      "+test=config",
      "+test=reset",
      "+test=workload"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lwaftr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/lwaftr_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
