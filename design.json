{
  "top": "sharda_rhe",
  "files": [
    "rtl/rhe_icg.sv",
    "rtl/rhe_sync.sv",
    "rtl/rhe_rst_sync.sv",
    "rtl/rhe_bist_cmp.sv",
    "rtl/rhe_sram_sp.sv",
    "rtl/rhe_sram_2p.sv",
    "rtl/rhe_cmd.sv",
    "rtl/rhe_lock.sv",
    "rtl/rhe_bkt.sv",
    "rtl/rhe_redir.sv",
    "rtl/rhe_trk.sv",
    "rtl/rhe_copy.sv",
    "rtl/rhe_dram.sv",
    "rtl/rhe_apb.sv",
    "rtl/rhe_mbist.sv",
    "rtl/sharda_rhe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sharda_rhe_tb",
    "files": [
      "tb/sharda_rhe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +dram=ooo",
      "+test=lock",
      "+test=cache",
      "+test=limits",
      "+test=reset +verilator+rand+reset+2",
      "+test=apb",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=fakeram7_64x28 +sram_fault_word=37 +sram_couple=fakeram7_256x32 +sram_couple_word=100",
      "+test=review",
      "+test=repairs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rhe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
