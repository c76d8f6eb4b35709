{
 "top": "hsb_top",
 "files": [
  "build/eco/vxlan_port2/source/rtl/hsb_clock_gate.v",
  "build/eco/vxlan_port2/source/rtl/hsb_sram_256x128.v",
  "build/eco/vxlan_port2/source/rtl/hsb_byte_shift.v",
  "build/eco/vxlan_port2/source/rtl/hsb_hdr_bank.v",
  "build/eco/vxlan_port2/source/rtl/hsb_lane_sched.v",
  "build/eco/vxlan_port2/source/rtl/hsb_lane_fetch.v",
  "build/eco/vxlan_port2/source/rtl/hsb_lane_walk.v",
  "build/eco/vxlan_port2/source/rtl/hsb_lane_extract.v",
  "build/eco/vxlan_port2/source/rtl/hsb_lane.v",
  "build/eco/vxlan_port2/source/rtl/hsb_result_mux.v",
  "build/eco/vxlan_port2/source/rtl/hsb_slice.v",
  "build/eco/vxlan_port2/source/rtl/hsb_sync.v",
  "build/eco/vxlan_port2/source/rtl/hsb_reset_sync.v",
  "build/eco/vxlan_port2/source/rtl/hsb_sram_128x64.v",
  "build/eco/vxlan_port2/source/rtl/hsb_sram_64x256.v",
  "build/eco/vxlan_port2/source/rtl/hsb_rx_ingress.v",
  "build/eco/vxlan_port2/source/rtl/hsb_outer_parser.v",
  "build/eco/vxlan_port2/source/rtl/hsb_slot_alloc.v",
  "build/eco/vxlan_port2/source/rtl/hsb_write_spine.v",
  "build/eco/vxlan_port2/source/rtl/hsb_desc_queue.v",
  "build/eco/vxlan_port2/source/rtl/hsb_dispatch.v",
  "build/eco/vxlan_port2/source/rtl/hsb_complete.v",
  "build/eco/vxlan_port2/source/rtl/hsb_retire.v",
  "build/eco/vxlan_port2/source/rtl/hsb_apb_regs.v",
  "build/eco/vxlan_port2/source/rtl/hsb_core_regs.v",
  "build/eco/vxlan_port2/source/rtl/hsb_top.v"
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
  "top": "hsb_tb",
  "files": [
   "build/eco/vxlan_port2/source/model/hsb_model_pkg.sv",
   "build/eco/vxlan_port2/source/tb/hsb_packet_pkg.sv",
   "build/eco/vxlan_port2/source/tb/hsb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=smoke",
   "+test=throughput",
   "+test=workload",
   "+test=tcp",
   "+test=malformed",
   "+test=shortframe",
   "+test=credits",
   "+test=drops",
   "+test=reset_core +seed=3 +verilator+rand+reset+2",
   "+test=reset_apb +seed=5 +verilator+rand+reset+2",
   "+test=reset_both +seed=7 +verilator+rand+reset+2",
   "+test=regs"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/vxlan_port2/source/model/hsb_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram7_64x256",
  "hsb_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/hsb_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mpps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
