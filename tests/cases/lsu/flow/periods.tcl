set vu_period 9.5
set mem_period 5.7
