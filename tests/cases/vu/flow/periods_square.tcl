set core_period 7.0
set mem_period 5.7
