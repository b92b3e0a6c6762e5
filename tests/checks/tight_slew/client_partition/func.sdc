source tests/checks/constraints/client_partition/func.sdc
set_max_transition -clock_path 5 [get_clocks core_clk]
