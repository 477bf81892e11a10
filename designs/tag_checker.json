{
 "top": "tag_checker",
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
  "rtl/stream_checker.v",
  "rtl/sync_bit.v",
  "rtl/reset_sync.v",
  "rtl/tag_request_arbiter.v",
  "rtl/tag_response_router.v",
  "rtl/descriptor_distributor.v",
  "rtl/completion_merger.v",
  "rtl/register_file.v",
  "rtl/fault_log.v",
  "rtl/tag_checker.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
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
  "top": "tag_checker_tb",
  "files": [
   "model/tag_checker_model.sv",
   "tb/tag_checker_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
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
   "+test=random +seed=1",
   "+test=descriptor_lag"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tag_checker_model.sv",
 "macros": [
  "stream_checker",
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tag_checker/config.mk",
  "sdc": [
   "constraints/tag_checker.sdc"
  ]
 },
 "goal": {
  "figure": "bench_aggregate_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
