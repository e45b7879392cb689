{
 "top": "twe_chip",
 "files": [
  "rtl/twe_pkg.sv",
  "rtl/twe_bank_xbar.sv",
  "rtl/twe_chip.sv",
  "rtl/twe_clock_buffer.sv",
  "rtl/twe_clock_gate.sv",
  "rtl/twe_clock_mux.sv",
  "rtl/twe_clock_reset.sv",
  "rtl/twe_core.sv",
  "rtl/twe_group_dispatch.sv",
  "rtl/twe_in_fifo.sv",
  "rtl/twe_in_link.sv",
  "rtl/twe_lane.sv",
  "rtl/twe_list_buffer.sv",
  "rtl/twe_list_writer.sv",
  "rtl/twe_node_bank.sv",
  "rtl/twe_open_test.sv",
  "rtl/twe_out_link.sv",
  "rtl/twe_packet_decoder.sv",
  "rtl/twe_regs.sv",
  "rtl/twe_sram_1p.sv",
  "rtl/twe_sram_2p.sv",
  "rtl/twe_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.474,
   "target_ns": 8.474
  },
  {
   "port": "in_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "twe_tb",
  "files": [
   "tb/twe_tb_host.sv",
   "tb/twe_tb_receiver.sv",
   "tb/twe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=banks",
   "+test=resets_core",
   "+test=resets_link",
   "+test=resets_chip",
   "+test=edges",
   "+test=backpressure",
   "+test=registers",
   "+test=link_phase",
   "+test=resets_core +phase_ps=6100 +rounds=6",
   "+test=link_phase +phase_ps=8333 +rounds=6",
   "+test=lanes"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/twe_ref.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/sdc/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}