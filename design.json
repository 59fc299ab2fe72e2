{
  "top": "qae",
  "files": [
    "rtl/qae_pkg.sv",
    "rtl/qae_sync.sv",
    "rtl/qae_reset_sync.sv",
    "rtl/qae_clock_gate.sv",
    "rtl/qae_clk_mux.sv",
    "rtl/qae_clk_sel.sv",
    "rtl/qae_ram_rf64x64.sv",
    "rtl/qae_ram_rf128x64.sv",
    "rtl/qae_ram_tag.sv",
    "rtl/qae_ram_bank.sv",
    "rtl/qae_ram_waiter.sv",
    "rtl/qae_cdc_fifo.sv",
    "rtl/qae_dat_fifo.sv",
    "rtl/qae_mesh_if.sv",
    "rtl/qae_regs.sv",
    "rtl/qae_cmd_buf.sv",
    "rtl/qae_ticket.sv",
    "rtl/qae_slot_pipe.sv",
    "rtl/qae_waiter.sv",
    "rtl/qae_own.sv",
    "rtl/qae_core.sv",
    "rtl/qae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pa",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_pb",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_mesh",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_q_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mesh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qae_tb",
    "files": [
      "tb/qae_tb_pkg.sv",
      "tb/qae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.111",
      "+test=forwarding +period_ns=1.111",
      "+test=full_empty +period_ns=1.111",
      "+test=snoop +period_ns=1.111",
      "+test=peer_lap +period_ns=1.111",
      "+test=interleave +period_ns=1.111",
      "+test=reset_q +period_ns=1.111",
      "+test=reset_mesh +period_ns=1.111",
      "+test=reset_reg +period_ns=1.111",
      "+test=clock_switch +period_ns=1.111",
      "+test=registers +period_ns=1.111",
      "+test=random +seed=1 +period_ns=1.111"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qae_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/perf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_resident_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
