{
  "top": "skeena_map",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "rx_clk0", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "rx_clk1", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "rx_clk2", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "rx_clk3", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "skeena_map_tb",
    "files": ["tb/skeena_tb_pkg.sv", "tb/skeena_map_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=slow_clients",
      "+test=tables",
      "+test=one_lane",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_all",
      "+test=frame_pulse",
      "+test=table_change",
      "+test=registers",
      "+test=swap_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["fakeregfile_128x64", "client_partition"],
  "platform": "asap7",
  "flow": {
    "config": "flow/skeena_map.tcl",
    "sdc": ["constraints/skeena_map/func.sdc"]
  },
  "goal": {"figure": "bench_fc800_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
