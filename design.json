{
  "top": "ste",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/ste_way.sv",
    "rtl/ste_way_bank.sv",
    "rtl/ste_sram_256x128.sv",
    "rtl/ste_sram_256x64.sv",
    "rtl/ste_mbist.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste.sv",
    "rtl/ste_ingress.sv",
    "rtl/ste_hash.sv",
    "rtl/ste_hazard.sv",
    "rtl/ste_issue.sv",
    "rtl/ste_collect.sv",
    "rtl/ste_displace.sv",
    "rtl/ste_scan.sv",
    "rtl/ste_config.sv",
    "rtl/ste_nat.sv",
    "rtl/ste_event.sv",
    "rtl/ste_response.sv",
    "rtl/ste_mbist_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ste_tb",
    "files": [
      "tb/ste_tb_pkg.sv",
      "tb/ste_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=displace",
      "+test=epoch",
      "+test=aging",
      "+test=bulk",
      "+test=config",
      "+test=nat",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault +sram_fault_way0_key4=36:5:1:3 +sram_couple_way0_result5=240:219:63:1 +sram_fault_way1_result0=90:17:1:3 +sram_couple_way1_result3=229:165:40:0 +sram_fault_way2_key1=153:100:1:3 +sram_couple_way2_result4=110:102:0:1 +sram_fault_way3_result1=60:17:1:3 +sram_fault_way3_result2=195:2:1 +sram_fault_nat=231:40:0:2 +sram_couple_nat=156:24:3:0",
      "+test=illegal",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ste_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ste_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ste_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
