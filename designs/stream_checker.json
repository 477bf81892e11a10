{
 "top": "stream_checker",
 "files": [
  "rtl/clock_gate.v",
  "rtl/sram_128x64.v",
  "rtl/regfile_64x64.v",
  "rtl/tag_line_store.v",
  "rtl/stride_predictor.v",
  "rtl/descriptor_queue.v",
  "rtl/stream_input.v",
  "rtl/granule_check.v",
  "rtl/retire_buffer.v",
  "rtl/stream_output.v",
  "rtl/completion_builder.v",
  "rtl/stream_checker.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tag_checker_tb",
  "files": [
   "rtl/sync_bit.v",
   "rtl/reset_sync.v",
   "rtl/tag_request_arbiter.v",
   "rtl/tag_response_router.v",
   "rtl/descriptor_distributor.v",
   "rtl/completion_merger.v",
   "rtl/register_file.v",
   "rtl/fault_log.v",
   "rtl/tag_checker.v",
   "model/tag_checker_model.sv",
   "tb/tag_checker_tb.sv"
  ],
  "inc": [],
  "data": [],
  "timescale": "1ns/1ps",
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=faults",
   "+test=errors",
   "+test=stalls",
   "+test=bursts",
   "+test=fills",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=predictor",
   "+test=registers",
   "+test=random +seed=1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tag_checker_model.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/stream_checker/config.mk",
  "sdc": [
   "constraints/stream_checker.sdc"
  ]
 },
 "goal": {
  "figure": "bench_port_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
