set core_period 6.65
set mem_period 4.0
