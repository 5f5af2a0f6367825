set core_period 6.8
set mem_period 4.0
