{
  "top": "client_partition",
  "files": [
    "rtl/client_partition.sv",
    "rtl/part_*.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_select.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "rx_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "skeena_map_tb",
    "instance": "dut.u_partition0",
    "files": [
      "rtl/skeena_map.sv",
      "rtl/buffer_column.sv",
      "rtl/client_sram.sv",
      "rtl/config_slice.sv",
      "rtl/fill_broadcast.sv",
      "rtl/gmp_*.sv",
      "rtl/read_network.sv",
      "rtl/read_port.sv",
      "rtl/read_scheduler.sv",
      "rtl/register_decoder.sv",
      "rtl/register_port.sv",
      "rtl/register_slice.sv",
      "rtl/request_queue.sv",
      "rtl/reset_pipe.sv",
      "tb/skeena_tb_pkg.sv",
      "tb/skeena_map_tb.sv"
    ],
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/client_partition.tcl",
    "sdc": ["constraints/client_partition/func.sdc"]
  },
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
