{
  "top": "gmu_lock",
  "files": [
    "rtl/common/gmu_pkg.sv",
    "rtl/common/gmu_sync2.sv",
    "rtl/lock/gmu_lock_pkg.sv",
    "rtl/lock/gmu_lock.sv",
    "rtl/lock/gmu_lock_arbiter.sv",
    "rtl/lock/gmu_lock_bank.sv",
    "rtl/lock/gmu_lock_clear.sv",
    "rtl/lock/gmu_lock_lane.sv",
    "rtl/lock/gmu_lock_map.sv",
    "rtl/lock/gmu_lock_merge.sv",
    "rtl/lock/gmu_lock_queue.sv",
    "rtl/lock/gmu_lock_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gmu_tile_tb",
    "files": [
      "rtl/access/gmu_access.sv",
      "rtl/access/gmu_access_arbiter.sv",
      "rtl/access/gmu_access_claims.sv",
      "rtl/access/gmu_access_first_set.sv",
      "rtl/access/gmu_access_link.sv",
      "rtl/access/gmu_access_picker.sv",
      "rtl/access/gmu_access_request_queue.sv",
      "rtl/access/gmu_access_retry.sv",
      "rtl/access/gmu_access_scrambler.sv",
      "rtl/access/gmu_access_table.sv",
      "rtl/access/gmu_regfile.sv",
      "rtl/tile/gmu_tile_pkg.sv",
      "rtl/tile/gmu_tile.sv",
      "rtl/tile/gmu_tile_arbiter.sv",
      "rtl/tile/gmu_tile_drop_counter.sv",
      "rtl/tile/gmu_tile_fifo.sv",
      "rtl/tile/gmu_tile_memory.sv",
      "rtl/tile/gmu_tile_network.sv",
      "rtl/tile/gmu_tile_registers.sv",
      "rtl/tile/gmu_tile_remote.sv",
      "rtl/tile/gmu_tile_request_switch.sv",
      "rtl/tile/gmu_tile_response_switch.sv",
      "tb/gmu_ref_pkg.sv",
      "tb/gmu_stimulus_pkg.sv",
      "tb/gmu_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_regs",
      "+test=locks",
      "+test=errors",
      "+test=limits",
      "+test=config",
      "+test=remote",
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_lock"
  },
  "spec": "doc/interface.rst",
  "model": "tb/gmu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gmu_lock/setup.tcl",
    "sdc": [
      "constraints/gmu_lock.sdc"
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
