{
  "top": "nitre_ldpc",
  "files": [
    "build/grade-eco/src/rtl/nitre_code_pkg.sv",
    "build/grade-eco/src/rtl/nitre_async_fifo.sv",
    "build/grade-eco/src/rtl/nitre_bin_counter.sv",
    "build/grade-eco/src/rtl/nitre_bin_reader.sv",
    "build/grade-eco/src/rtl/nitre_check_state.sv",
    "build/grade-eco/src/rtl/nitre_clock_gate.sv",
    "build/grade-eco/src/rtl/nitre_config.sv",
    "build/grade-eco/src/rtl/nitre_core.sv",
    "build/grade-eco/src/rtl/nitre_decoder.sv",
    "build/grade-eco/src/rtl/nitre_edge_sign.sv",
    "build/grade-eco/src/rtl/nitre_fabric_if.sv",
    "build/grade-eco/src/rtl/nitre_fabric_input.sv",
    "build/grade-eco/src/rtl/nitre_fabric_output.sv",
    "build/grade-eco/src/rtl/nitre_finish_pass.sv",
    "build/grade-eco/src/rtl/nitre_init_sequencer.sv",
    "build/grade-eco/src/rtl/nitre_lane.sv",
    "build/grade-eco/src/rtl/nitre_lane_array.sv",
    "build/grade-eco/src/rtl/nitre_normalize.sv",
    "build/grade-eco/src/rtl/nitre_layer_sequencer.sv",
    "build/grade-eco/src/rtl/nitre_ldpc.sv",
    "build/grade-eco/src/rtl/nitre_packet_parser.sv",
    "build/grade-eco/src/rtl/nitre_reset_sync.sv",
    "build/grade-eco/src/rtl/nitre_rotate.sv",
    "build/grade-eco/src/rtl/nitre_skid_buffer.sv",
    "build/grade-eco/src/rtl/nitre_slot_scheduler.sv",
    "build/grade-eco/src/rtl/nitre_sram_256x128.sv",
    "build/grade-eco/src/rtl/nitre_sram_256x256.sv",
    "build/grade-eco/src/rtl/nitre_sram_256x64.sv",
    "build/grade-eco/src/rtl/nitre_sram_64x256.sv",
    "build/grade-eco/src/rtl/nitre_sync.sv",
    "build/grade-eco/src/rtl/nitre_syndrome.sv",
    "build/grade-eco/src/rtl/nitre_table_update.sv",
    "build/grade-eco/src/rtl/nitre_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nitre_ldpc_tb",
    "files": [
      "sim/nitre_sram_model.sv",
      "sim/fakeram7_256x256.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram_256x64.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "build/grade-eco/src/tb/nitre_ldpc_tb.sv"
    ],
    "inc": [],
    "defines": {
      "FAB_PERIOD_NS": "1.25"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=escalate +seed=2",
      "+test=config +seed=3",
      "+test=guards +seed=4",
      "+test=backpressure +seed=5",
      "+test=errors +seed=6",
      "+test=dec_reset +seed=7",
      "+test=fab_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=convergence +seed=9",
      "+test=norm_codes +seed=10",
      "+test=norm_steps +seed=11",
      "+test=norm_resets +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nitre_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hard2_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
