{
  "top": "otoro_slice",
  "files": [
    "rtl/otoro_pkg.sv",
    "rtl/otoro_clock_gate.sv",
    "rtl/otoro_bank_ram.sv",
    "rtl/otoro_acc_ram.sv",
    "rtl/otoro_context_ram.sv",
    "rtl/otoro_prefix_adder.sv",
    "rtl/otoro_multiplier_tree.sv",
    "rtl/otoro_multiplier.sv",
    "rtl/otoro_alu.sv",
    "rtl/otoro_register_file.sv",
    "rtl/otoro_pe.sv",
    "rtl/otoro_weight_queue.sv",
    "rtl/otoro_bank_unit.sv",
    "rtl/otoro_accumulator.sv",
    "rtl/otoro_context_unit.sv",
    "rtl/otoro_load_port.sv",
    "rtl/otoro_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "otoro_tb",
    "files": [
      "rtl/otoro_axil_regs.sv",
      "rtl/otoro_control.sv",
      "rtl/otoro_credit_counter.sv",
      "rtl/otoro_deskew.sv",
      "rtl/otoro_input_path.sv",
      "rtl/otoro_load_bus.sv",
      "rtl/otoro_loop_sequencer.sv",
      "rtl/otoro_matrix_sequencer.sv",
      "rtl/otoro_output_fifo.sv",
      "rtl/otoro_reset_pipeline.sv",
      "rtl/otoro_reset_sync.sv",
      "rtl/otoro_round_saturate.sv",
      "rtl/otoro_skew.sv",
      "rtl/otoro_cgra.sv",
      "tb/otoro_tb_pkg.sv",
      "tb/tb_axil_master.sv",
      "tb/tb_axis_source.sv",
      "tb/tb_axis_sink.sv",
      "tb/tb_stream_monitor.sv",
      "tb/otoro_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=tiles",
      "+test=passes",
      "+test=backpressure",
      "+test=loop_filter",
      "+test=loop_bank",
      "+test=rst",
      "+test=axil_rst",
      "+test=axil",
      "+test=load",
      "+test=loop_random",
      "+test=loop_short"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/otoro_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otoro_slice/config.mk",
    "sdc": [
      "constraints/otoro_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lineage: from recurrence equations to SYSTARS"
    ]
  }
}
