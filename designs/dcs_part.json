{
  "top": "dcs_part",
  "files": [
    "rtl/dcs_pkg.sv",
    "rtl/dcs_part.sv",
    "rtl/dcs_stream.sv",
    "rtl/dcs_capture.sv",
    "rtl/dcs_macarray.sv",
    "rtl/dcs_cmac.sv",
    "rtl/dcs_magsq.sv",
    "rtl/dcs_peak.sv",
    "rtl/dcs_passctl.sv",
    "rtl/dcs_residual.sv",
    "rtl/dcs_results.sv",
    "rtl/dcs_sram_256x64.sv",
    "rtl/dcs_sram_128x64.sv",
    "rtl/dcs_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcs_tb",
    "files": [
      "rtl/dcs_top.sv",
      "rtl/dcs_sched.sv",
      "rtl/dcs_solver.sv",
      "rtl/dcs_regport.sv",
      "rtl/dcs_regfile.sv",
      "rtl/dcs_sync.sv",
      "tb/dcs_tb_host.sv",
      "tb/dcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload +mask=85",
      "+test=spacing",
      "+test=cases +cases=strong,fullscale,nominal,phase_in@1,phase_out@1,phase_in@2,phase_out@2",
      "+test=cases +cases=lag_m32,lag_p32,lag_p316,zero_obs,edge_l20",
      "+test=hold",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=uneven",
      "+test=reset_strobe",
      "+test=rate",
      "+test=weak"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/dcs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcs_part/config.mk",
    "sdc": [
      "flow/sdc/dcs_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_branch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
