set core_period 7.4
set mem_period 6.2
