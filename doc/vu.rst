Vector unit
===========

The vector unit ``vu`` is the first test block of Burnish. It executes one
command at a time on ``LANES`` lanes of 32-bit elements. Every lane holds a
pipelined 16 x 16 multiply and 32-bit add and a register file of 256 elements
in one RM_IHPSG13_1P_256x32_c2_bm_bist SRAM. The issue logic broadcasts the
register addresses, an immediate operand and the write controls to every lane,
and a slide network lets each lane take the element of another lane. Vector
loads and stores move one ``MEM_WIDTH``-bit row per beat between the lanes and
a memory side that runs on its own clock, through asynchronous FIFOs. The RTL
lies in ``tests/cases/vu/rtl`` and the testbench in ``tests/cases/vu/tb``.

Parameters
----------

=============== ========= ======= =====================================
Parameter       Full size Reduced Rule
=============== ========= ======= =====================================
LANES           8         2       power of two, 2 to 16
MEM_WIDTH       256       64      must equal 32 x LANES (the default)
FIFO_DEPTH_LOG2 2         1       1 or more
DROP_LANE       -1        -1      -1, or the lane of the netlist drop
=============== ========= ======= =====================================

The defaults of ``vu`` are the full size. The reduced configuration is the
wrapper ``vu_small``, which has the same ports at the reduced widths and sets
the parameters of one ``vu`` instance.

Ports
-----

Widths are given for the full size. ``L`` stands for LANES.

================ ===== ========= ========= ==========================================
Port             Width Direction Clock     Function
================ ===== ========= ========= ==========================================
clk_core         1     in                  core clock
rst_core_n       1     in        async     core reset, active low
clk_mem          1     in                  memory clock
rst_mem_n        1     in        async     memory-side reset, active low
cmd_valid        1     in        clk_core  command offered
cmd_ready        1     out       clk_core  command taken when both are high
cmd_word         44    in        clk_core  command, 36 + L bits
rsp_valid        1     out       clk_core  response offered
rsp_ready        1     in        clk_core  response taken when both are high
rsp_data         32    out       clk_core  result or beat count
rsp_error        1     out       clk_core  command failed
mem_req_valid    1     out       clk_mem   request offered
mem_req_ready    1     in        clk_mem   request taken when both are high
mem_req_write    1     out       clk_mem   1 for a store, 0 for a read
mem_req_addr     16    out       clk_mem   row address
mem_req_mask     8     out       clk_mem   lanes of the row, one bit per lane
mem_req_data     256   out       clk_mem   store data, lane i in bits 32i+31 to 32i
mem_load_valid   1     in        clk_mem   read beat offered
mem_load_ready   1     out       clk_mem   read beat taken when both are high
mem_load_data    256   in        clk_mem   read data, lane i in bits 32i+31 to 32i
================ ===== ========= ========= ==========================================

The ``cmd_`` and ``rsp_`` ports are placed on the north edge and the ``mem_``
ports on the west edge.

Commands
--------

A command is taken when ``cmd_valid`` and ``cmd_ready`` are high at a rising
edge of ``clk_core``. Exactly one response follows each command, in order, and
``cmd_ready`` stays low from the taken command until its response has been
taken. ``rsp_valid``, ``rsp_data`` and ``rsp_error`` stay unchanged until the
response is taken, unless ``rst_core_n`` asserts. The command word has these
fields:

=========== ==================== ==========================================
Field       Bits                 Use
=========== ==================== ==========================================
opcode      35+L to 32+L         operation
d           31+L to 24+L         destination register, first register of a load
a           23+L to 16+L         source register, first register of a store
value       15+L to L            immediate, register b, lane, slide amount or address
mask        L-1 to 0             lanes that are written or summed
=========== ==================== ==========================================

Register numbers and addresses wrap (modulo 256 and 65536). Lanes whose mask
bit is low keep their registers.

====== ====== ============================================================== ==========
Opcode Name   Effect in every lane i of the mask                             rsp_data
====== ====== ============================================================== ==========
0      MAC    d = a[15:0] x b[15:0] + d, with b the register named by value  0
1      MACI   d = a[15:0] x value + d                                        0
2      MOVI   d = value, zero-extended                                       0
3      SLIDE  d of lane i = a of lane (i + value) mod L                      0
4      READ   no write                                                       a of lane value mod L
5      SUM    no write                                                       sum of a over the mask
6      LOAD   d + k = row value + k, for k from 0 to a[2:0]                  beats done
7      STORE  row value + k = a + k, for k from 0 to d[2:0]                  beats done
8-15          none, and rsp_error is set                                     0
====== ====== ============================================================== ==========

All sums are modulo 2\ :sup:`32`. A slide amount of 1 moves every element one
lane down, and an amount of L - 1 one lane up. ``rsp_error`` is set only for
opcodes 8 to 15 and for a load or store that found the memory link down, as
described under resets.

Lane pipeline
-------------

The issue logic registers the SRAM address, enables and write mask of every
lane, so the SRAM pins are driven from flops. These flops and the lane's
write-data register have no asynchronous reset (see Clocks and resets). Read data are captured into the
operand registers of the lane in the cycle after the access, with no logic
between the SRAM output and those registers. The multiply-add then takes two
stages. The first forms the two 16 x 8 partial products of ``a[15:0]`` with the
low and high bytes of ``b`` and registers them together with the addend. The
second adds the three terms into the write-data register, which also takes the
slide result, a load beat or the immediate through a 4-to-1 multiplexer. The
lane sum is a registered tree of L - 1 adders with log2(L) stages.

The response is offered a fixed number of edges after the edge that takes the
command (0 means in the next cycle):

========= ===================== ============================================
Command   Edges to rsp_valid    Register file accesses
========= ===================== ============================================
MAC, MACI 7                     reads a, b, d, then writes d
MOVI      1                     writes d
SLIDE     4                     reads a, then writes d
READ      4                     reads a
SUM       4 + log2(L)           reads a
8-15      0                     none
========= ===================== ============================================

The write of d happens in the first cycle of ``rsp_valid``, and the next
command cannot reach the SRAM before the following cycle, so no command sees
a stale register.

A load issues one read request per beat as soon as the request FIFO has room,
and writes each beat into its register in the order the beats return, in the
cycle after the beat reaches the head of the load FIFO. A store
reads one register per beat and places the row and its request into the store
and request FIFOs in the same cycle, so a store takes at least four cycles a
beat. A store is answered once its last beat is in the FIFO.

Memory side
-----------

Requests leave in the order the core made them. A store request carries its
row on ``mem_req_data`` and writes only the lanes set in ``mem_req_mask``. A
read carries the command's mask, and the memory returns the whole row. The
memory must return exactly one beat for each read request, in request order.
A reset of the memory side (``rst_mem_n``) is taken to reset the memory too,
so no beat is owed after it. The memory side counts the reads it is owed and
stops offering reads when that count reaches 2\ :sup:`FIFO_DEPTH_LOG2+2` - 1.

Once offered, a request stays on the port until it is taken, unless the link
goes down, in which case ``mem_req_valid`` falls without a transfer.

Clocks and resets
-----------------

``clk_core`` and ``clk_mem`` are independent. Each reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. A reset pulse needs only the least width that the kit's flops allow on
their reset pin, and no clock edge has to fall inside it, because the
synchronized reset stays low until the second edge of its clock after the
release. While a domain is in reset its ports take nothing: ``cmd_ready``,
``rsp_valid``, ``mem_req_valid`` and ``mem_load_ready`` are low.
``mem_load_ready`` rises no earlier than the third edge of ``clk_mem`` after
the reset is released, and ``cmd_ready`` no earlier than the fourth edge of
``clk_core``, because the issue logic leaves its clear two edges after the
synchronized reset ends.

The two domains share a link state. Each side raises a request when its own
reset asserts, and the other side answers with an acknowledge that follows
that request. A request is cleared when its acknowledge has been seen, and the
acknowledge falls after the request does, so each reset ends in a full
four-phase handshake whatever the clock ratio. A side that is reset again
while the other side still acknowledges its earlier request takes that
acknowledge for the new one. The other side, which has not been live since
the earlier request, may then never see the new request, and the link can be
back sooner than the least time below. A side is live while its own
request and acknowledge are low, it sees no request of the other side, and it
has seen the acknowledge of its own last request fall. After that it ignores
the other side's acknowledge. A side that is reset in the middle of the
other's handshake acknowledges the same request a second time, and this late
acknowledge must not take the link down on one side only. While a side is not
live, its FIFO pointers are held at zero, so both sides start again from empty
FIFOs when the handshake ends.

The link is back, with both sides live, no sooner than 9 cycles of the clock
whose reset was released later plus 2 cycles of the other clock, unless a
side was reset again while the other side still acknowledged its earlier
request, and no later than 12 cycles of the slower clock plus 9 of the
faster, counted from the later release. The figures follow from the crossing table. The synchronized
reset ends one to three cycles after the release, which can be after the later
release for the side that was released first. The other side's acknowledge
rises at most three of its cycles after the request does, or after its own
synchronized reset ends where it was reset as well, so at most six of its
cycles after the later release. It crosses four flops and clears the request
at the fifth edge. The cleared request crosses two flops and clears the
acknowledge at the third edge of the other clock, and that fall crosses four
flops back. This gives at most 12 cycles of the side's own clock plus 9 of the
other for each side's handshake, whichever side was released first. A
testbench with ideal flops sees these figures. In silicon a crossing whose
input changes inside a flop's setup window can take one cycle more.

The crossings are listed below. A request goes through two flops and the FIFO
pointers through four, so a side sees the other's reset request no later than
any pointer that the reset changed, and it stops using the FIFO before a
pointer in transit can be read. Acknowledges also go through four flops, so a
handshake cannot finish before the flushed pointers have arrived. The request
is set by the reset itself and the write pointer is cleared at the next edge
of its clock, so this holds while every crossing path is shorter than the
shorter of the two periods, which the constraints bound. It also needs the
clocks to keep their ratio within a handshake. Where a write side's clock is
slow through its reset and then runs six edges or more between two edges of
the other clock, the reader's handshake can end before the cleared write
pointer has arrived, and an entry from before the reset is read. The link
model of the load-store unit, whose crossing modules are these, finds this
case and passes while neither clock runs more than five edges between two of
the other (Load-store unit, section Link model).

================================ =========== ========== =====
Signal                           From        To         Flops
================================ =========== ========== =====
core reset request               clk_core    clk_mem    2
memory reset request             clk_mem     clk_core   2
core acknowledge                 clk_core    clk_mem    4
memory acknowledge               clk_mem     clk_core   4
request and store write pointers clk_core    clk_mem    4
load read pointer                clk_core    clk_mem    4
load write pointer               clk_mem     clk_core   4
request and store read pointers  clk_mem     clk_core   4
FIFO storage (data)              write clock read clock none
================================ =========== ========== =====

The FIFO storage is written in the clock of the writer and read through a
multiplexer addressed by the reader's pointer, whose Gray-coded copy in the
writer's domain keeps the entry stable until it has been read. An entry is
written one cycle after its push, from registers that hold its enable, address
and word, and the writer's Gray pointer follows its binary count by that cycle,
so the reader never sees an entry before it is written. The reader keeps its
pointer in Gray code alone. Only Gray-coded registers cross, and no binary
flop shares a bit with them.

A reset of one domain alone has these effects:

============================= ================================== ==================================
Item                          rst_core_n alone                   rst_mem_n alone
============================= ================================== ==================================
command in progress           dropped without a response         a load or store ends with rsp_error
register file                 kept, except the destination       kept, except as stated for a load
                              registers of the dropped command,
                              which are undefined
other commands                taken again after the reset        taken as usual
FIFO contents                 discarded on both sides            discarded on both sides
reads owed by the memory      taken and dropped by the memory    none, the memory is reset too
                              side as they arrive
memory port                   a request on offer is withdrawn    idle during the reset
============================= ================================== ==================================

A load or store that finds the link down, or sees it fall, ends at the first
``clk_core`` edge at which the core side sees the link down, so ``rsp_valid``
rises in the next cycle, with ``rsp_error`` high and the number of beats done
in ``rsp_data``. A load whose last beat is written at that edge ends without
error. A store looks at the link in every cycle, not only when it
places a beat. For a load,
registers d to d + rsp_data - 1 hold their beats and the others are unchanged.
For a store, the beats counted in ``rsp_data`` were placed in the store FIFO
and may or may not reach the memory, and the others were never sent. A load or
store taken while the link is down fails with ``rsp_data`` zero, so no command
waits on the memory side for longer than the link takes to fall. Data placed in
the FIFOs is discarded when the link falls, and the core domain notices a reset
of the memory side two to three core cycles after it asserts, so a store that
was answered without error in those cycles can still be lost. Any beat that
arrives while the link is down is taken and dropped.

The register file and the FIFO storage have no reset. The issue logic drives
the register file's enables, write mask and address, and it is cleared by a
copy of the core reset that is synchronized on assertion as well as on
release (two ``clk_core`` flops without reset). These pins, and every flop
whose output reaches them through logic, therefore change only at clock
edges and take no reset that changes between edges. The issue logic sees a
core reset two or three edges after it asserts, and the ports close at once
on the asynchronous reset. In those edges the command in progress runs on
and can write no register other than its own destination. The issue logic
writes a register only for a command that the port took. One flop samples
``cmd_valid`` and ``cmd_ready`` at the edge that starts a command and gates
its write enables, never the address, so a reset that asserts near that edge
cannot mix address bits. A
load writes each beat in the cycle after the beat reached the head of the
load FIFO, so its write enable does not follow the FIFO's pointers, which the
reset clears at once. The lanes' write-data registers have no reset and can
take any value in those edges, and that value can reach only the destination
of the dropped command.

A FIFO's write enable is cleared synchronously by the domain's synchronized
reset, and its address and data flops are not reset. A write that these flops
hold when a reset asserts takes place whole at the next edge, and no write
follows it. A FIFO's write pointer is cleared at that edge too, so an entry
that the reader may still take is never written again.

Size
----

The counts come from ORFS synthesis alone, with the flow's own settings for
ihp-sg13g2 plus ``SYNTH_HDL_FRONTEND = slang``, ``ABC_AREA = 1`` and
``REMOVE_ABC_BUFFERS = 1``. The buffers that ABC inserts are removed at the
floorplan by that last setting, so they are left out of the count. The script
``tests/cases/vu/synth_count.sh full small lane`` writes a throwaway
configuration under ``build/vu_rtl`` and prints the counts from
``synth_stat.txt``. The counts below are from a run on commit 57b3e2e.

============= ================= ======= ======= =====
Design        Cells w/o buffers Buffers Flops   SRAMs
============= ================= ======= ======= =====
one lane      2,290             104     192     1
full size     33,663            9,136   4,706   8
reduced       7,497             414     1,068   2
============= ================= ======= ======= =====

The shared logic is what remains after the lanes: 33,663 - 8 x 2,290 = 15,343
cells at full size and 7,497 - 2 x 2,290 = 2,917 reduced. Most of it is the two
MEM_WIDTH-bit FIFOs, whose storage flops, write enables and read multiplexers
scale with MEM_WIDTH x 2\ :sup:`FIFO_DEPTH_LOG2`. The slide network grows with
L x log2(L) and the sum tree with L - 1 adders. With eight-entry FIFOs the
full block came to 42,217 cells, above the 35,000-cell limit, so the full size
uses four entries, which still lets a load or store of eight beats stream. On
IHP every flop has a reset pin and there is no full-adder cell, so each adder
bit costs several gates.

Verification
------------

The testbench ``vu_tb`` drives ``vu`` with its default parameters and
``vu_small_tb`` drives ``vu_small``. Both use ``vu_driver``, which holds a
model of every register of every lane and of the memory. It checks each
response and each request that reaches the memory port, and it tracks registers
whose contents a reset has made undefined. A read request must be the next one
owed to a load and carry that load's mask, and the registers of a load take the
rows that its own reads fetched, so a beat that answers the wrong load shows in
a later READ, SUM or store. The SRAMs are simulated with the
kit's own model (``RM_IHPSG13_1P_256x32_c2_bm_bist.v`` with
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, compiled with ``FUNCTIONAL``).

The random runs start with 32 loads of eight beats that fill the register file,
then run a random mix of all opcodes to 4,000 answered commands. ``cmd_valid``
and the memory's ``mem_load_valid`` have random gaps, ``rsp_ready`` and
``mem_req_ready`` are dropped at random, and read beats return 1 to 12 memory
cycles after their request (1 to 40 with ``+stalls``). ``+drift`` changes the
memory clock period every 32 to 256 of its cycles to between 0.4 and 2.2 times
``+mem_ns``. In the reset runs, a reset is asserted every 300 to 2,500 core
cycles, half of the core resets while read beats are owed and half of the
memory resets while stores are on their way. A command is on offer in the first
cycle after each core reset ends, and a read beat that nobody asked for waits
on the memory port when each memory reset ends.

Every run fails if a port takes a transfer during the reset of its domain, if a
memory command fails while the link is known to be up, or if a store that
cannot have been lost never reaches memory. It also fails if a request of a
command taken before a reset reaches the memory port after the third rising
edge of ``clk_mem`` that follows the assertion. The memory side sees a core
reset through two flops, so only a request already on offer can be taken that
late. A load or store that fails more than one edge after it was taken must
have seen the link fall, so the run fails unless a memory reset asserted at
most three core periods before the command was taken or later.

Because the bench checks the ports at the same edges at which the design
samples them, its timing follows these rules:

* A reset is never asserted within 2 ps of an edge of either clock. The clock
  processes record their last and next edge, and a reset that would fall there
  is moved on in steps of 11 ps.
* In the random runs, a reset is held for 0.2 to 6 periods of its own clock and
  then until a rising edge of that clock has seen it, and it is released on the
  next falling edge. The command on offer and the unrequested read beat are set
  up on that rising edge, and a shorter pulse would leave the beat that was on
  offer before the reset counted as owed.
* The directed runs hold each reset for a fixed time, which need not contain an
  edge of its clock. A beat that was on offer when such a memory reset asserted
  counts as unrequested from then on.
* Each process of the driver (memory setup, clock drift, each reset, commands,
  memory, directed runs) draws from its own xorshift stream. At the full-size
  periods the edges of the two clocks often coincide, and the simulator may then
  run the processes in either order, so a shared stream would make the stimulus
  depend on the build.
* Resets stop once the commands are answered. Before its final checks the bench
  waits for a reset still under way and for the command that this reset forced,
  and then for 400 core periods plus 400 times ``+mem_ns``.

The directed runs take the core clock's period from ``+period_ns``.
reset_overlap and link_down set the memory clock's as a ratio of it, and
offer_reset takes ``+mem_ns``. The memory takes every request at once and
returns each read beat one to three cycles later.

``test=reset_overlap`` asserts one reset and then the other side's reset while
the link recovers from the first. Each reset is held for three core periods. An
episode offers loads and stores for 4 to 12 core cycles, and from the first
reset on only one-beat loads, back to back, until four cycles of the slower
clock after the latest return of the link that Clocks and resets gives. The
first response after the first reset is held for 0 to 2 cycles, which moves the
loads that follow against the edges of the link. The registers that the loads
wrote are then summed over all lanes, and a store and a load of one row go
through the memory. A load or store taken after the latest return of the link
must succeed. The run has 425 episodes:

* 285 with the memory reset 2.0 to 3.7 core periods after the core reset is
  released, in 57 steps, and the memory clock 8, 10, 12, 16 and 20 times faster
  than the core clock. These are the cases in which the memory side, reset in
  the middle of the core's handshake, acknowledges the core's request a second
  time.
* 140 in either order, with the second reset 0.3 to 15 periods of the slower
  clock after the first is released, in 10 steps, at clock ratios of 20, 10, 4,
  1.7, 1, 0.6 and 0.27.

``test=link_down`` runs the core clock at 2.5 times the memory clock's period
and leaves the core idle between trials. A trial asserts ``rst_mem_n`` for a
fifth of a core period and has one command taken at a chosen core edge, where
edge 0 is the last one before the assertion. The assertion steps over two core
periods in 20 steps, which at this ratio covers every phase of both clocks. At
each step and edge a one-beat load runs first, and then a load of eight beats
and stores of one, three and eight beats at the same phase. The load shows the
state of the link, and the other commands must agree with it. Edges are counted
from the edge that takes the command to the edge after which ``rsp_valid`` is
high, as in the table of Lane pipeline.

================================ ===============================================
One-beat load                    Every other command
================================ ===============================================
fails after 1 edge               fails after 1 edge with ``rsp_data`` 0, and
                                 sends no request
fails after n edges, n > 1       fails after n edges
succeeds                         succeeds
================================ ===============================================

The edges step on until the load has succeeded twice. The run also fails if no
load finds the link down at a step, if a load taken at edge 3 or later sees the
link fall, or if the link falls again after a load has succeeded.

``test=offer_reset`` checks that a command on offer when ``rst_core_n``
asserts, and never taken, leaves the registers unchanged. After the register
file is filled, each trial puts a MOVI on offer at a core edge and asserts the
core reset before the next one, which is edge 0. The MOVI stays on offer up to
edge 0, 1 or 2 and is then withdrawn, either by ``cmd_valid`` falling with the
word unchanged or by a READ of the same register in its place, which is taken
after the release. The reset is released a quarter period after edge 3. Once
the link is back, at the latest time that Clocks and resets gives, the register
is read in every lane of the mask and must hold its value from before the
trial. The assertion steps over the core period in 16 steps, from 3 ps after
the edge that set up the offer to 3 ps before edge 0. Each step runs the six
ways of withdrawing, so the run has 96 trials, each with a register not used
before, a random value and a random mask. A trial also fails if the MOVI was
not on offer to an idle port when the reset asserted, or was still on offer at
the release.

signoff accepts at most twelve runs of one bench, and ``design.json`` lists
twelve, so offer_reset is listed in ``tests/cases/vu/tb/more_runs.txt``.
``make vu-bench-more``, which ``make vu-bench`` calls, builds ``vu_tb`` with
the options of ``make vu-small-bench`` and runs that list at full size and on
the netlist drop, and ``make vu-small-bench`` runs it reduced. signoff's
coverage, mutation and gate-level checks therefore do not run it.

==================================== ========================================
Run                                  Traffic
==================================== ========================================
test=workload seed=1 mem_ns=5.7      both clocks at the full-size periods, no resets
test=random seed=2 stalls            heavy stalls
test=random seed=3 drift mem_ns=4.3  fast memory clock, drifting
test=random seed=4 drift mem_ns=27   slow memory clock, drifting
test=core_reset seed=5 drift         core resets
test=core_reset seed=6 stalls        core resets, memory clock at 3.1 ns
test=mem_reset seed=7 drift          memory resets
test=mem_reset seed=8 stalls         memory resets, memory clock at 23 ns
test=both_reset seed=9 drift         both resets, independently
test=both_reset seed=10 drift stalls both resets with heavy stalls
test=reset_overlap seed=11           a reset while the link recovers from the other side's
test=link_down seed=12               loads and stores at every edge of a short memory reset
test=offer_reset seed=13             a MOVI on offer as the core reset asserts, withdrawn in the reset
==================================== ========================================

signoff hands every run the core clock's period from ``design.json``
(``+period_ns``), and the workload run sets the memory clock's. Both are the
full-size periods of ``periods_square.tcl``, and ``tests/periods/run.sh`` fails
when ``design.json`` or the signoff limits state another period.

All twelve runs pass in signoff's bench check (``signoff run signoff/vu.toml
--only design,bench``, about 14 s on two cores), which builds the bench with
``--x-initial unique`` and binds its own probe modules into ``vu``. The runs
take about 2.3 s of processor time together, 0.5 s of it for the two directed
runs.

signoff takes only a bench whose design is ``vu`` itself, so ``vu_small_tb`` is
not listed in ``design.json``. ``make vu-small-bench``, which ``make vu-bench``
calls, builds it with the same options and runs the twelve runs of
``design.json`` and offer_reset at its core period, in about 15 s on two cores.
The thirteen runs also pass with ``vu_small_tb`` at 10 ns.

The bench also runs under Icarus Verilog (``iverilog -g2012``), about a
hundred times slower. signoff's coverage, mutation and gate-level checks
pass on the layouts of commit 1834f46 and on its netlist drop, with three
surviving mutants (README, Status).

Netlist drop
------------

The second release of Burnish is judged again on the vector unit after a
netlist drop, the kind of late functional fix that changes one lane's
datapath after the block has been routed. The parameter ``DROP_LANE`` of
``vu`` names that lane, and its default of -1 names none, so that the
default design synthesizes to the same netlist as before the parameter
(1_2_yosys.v of the square floorplan compared with that of the RTL before it,
cell for cell; only the source line attributes differ). ``DROP_LANE`` takes
its default from the macro ``VU_DROP_LANE`` where that is defined, since the
bench does not set the design's parameters.

In the drop lane the multiply-add of MAC and MACI is signed and saturates:

    d = sat32(sext(a[15:0]) x sext(b) + sext(d))

where b is ``b[15:0]`` for MAC and ``value`` for MACI, sext takes its argument
as a two's complement number, and sat32 gives 2\ :sup:`31` - 1 for a result
above it, -2\ :sup:`31` for a result below it, and the result itself
otherwise. Every other lane, and every other opcode in the drop lane, is as
described above. The lane keeps its two stages: the first forms the signed
partial products of ``a[15:0]`` with ``b[7:0]`` (taken as unsigned) and with
``b[15:8]`` (signed), the second adds them and ``d`` in 33 bits and limits the
sum before the write-data register. The lane's unsigned partial products are
tied to zero, because with both forms in one lane ABC's choice computation
took 17 minutes on the full-size block, against 29 s with them tied. The drop
is lane 3 (``VU_DROP_LANE`` in
``flow/vu.mk``), built only on the square floorplan (``make vu-drop-start``,
work folder ``build/vu-drop``), with the die and core that the square
floorplan took from its utilization in run P, and the same pins, register
file placement, SDC, periods, flow settings and seeds.

``tests/cases/vu/design_drop.json`` describes the drop for signoff. It
differs from ``design.json`` only by the macro ``VU_DROP_LANE=3`` for the RTL
and the bench, which ``make vu-bench`` checks before it runs the bench on both
(``signoff run signoff/vu.toml -D drop=_drop --only design,bench``). The
bench's model computes the drop lane's multiply-add as above when the macro is
defined, and prints how many of its results saturated high and low. All ten
runs pass on the drop, with 19 to 36 results saturated each way in each run.
With the drop lane's ``SATURATE`` held at 0, so that it computes the old
function while the bench expects the new one, all ten runs fail, each first at
a store whose data the model does not expect (``unexpected store``). This was
seen once, in a copy of the tree.

Baseline fill
-------------

The baseline's density fill uses the kit's own fill rules in place of the
platform's. ``tests/cases/vu/fill/fill.json`` is generated by
``make_fill.py`` in the same folder and is given to the flow as
``FILL_CONFIG``. The generator also checks a rules file against the kit's
limits (``make_fill.py --check FILE``) and fails on a shape or a spacing
outside them. The kit's main deck checks fill against other metal and the
maximum fill width, and ``check_fill.drc`` beside the generator adds the
minimum fill width and the space between fill shapes, which only the kit's
extra-rules deck holds::

    klayout -b -r tests/cases/vu/fill/check_fill.drc -rd input=6_final.gds \
      -rd topcell=vu -rd report=fill.lyrdb -rd threads=2

Fill shapes are placed at the smallest space to each other that the kit
allows. Metal2, Metal3 and the TopMetal layers also take the kit's smallest
space to other metal. The rules come from the SG13G2 layout rules (sections
5.16 to 5.18 and 5.22 to 5.26):

============================ ================================================ ==========
Rule                         Meaning                                          Value
============================ ================================================ ==========
MFil.a1                      min. Metal(n):filler width                       1.00 um
MFil.a2                      max. Metal(n):filler width                       5.00 um
MFil.b                       min. Metal(n):filler space                       0.42 um
MFil.c                       min. Metal(n):filler space to Metal(n)           0.42 um
MFil.h, MFil.k               Metal(n) and filler coverage of any 800 x 800 um 25% to 75%
M1.j, M1.k, Mn.j, Mn.k       global Metal1 to Metal5 density                  35% to 60%
TM1Fil.a, TM2Fil.a           min. TopMetal filler width                       5.00 um
TM1Fil.a1, TM2Fil.a1         max. TopMetal filler width                       10.00 um
TM1Fil.b, TM2Fil.b           min. TopMetal filler space                       3.00 um
TM1Fil.c, TM2Fil.c           min. TopMetal filler space to TopMetal           3.00 um
TM1.c, TM1.d, TM2.c, TM2.d   global TopMetal density                          25% to 70%
============================ ================================================ ==========

The kit's deck checks the maximum width on both sides of a shape, so no fill
shape is longer than 5 um on Metal1 to Metal5 or 10 um on TopMetal. The
platform's 4.9 um from TopMetal fill to other metal is the space to TRANS
(TM1Fil.d, TM2Fil.d), and the block has no TRANS shapes. The rule values file
of the kit's DRC decks lists MFil_a1 as 2.0 and MFil_b as 0.6, but no deck
checks those values, and the layout rules and the extra-rules deck give 1.00
and 0.42.

``density_fill`` tries the shapes of a layer in order and puts each one only
where the larger ones no longer fit. It turns the long side along the
layer's preferred direction.

========================= ============================================= ========== ===========
Layer                     Shapes, long x short (um)                     To fill    To metal
========================= ============================================= ========== ===========
Metal1, Metal4, Metal5    5 x 2, 5 x 1, 2 x 1, 1 x 1                    0.42 um    1.00 um
Metal2, Metal3            5 x 5, 5 x 4, 5 x 3, 5 x 2.5, 5 x 2, 5 x 1.5, 0.42 um    0.42 um
                          5 x 1, 2.5 x 2.5, 2 x 1.5, 2 x 1, 1.5 x 1.5,
                          1 x 1
TopMetal1, TopMetal2      10 x 5, 5 x 5                                 3.00 um    3.00 um
========================= ============================================= ========== ===========

Metal2 and Metal3 carry most of the router's wires, and about 60% of their
free area lies in channels 1 to 5 um wide. A shape for each channel width fills a channel
across its whole width, where a single narrow shape would leave the rest
bare. Metal1, Metal4 and Metal5 meet their floors with four shapes and
1 um to other metal, and fill closer to the wires there only costs setup
slack. Only the ``non-opc`` section is written
because ``density_fill`` flags the fill of an ``opc`` section for OPC and the
platform's GDS layer map carries only plain fill (datatype 22).

Note that ``density_fill`` fills only the core when it is called without
``-area``, as the ORFS fill step calls it. The core margin of the full-size
block (17.8 to 18.9 um wide, 107,800 um2 or 6.6% of the die) therefore gets
no fill on any layer.

The figures of this fill on run M's routed baseline are in the run record of
the vector unit (``runs/vu/README.md``, fill tries F1 to F3). The rules
file holds those of F3.
