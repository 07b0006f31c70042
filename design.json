{
  "top": "cooktown_frac",
  "files": [
    "rtl/cf_pkg.sv",
    "rtl/cf_sync.sv",
    "rtl/cf_reset_sync.sv",
    "rtl/cf_clock_gate.sv",
    "rtl/cf_sram_1r1w_128x64.sv",
    "rtl/cf_sram_1rw_256x64.sv",
    "rtl/cf_sram_1rw_64x256.sv",
    "rtl/cf_intake.sv",
    "rtl/cf_band.sv",
    "rtl/cf_fracture.sv",
    "rtl/cf_binner.sv",
    "rtl/cf_queue.sv",
    "rtl/cf_drain.sv",
    "rtl/cf_lane.sv",
    "rtl/cf_settle.sv",
    "rtl/cf_out.sv",
    "rtl/cf_ring.sv",
    "rtl/cooktown_frac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_ring", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cooktown_frac_tb",
    "files": ["tb/cooktown_frac_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=tall",
      "+test=patterns",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=figures +then=errors",
      "+test=subfields",
      "+test=sweeps",
      "+test=limits +then=front_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cooktown_frac.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "shot_rate_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
