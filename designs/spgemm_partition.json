{
  "top": "spgemm_partition",
  "files": [
    "rtl/spgemm_pkg.sv",
    "rtl/common/spgemm_bfifo_ram.sv",
    "rtl/common/spgemm_list_ram.sv",
    "rtl/common/spgemm_reset_sync.sv",
    "rtl/common/spgemm_sync.sv",
    "rtl/common/spgemm_ring_station.sv",
    "rtl/partition/spgemm_acc_stream.sv",
    "rtl/partition/spgemm_acc_writer.sv",
    "rtl/partition/spgemm_bf16_mul.sv",
    "rtl/partition/spgemm_dn_rx.sv",
    "rtl/partition/spgemm_fifo.sv",
    "rtl/partition/spgemm_fold.sv",
    "rtl/partition/spgemm_fp32_add.sv",
    "rtl/partition/spgemm_head_queue.sv",
    "rtl/partition/spgemm_lane.sv",
    "rtl/partition/spgemm_mask_stream.sv",
    "rtl/partition/spgemm_merge.sv",
    "rtl/partition/spgemm_part_regs.sv",
    "rtl/partition/spgemm_partition.sv",
    "rtl/partition/spgemm_product_stream.sv",
    "rtl/partition/spgemm_rx_lane.sv",
    "rtl/partition/spgemm_up_tx.sv",
    "rtl/partition/spgemm_walker.sv",
    "models/fakeram_256x128.v",
    "models/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spgemm_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/common/spgemm_clock_gate.sv",
      "rtl/common/spgemm_clock_mux.sv",
      "rtl/top/spgemm_top_pkg.sv",
      "rtl/top/spgemm_axi_ar_slice.sv",
      "rtl/top/spgemm_axi_write_slice.sv",
      "rtl/top/spgemm_brow_coalescer.sv",
      "rtl/top/spgemm_dn_transmitter.sv",
      "rtl/top/spgemm_job_control.sv",
      "rtl/top/spgemm_lane_loader.sv",
      "rtl/top/spgemm_read_issue.sv",
      "rtl/top/spgemm_read_queue.sv",
      "rtl/top/spgemm_read_return.sv",
      "rtl/top/spgemm_result_writer.sv",
      "rtl/top/spgemm_row_sequencer.sv",
      "rtl/top/spgemm_shift_divider.sv",
      "rtl/top/spgemm_top.sv",
      "rtl/top/spgemm_up_receiver.sv",
      "models/ICGx1_ASAP7_75t_R.v",
      "models/AO22x2_ASAP7_75t_R.v",
      "models/INVx2_ASAP7_75t_R.v",
      "tb/spgemm_ref_pkg.sv",
      "tb/spgemm_tb_pkg.sv",
      "tb/spgemm_axi_memory.sv",
      "tb/spgemm_ring_controller.sv",
      "tb/spgemm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=semirings",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tiles"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/spgemm_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spgemm_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
