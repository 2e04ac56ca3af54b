{
  "top": "nitre_ldpc",
  "files": [
    "rtl/nitre_code_pkg.sv",
    "rtl/nitre_async_fifo.sv",
    "rtl/nitre_bin_counter.sv",
    "rtl/nitre_bin_reader.sv",
    "rtl/nitre_check_state.sv",
    "rtl/nitre_clock_gate.sv",
    "rtl/nitre_config.sv",
    "rtl/nitre_core.sv",
    "rtl/nitre_decoder.sv",
    "rtl/nitre_edge_sign.sv",
    "rtl/nitre_fabric_if.sv",
    "rtl/nitre_fabric_input.sv",
    "rtl/nitre_fabric_output.sv",
    "rtl/nitre_finish_pass.sv",
    "rtl/nitre_init_sequencer.sv",
    "rtl/nitre_lane.sv",
    "rtl/nitre_lane_array.sv",
    "rtl/nitre_layer_sequencer.sv",
    "rtl/nitre_ldpc.sv",
    "rtl/nitre_packet_parser.sv",
    "rtl/nitre_reset_sync.sv",
    "rtl/nitre_rotate.sv",
    "rtl/nitre_skid_buffer.sv",
    "rtl/nitre_slot_scheduler.sv",
    "rtl/nitre_sram_256x128.sv",
    "rtl/nitre_sram_256x256.sv",
    "rtl/nitre_sram_256x64.sv",
    "rtl/nitre_sram_64x256.sv",
    "rtl/nitre_sync.sv",
    "rtl/nitre_syndrome.sv",
    "rtl/nitre_table_update.sv",
    "rtl/nitre_write_path.sv"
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
      "tb/nitre_ldpc_tb.sv"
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
      "+test=table_copy +seed=10",
      "+test=reset_flags +seed=11",
      "+test=soft_pages +seed=12"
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
