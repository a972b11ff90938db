{
 "top": "ouse_acq",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/comb_compress.sv",
  "rtl/comb_energy.sv",
  "rtl/comb_lane.sv",
  "rtl/comb_rotator.sv",
  "rtl/combiner.sv",
  "rtl/corr_store.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_rotator45.sv",
  "rtl/fft_twiddle_mult.sv",
  "rtl/ingest.sv",
  "rtl/ouse_acq.sv",
  "rtl/reset_sync.sv",
  "rtl/result_cdc.sv",
  "rtl/result_cdc_core.sv",
  "rtl/result_cdc_fab.sv",
  "rtl/search.sv",
  "rtl/search_best.sv",
  "rtl/search_list.sv",
  "rtl/seg_fft.sv",
  "rtl/sequencer.sv",
  "rtl/spec_store.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_64x64.sv",
  "rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.109,
   "target_ns": 6.109
  },
  {
   "port": "clk_fab",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "ouse_acq_tb",
  "files": [
   "tb/ouse_acq_tb.sv"
  ],
  "inc": [],
  "defines": {
   "OUSE_REV_1_2": "1"
  },
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=core_reset",
   "+test=fab_reset",
   "+test=reset_min +seed=1",
   "+test=reset_min +seed=2",
   "+test=reset_min +seed=3",
   "+test=config",
   "+test=short_burst",
   "+test=stall",
   "+test=malformed",
   "+test=bubbles +seed=3"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ouse_acq_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/ouse_acq_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_candidate_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
