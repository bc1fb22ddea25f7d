{
  "top": "peregrine_fpi",
  "files": [
    "rtl/fpi_pkg.sv",
    "rtl/cells/fpi_clock_buffer.sv",
    "rtl/cells/fpi_clock_gate.sv",
    "rtl/cells/fpi_clock_mux.sv",
    "rtl/cells/fpi_delay_match.sv",
    "rtl/cells/fpi_reset_sync.sv",
    "rtl/cells/fpi_sync.sv",
    "rtl/lane/fpi_booth_rows.sv",
    "rtl/lane/fpi_branch.sv",
    "rtl/lane/fpi_coef_bank.sv",
    "rtl/lane/fpi_csa_tree.sv",
    "rtl/lane/fpi_lane.sv",
    "rtl/lane/fpi_prefix_adder.sv",
    "rtl/lane/fpi_trim.sv",
    "rtl/top/fpi_bank_select.sv",
    "rtl/top/fpi_buffer_read.sv",
    "rtl/top/fpi_buffer_write.sv",
    "build/eco2/src/rtl/top/fpi_clock_reset.sv",
    "rtl/top/fpi_crc32_256.sv",
    "rtl/top/fpi_ctrl_port.sv",
    "rtl/top/fpi_dac_row.sv",
    "rtl/top/fpi_deframer.sv",
    "rtl/top/fpi_exchange.sv",
    "rtl/top/fpi_gearbox.sv",
    "rtl/top/fpi_latency_buffer.sv",
    "rtl/top/fpi_pcs_input.sv",
    "build/eco2/src/rtl/top/fpi_regs.sv",
    "build/eco2/src/rtl/top/fpi_skew_loop.sv",
    "rtl/top/fpi_sram_128x64.sv",
    "build/eco2/src/rtl/top/peregrine_fpi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.887784,
      "target_ns": 0.887784
    },
    {
      "port": "clk_pcs",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_ctrl",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pcs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peregrine_fpi_tb",
    "files": [
      "build/eco2/src/tb/fpi_tb_pkg.sv",
      "build/eco2/src/tb/peregrine_fpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vectors +case=workload,crc_errors,frame_errors,underrun",
      "+test=vectors +case=lanes,overflow,bank_swap,skew",
      "+test=frames +seed=2",
      "+test=buffer +seed=3",
      "+test=bank +seed=4",
      "+test=skew_preset +seed=5",
      "+test=reset_buffer +seed=6",
      "+test=reset_traffic +seed=7",
      "+test=sweep_ctrl +seed=8",
      "+test=sweep_pcs +seed=9",
      "+test=reset_cross +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/fpi_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fpi_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/peregrine_fpi/config.mk",
    "sdc": [
      "constraints/peregrine_fpi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
