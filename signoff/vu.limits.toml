kind = "block"
kit = "ihp-sg13g2"
cells = 33000

[timing]
max_delay_ns = 7.0
max_slew_ns = 0.8

[[timing.clock]]
name = "clk_core"
period_ns = 7.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_mem"
period_ns = 5.7
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
reason = "each domain's reset is asserted asynchronously and released through its own vu_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_gray", "*_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code, from registers that share no flop with the binary counts"

[[crossing]]
scheme = "synchroniser"
from = ["link.core_request", "link.core_acknowledge", "link.mem_request", "link.mem_acknowledge"]
reason = "reset handshake between the domains"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.storage"]
reason = "FIFO words are read only behind the synchronised write pointer"
