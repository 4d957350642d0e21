{
  "top": "lane_cluster",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sram_2clk_64x64.v",
    "rtl/common/sram_64x256.v",
    "rtl/common/sync_2ff.v",
    "rtl/cluster/acs_array.v",
    "rtl/cluster/acs_limit.v",
    "rtl/cluster/acs_unit.v",
    "rtl/cluster/best_of_four.v",
    "rtl/cluster/best_state.v",
    "rtl/cluster/branch_metric.v",
    "rtl/cluster/check_node.v",
    "rtl/cluster/lane_cluster.v",
    "rtl/cluster/ldpc_lanes.v",
    "rtl/cluster/q_fifo.v",
    "rtl/cluster/turbo_candidates.v",
    "rtl/cluster/turbo_control.v",
    "rtl/cluster/turbo_extrinsic.v",
    "rtl/cluster/turbo_tail.v",
    "rtl/cluster/viterbi_feed.v",
    "rtl/cluster/viterbi_traceback.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hasp_fec_tb",
    "files": [
      "rtl/bank/barrel_rotator.v",
      "rtl/bank/check_store.v",
      "rtl/bank/message_bank.v",
      "rtl/bank/output_packer.v",
      "rtl/bank/permutation_network.v",
      "rtl/bank/posterior_store.v",
      "rtl/bank/register_fifo.v",
      "rtl/bank/turbo_unload_packer.v",
      "rtl/top/config_decoder.v",
      "rtl/top/hasp_fec.v",
      "rtl/top/input_fifo.v",
      "rtl/top/kernel_sequencer.v",
      "rtl/top/packet_parser.v",
      "rtl/top/seq_column_table.v",
      "rtl/top/seq_ldpc.v",
      "rtl/top/seq_ldpc_prepare.v",
      "rtl/top/seq_output.v",
      "rtl/top/seq_queue.v",
      "rtl/top/seq_turbo.v",
      "rtl/top/seq_viterbi.v",
      "rtl/top/settings_bank.v",
      "rtl/top/stream_slice.v",
      "tb/hasp_fec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=turbo +seed=2",
      "+test=ldpc +seed=3",
      "+test=viterbi +seed=4",
      "+test=packets +seed=5",
      "+test=ldpc_decode +seed=9",
      "+test=modes +seed=10",
      "+test=reset_link +seed=6",
      "+test=reset_core +seed=7 +verilator+rand+reset+1",
      "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=stalls +seed=11",
      "+test=viterbi +seed=1"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/lane_cluster.func.sdc"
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
