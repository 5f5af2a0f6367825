Load-store unit
===============

The load-store unit ``lsu`` is the second test block of Burnish. It sits
behind the memory port of the vector unit and turns each row request of
``LANES`` 32-bit elements into element accesses on a memory whose load
responses return out of order by tag. Element addresses are unit-stride,
strided or indexed. Stores wait in a store queue and loads in a load queue,
and a load that finds an older store to the same bytes takes its data from
the store queue instead of the memory. The queues, the address generation and
the forwarding pipeline run on the clock of the vector unit's memory port
(``clk_vu``), and the memory port with its tag table runs on ``clk_mem``. The
block is mostly control, and its size follows from the parameters below.

Parameters
----------

=============== ========= ======================================================
Parameter       Full size Rule
=============== ========= ======================================================
LANES           8         elements per request, equal to the vector unit's LANES
ADDRESS_WIDTH   32        byte address
DATA_WIDTH      64        memory word, a power of two of at least 32 bits
LOAD_DEPTH      32        load queue entries, a power of two and a multiple of LANES
STORE_DEPTH     16        store queue entries, a power of two
TAGS            16        loads outstanding at the memory, a power of two, at most LOAD_DEPTH
FIFO_DEPTH_LOG2 2         depth of the two crossing FIFOs
=============== ========= ======================================================

The memory port can take one element per ``clk_mem`` cycle, but the request
FIFO sets the sustained rate. A slot of a crossing FIFO is free again ten to
eleven cycles after it is pushed when the two clocks are equal, because the
entry is written and its write pointer published a cycle after the push, and
the write pointer and the read pointer each cross four flops. Four slots thus
carry at most four elements in ten to eleven ``clk_mem`` cycles, and sixteen
tags keep loads streaming into a memory that answers within about 40 cycles.
An element holds its load queue entry from address generation until its row is
delivered, which covers the tags' loads, one row being delivered and one row
being generated, so the load queue holds 16 + 8 + 8 = 32 elements. The store
queue holds two rows of stores, so one row drains while the next is
generated.

The derived sizes are these:

============================= ====================== =================
Size                          Formula                Full size
============================= ====================== =================
element offset in a word      log2(DATA_WIDTH / 8)   3 bits
word address (mem_req_addr)   ADDRESS_WIDTH - offset 29 bits
byte mask (mem_req_mask)      DATA_WIDTH / 8         8 bits
lane counter                  log2(LANES)            3 bits
load queue index and pointer  log2(LOAD_DEPTH), + 1  5 and 6 bits
load queue rows               LOAD_DEPTH / LANES     4
store queue index and pointer log2(STORE_DEPTH), + 1 4 and 5 bits
tag                           log2(TAGS)             4 bits
request FIFO entry            1 + 29 + offset + 32   65 bits
response FIFO entry           5 + DATA_WIDTH         69 bits
search comparators            STORE_DEPTH            16 of 29 + 8 bits
wake-up comparators           LOAD_DEPTH             32 of 4 bits
load mark comparators         STORE_DEPTH            16 of 6 bits
============================= ====================== =================

Ports
-----

Every transfer is a valid and ready handshake and takes place at a rising
edge at which both are high. A sender does not lower valid or change the
payload before the transfer, except where a reset says otherwise below. The
request of the vector unit is read lane by lane over several cycles, so it
must stay unchanged on the port until it is taken. The vector unit withdraws
a request when its own link falls, and address generation then ends the
request as described there. Widths are given for the
full size, and ``L`` stands for LANES. ``vu_req_addr`` and ``vu_req_stride``
have ADDRESS_WIDTH bits, and each 32-bit lane of ``vu_req_index`` is
sign-extended or cut to ADDRESS_WIDTH before it is added.

=========== ===== ========= ==============================
Port        Width Direction Function
=========== ===== ========= ==============================
clk_vu      1     in        clock of the vector-unit side
rst_vu_n    1     in        its reset, asynchronous, active low
clk_mem     1     in        clock of the memory side
rst_mem_n   1     in        its reset, asynchronous, active low
=========== ===== ========= ==============================

When the block is joined to the vector unit, ``clk_vu`` and ``rst_vu_n`` are
the vector unit's ``clk_mem`` and ``rst_mem_n``. The two clocks are
independent, and neither is derived from the other.

Vector-unit side
~~~~~~~~~~~~~~~~

============== ===== ========= ====== ==================================================================
Port           Width Direction Clock  Function
============== ===== ========= ====== ==================================================================
vu_req_valid   1     in        clk_vu request offered
vu_req_ready   1     out       clk_vu high in the cycle in which the last lane leaves address generation
vu_req_write   1     in        clk_vu 1 for a store, 0 for a load
vu_req_indexed 1     in        clk_vu 1 for indexed addresses, 0 for strided
vu_req_addr    32    in        clk_vu base byte address
vu_req_stride  32    in        clk_vu byte stride, two's complement (4 for unit stride)
vu_req_index   256   in        clk_vu byte offset of each lane, lane i in bits 32i+31 to 32i
vu_req_mask    8     in        clk_vu lanes accessed, one bit per lane
vu_req_data    256   in        clk_vu store data, lane i in bits 32i+31 to 32i
vu_load_valid  1     out       clk_vu load row offered
vu_load_ready  1     in        clk_vu load row taken when both are high
vu_load_data   256   out       clk_vu load data, lane i in bits 32i+31 to 32i
vu_load_fault  8     out       clk_vu lanes of the row that were not read
vu_store_fault 1     out       clk_vu a store lane was dropped, one cycle high
============== ===== ========= ====== ==================================================================

Load rows are delivered in request order, one row for each load request. Data
lanes whose mask bit is low or whose fault bit is high are undefined. The
vector unit's port joins this side with ``vu_req_addr`` set to its row
address times 32, ``vu_req_stride`` at 4, and ``vu_req_indexed`` and
``vu_req_index`` low. It has no inputs for ``vu_load_fault`` and
``vu_store_fault``. Its unit-stride rows never cross a word, but a load that
is at the memory when ``rst_mem_n`` asserts returns as a fault, and the
vector unit would write its undefined data as a beat. In the joined design
the vector unit's ``rst_mem_n`` and this block's ``rst_vu_n`` are therefore
one signal, which is also low whenever ``rst_mem_n`` is low. A memory
reset then ends the vector unit's load with ``rsp_error`` and empties the
load queue before a faulted row can be offered.

Memory side
~~~~~~~~~~~

============= ===== ========= ======= =================================================================
Port          Width Direction Clock   Function
============= ===== ========= ======= =================================================================
mem_req_valid 1     out       clk_mem request offered
mem_req_ready 1     in        clk_mem request taken when both are high
mem_req_write 1     out       clk_mem 1 for a store, 0 for a load
mem_req_addr  29    out       clk_mem word address
mem_req_mask  8     out       clk_mem bytes written by a store or read by a load
mem_req_data  64    out       clk_mem store data in the bytes of the mask, undefined for a load
mem_req_tag   4     out       clk_mem tag of a load, undefined for a store
mem_rsp_valid 1     in        clk_mem load response offered
mem_rsp_ready 1     out       clk_mem response taken when both are high
mem_rsp_tag   4     in        clk_mem tag of the load answered
mem_rsp_data  64    in        clk_mem the whole word
mem_rsp_error 1     out       clk_mem a response with an idle tag was taken and dropped, one cycle high
============= ===== ========= ======= =================================================================

The memory must perform requests in the order it takes them, and a load reads
the word as it stands when the load is taken. It returns exactly one response
for every load it takes, with that load's tag, in any order and after any
delay, and none for a store. A reset on ``rst_mem_n`` is taken to reset the
memory's outstanding responses too, so no response is owed after it, while the
memory's contents are kept.

Address generation
------------------

Address generation (stage G) handles one lane of the request on the port per
``clk_vu`` cycle, lane 0 first, masked-off lanes included. The address of lane
i is the base plus i times the stride when ``vu_req_indexed`` is low, and the
base plus lane i of ``vu_req_index`` when it is high, both modulo
2\ :sup:`32`. The strided address is kept in a register and the stride is
added once per lane, so one 32-bit adder serves both modes. Unit stride is a
stride of 4. A stride of 0 and repeated indices are legal, and lanes of one
store request to the same bytes reach the memory in lane order, so the
highest such lane wins.

An element has four bytes and may lie at any byte address. At full size, bits
31 to 3 give its word and bits 2 to 0 its offset, and its byte j (bits 8j+7 to
8j of its lane) is byte offset + j of the word. An element whose offset is
above DATA_WIDTH / 8 - 4 (above 4 at full size) would cross into the next
word. Such a lane is not accessed. A load lane gets its entry at once with the
fault bit set, and a store lane is dropped and ``vu_store_fault`` is high for
one cycle, in the cycle after G handled it. A masked-off lane never faults, on
a load or a store. There is no other alignment rule.

The vector unit lowers ``vu_req_valid`` before the transfer only when its link
falls (Vector unit, section Memory side), and it does not count a request that
was not taken. G then ends the request at the lane it has reached, and the
next request starts at lane 0. The remaining lanes of a load request are
handled in the following cycles as masked-off lanes with ``vu_req_ready``
low, and the row is marked withdrawn. A withdrawn row is freed at
``load_head`` when it could be offered, but it is never offered. The lanes of a store
request that are already in the store queue stay there and are written, so a
withdrawn store can reach the memory in part. Without this rule G would go
on at the same lane of the next request, which would lose its lower lanes,
and after a store every later row would mix two requests.

Queues
------

The load queue holds one entry per lane of every load request, so a request
takes LANES consecutive entries and each row of the queue is one request. The
queue has three pointers of six bits: ``load_tail`` where G allocates,
``load_send`` at the oldest entry not yet sent or passed, and ``load_head``
at the row to be delivered. Each entry holds the element's word address,
offset, data, fault bit, state and the store queue index it waits on, and
each row holds a withdrawn bit.

======= =============================================== ==========================================
State   Meaning                                         Left when
======= =============================================== ==========================================
PENDING allocated by G, in stages S and R               stage R resolves it
WAIT    waits for store queue entry k to leave          entry k leaves the store queue
READY   to be sent to the memory                        it is pushed into the request FIFO
SENT    at the memory                                   its response arrives, or the link falls
DONE    data or fault present                           its row is delivered
======= =============================================== ==========================================

G writes a masked-off lane as DONE with its fault bit low and a crossing lane
as DONE with its fault bit high, and every other load lane as PENDING. A
masked-off lane keeps its fault bit low even where it would cross a word,
because the vector unit did not ask for it. A row
is offered on ``vu_load_valid`` once all of its LANES entries are allocated
and DONE and ``load_send`` has left the row, and ``load_head`` moves to the
next row when it is taken. The last condition keeps ``load_head`` from
passing ``load_send``, which steps over only one DONE entry per cycle.
Otherwise a row completed by forwarding behind a slow load could be
delivered before ``load_send`` reached it, and ``load_send`` would then stand
at freed entries that G allocates again to younger loads.

Delivery moves only ``load_head``. The state of a freed entry is not written,
so it still reads DONE, and the states are not reset. Logic that scans every
entry (the wake-up and the faults when the link falls) may therefore change a
free entry. This is harmless, because G writes the state, fault bit, word
address and offset when it allocates the entry, and R or a response writes
the data and wait index at the edge that sets the state which makes them
readable. G's write takes precedence over every such scan at the edge at
which it allocates the entry.

The store queue holds one entry for each store lane that is accessed, in
request and lane order, between ``store_head`` and ``store_tail``. Each entry
holds the word address, offset and data of the element, a valid bit, the
value of ``load_tail`` when it was written (its load mark), and a bit that is
set once every older load has been sent or passed. That bit is set when G
writes the entry if ``load_send`` equals ``load_tail``, and otherwise in the
first cycle in which ``load_send`` equals the load mark. The pointer moves by
at most one entry per cycle, so it cannot step over the mark.

Ordering and forwarding
-----------------------

A load is compared with the stores in the store queue, and only with those,
because a store that has left the queue is ahead of the load in the request
FIFO. Two elements overlap when they lie in the same word and share a byte.
The load is resolved against the youngest store in the queue that overlaps
it:

* If that store holds every byte of the load (full overlap, the same byte
  address), the load takes the store's data and is DONE without a memory
  access.
* If it holds only some of the bytes (partial overlap), the load waits until
  that store has left the queue and is then sent to the memory.
* If no store in the queue overlaps it, the load is READY at once.

A load covered by two stores together still counts as a partial overlap. When
the store that a load waits on leaves, every older store has left before it,
so the load needs no second search.

The send logic pushes at most one element per cycle into the request FIFO.
The load candidate is the entry at ``load_send`` when it is READY. The
pointer also steps over one DONE entry per cycle, and it stops at an entry
that is PENDING or WAIT, so loads are sent in queue order. The store
candidate is the entry at ``store_head`` once its older-loads bit is set, so
stores leave in order and not ahead of any older load. When both candidates
are present they take turns, the load first after ``rst_vu_n``. The turn goes to
the kind that was not pushed last, even if that push had no rival. Nothing is
pushed while the FIFO is full or the link is down. As a result, loads and
stores to overlapping bytes reach the memory in the vector unit's order, and
a load may pass an older store only when they do not overlap.

A store leaves the store queue when it is pushed into the request FIFO, and
from then on it is committed. It is written when the memory takes it, and the
memory sends no acknowledgment. The request FIFO keeps its order, so a later
load needs no acknowledgment to see the store.

Full queues stop stage G on the lane that needs an entry. A load lane waits
while ``load_tail`` - ``load_head`` equals LOAD_DEPTH at the start of the
cycle, and an accessed store lane waits while the store queue holds
STORE_DEPTH entries at the start of the cycle. An entry freed at an edge is
therefore allocated at the next edge at the earliest. While G waits,
``vu_req_ready`` stays low, and it rises in the cycle in which the last lane
leaves G, so back-pressure reaches only the request port of the vector unit.
A load row that the vector unit does not take fills the load queue in the
same way.

Tags and responses
------------------

A request FIFO entry holds the kind of the element, its word address, its
offset and its data, and a load carries its queue index in place of the
data. The memory side moves the request at the head of the request FIFO into
an output register that drives the ``mem_req_`` ports, when that register is
empty or being emptied and, for a load, when a tag is free. A load takes the
lowest tag that is neither busy nor stale at the start of the cycle, the tag
becomes busy, and the tag table records the load's queue index. The output
register drives the word address, a byte mask of four bytes from the offset,
and for a store the data moved to the offset.

``mem_rsp_ready`` is high while the memory side runs and either the response
FIFO has room or the link is down. A response with a busy tag frees the tag
at the edge that takes it and pushes the load's queue index and the word into
the response FIFO. A response with a stale tag frees the tag and
is dropped. A response with an idle tag (neither busy nor stale) is dropped
and raises ``mem_rsp_error`` for one cycle in the next cycle. Because TAGS is
a power of two, every tag value names a tag. A freed tag can be taken again
from the next cycle.

While the link is down, the response FIFO takes nothing. A response with a
busy tag then frees the tag and is dropped, and at every edge a busy tag for
which no response is taken becomes stale. The response takes priority at the
edge at which the link is first seen down. A tag made stale at the edge that
takes its only response would never be freed, and once every tag had been
lost in this way no load could leave the request FIFO until ``rst_mem_n``.

On ``clk_vu`` the response FIFO is read in every cycle it has an entry. The
entry it names must be SENT, and it becomes DONE with the four bytes at its
offset.

Forwarding pipeline
-------------------

A load lane spends one cycle in each of three stages. In cycle t it is in G,
in t + 1 in the search stage S and in t + 2 in the resolve stage R. A store
lane is written into the store queue at the end of its G cycle and does not
enter S or R, so every store that is older than a load is in the store queue
when the load is in S, and every store in the queue then is older than it.

===== ======== ========================================================== ===============================================
Stage Cycle    Reads                                                      Writes at the end of the cycle
===== ======== ========================================================== ===============================================
G     t        request lane, running address, queue pointers              load entry (PENDING or DONE) or store entry, tails
S     t + 1    word address, offset and valid bit of every store entry,   hit, full, youngest overlapping index k
               ``store_tail`` for age order
R     t + 2    data and valid bit of store entry k, the store leaving now load entry: DONE with data, WAIT on k, or READY
===== ======== ========================================================== ===============================================

Only G stalls, on a missing request or a full queue as described above. S and
R do not stall, and a bubble in G leaves a bubble in S and R.

Other logic writes the same state in any cycle:

* A store leaves at ``store_head`` when it is pushed and clears its valid
  bit, and at that edge every load entry in WAIT on its index becomes READY.
* A response turns a SENT entry into DONE, and while the link is down every
  SENT entry becomes DONE with its fault bit set.
* A delivered row frees its entries.

The pipeline has two rules that cover the store leaving between S and R.
First, a store entry freed at an edge is not allocated at that edge, so entry
k still holds the data that S matched throughout R, and R forwards it even if
the store has left. Second, R writes WAIT only if entry k is valid at the
start of the cycle and is not leaving at its end. Otherwise it writes READY,
because the wake-up for k has already happened or happens at the same edge.
There is no other bypass.

Clocks and resets
-----------------

Address generation, the forwarding pipeline, both queues and the send logic
run on ``clk_vu``. The output register, the tag table and ``mem_rsp_error``
run on ``clk_mem``. Each reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain. A reset pulse needs only
the least width that the kit's flops allow on their reset pin. The link
handshake, its recovery time, the FIFO pointer flush and the way a FIFO writes
its storage under a reset are those of the vector unit (Vector unit, section
Clocks and resets), and the crossings are these:

============================ ========= ========= =====
Signal                       From      To        Flops
============================ ========= ========= =====
vector-unit reset request    clk_vu    clk_mem   2
memory reset request         clk_mem   clk_vu    2
vector-unit acknowledge      clk_vu    clk_mem   4
memory acknowledge           clk_mem   clk_vu    4
request FIFO write pointer   clk_vu    clk_mem   4
request FIFO read pointer    clk_mem   clk_vu    4
response FIFO write pointer  clk_mem   clk_vu    4
response FIFO read pointer   clk_vu    clk_mem   4
FIFO storage                 writer    reader    none
============================ ========= ========= =====

No port takes a transfer while the logic behind it is in reset.
``vu_req_ready`` and ``vu_load_valid`` are low while ``clk_vu`` is in reset,
and ``mem_req_valid`` and ``mem_rsp_ready`` are low while ``clk_mem`` is in
reset. The ready outputs rise no earlier than the third rising edge of their
clock after the reset is released. While the link is down, both FIFOs are
empty and nothing is pushed into them. The memory side then moves no new
request into its output register, and its busy tags become stale as stated
under Tags and responses.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_vu_n`` alone
     - ``rst_mem_n`` alone
   * - request on the vector-unit port
     - dropped, also the lanes already handled
     - handled as usual
   * - load queue
     - emptied, and rows not yet delivered are lost
     - SENT entries become DONE with the fault bit set, the others are kept
   * - store queue
     - emptied, and its stores are lost
     - kept, and its stores leave once the link is back
   * - request FIFO
     - discarded, but the memory side takes entries until it sees the reset
     - discarded, and its stores are lost, with those pushed until the
       vector-unit side sees the reset
   * - output register
     - its request stays on offer until the memory takes it
     - cleared, and a request on offer is withdrawn
   * - loads at the memory
     - their tags become stale, and their responses are taken and dropped
     - none owed
   * - response FIFO
     - discarded
     - discarded, but the vector-unit side reads entries until it sees the
       reset, and the other loads become faults
   * - the other domain's ports
     - the memory side keeps taking responses
     - requests are taken while the queues have room

A stale tag stays unavailable until its response arrives. Each side sees the
other's reset two to three cycles of its own clock after it asserts, through
the two-flop request crossing, and goes on using the FIFOs until then. When
``rst_vu_n`` asserts, a store still in the store queue is lost, a store in the
output register is written, and a store in the request FIFO may or may not be
written. When ``rst_mem_n`` asserts, every store that the memory has not taken
is lost, including those that leave the store queue before the vector-unit
side sees the reset. A load whose response is in the response FIFO then may
return data or a fault, and a load answered after the link fell does not
reach the vector unit as data.

RTL
---

The RTL is in ``tests/cases/lsu/rtl/``, and ``design.json`` lists its files.
The top ``lsu`` has every parameter of the Parameters table, with the full
size as its default.

=============== ====================================================================
Module          Content
=============== ====================================================================
lsu             resets, link and the two crossing FIFOs, and the modules below
lsu_address     stage G, with the lane counter, the address adder and withdrawal
lsu_store_queue store entries, the search of stage S, the older-loads bits
lsu_load_queue  load entries, the S and R registers, send logic, responses and rows
lsu_mem_side    output register, tag table and ``mem_rsp_error``
lsu_link        link handshake
lsu_fifo        crossing FIFO
lsu_sync        synchronizer
lsu_reset_sync  reset synchronizer
=============== ====================================================================

The last four modules are the vector unit's ``vu_link``, ``vu_fifo``,
``vu_sync`` and ``vu_reset_sync`` with their logic unchanged and their names
changed. The joined testbench compiles both blocks together, and a shared
module would then be declared twice.

Size
----

The estimate prices each group of stored bits at the cells per stored bit of
a synthesized FIFO of the same depth, and adds the comparators and datapath at
gate level. The calibration is ORFS synthesis of the vector unit's
``vu_fifo`` alone (commit 3f75aa7), with the settings of the vector unit's
size count and ``VERILOG_TOP_PARAMS`` for its width and depth:

=================== ================= ===== =======================
WIDTH x entries     Cells w/o buffers Flops Cells per stored bit
=================== ================= ===== =======================
256 x 4             4,964             1,058 4.8
64 x 16             5,853             1,082 5.7
32 x 32             6,143             1,094 6.0
=================== ================= ===== =======================

=========================== ================================================== ===== ======
Group                       Content                                            Flops Cells
=========================== ================================================== ===== ======
load queue, read by entry   32 x (address 32, state 3, wait index 4, fault)    1,280 7,680
load queue data, read a row 32 x 32                                            1,024 4,915
store queue                 16 x (address 32, data 32, mark 6, two bits)       1,152 6,566
crossing FIFOs              4 x 65 and 4 x 69, with pointers and synchronizers 608   2,573
tag table                   16 x (queue index 5, busy, stale)                  112   638
other registers             stages, pointers, output register, resets          250   625
comparators and datapath    search, select, forward read, compares, adder,     0     2,979
                            lane select, byte shifts, tags
total                                                                          4,426 25,976
=========================== ================================================== ===== ======

The other registers are priced at 2.5 cells a flop, for the flop, its enable
and its share of the logic around it. The comparators and datapath are
counted as 16 searches of about 50 cells, a youngest-entry select of 150, a
16-to-1 forward read of 32 bits (480), 16 load-mark and 32 wake-up compares
(340), a 32-bit adder with its operand select (250), the 8-to-1 lane selects
of data and index (455), the byte shifts of loads and stores (384), tag
allocation and lookup (100) and the check that ``load_send`` has left the
head row (20). The block thus comes to about 26,000 cells, and
its flops take 4,426 x 49 to 64 um\ :sup:`2`, or 0.22 to 0.28
mm\ :sup:`2`. The estimate does not count the buffers that ABC inserts, as in
the vector unit's count, and it is not a synthesis of the block.

``tests/cases/lsu/synth_count.sh`` synthesizes the RTL with the settings of
the vector unit's size count and prints the counts from ``synth_stat.txt``.
On commit 3d11fb0 it gives these:

================= ================= ======= =====
Design            Cells w/o buffers Buffers Flops
================= ================= ======= =====
estimate          25,976                    4,426
RTL, full size    22,476            3,214   4,386
================= ================= ======= =====

Synthesis keeps every flop of the RTL. The stages, pointers, output register,
link and resets take 210 flops, not the 250 that were estimated, and the
other groups have the flops of the estimate. ABC's count moves by a few
percent with small changes to the RTL. Removing one redundant term from the
memory side's move condition raised it from 23,027 (commit 0a7e55f) to
23,772 (commit 8913493), and the row pointer of ``load_head``, whose three
constant bits Yosys had already removed, brought it to 22,476.

Verification
------------

The ordering and forwarding rules are model-checked in Murphi before the RTL
is written, and so is the link. The testbench below has run against the RTL
and against a behavioural stand-in. ``make model`` builds the three models in
``tests/cases/lsu/model/`` with rumur, compiles the verifiers with ``-O2 -mcx16`` and runs each with a limit of five minutes on
two threads (``MODEL_THREADS``). It fails when a model reports an error, runs
past the limit, or prints no status line and state count. It is not part of
CI. Fields that are idle (a free entry, the wait index of an entry that does
not wait, the mark of a store whose older loads have left) are undefined in
the models, so a read of one is reported as an error.

The order and forwarding models use the smallest size at which requests collide: one lane per
request, a load queue and a store queue of two entries, two tags and one
memory word whose elements lie at offsets 0, 2 and 4, which gives full,
partial and no overlap. The memory word is held as four pairs of bytes.

Order model
~~~~~~~~~~~

``lsu_order`` holds the vector unit, both queues, the send logic, the request
and response FIFOs as ordered channels, the tag table, the memory with
responses in any order, and both resets with the link between them. Every
step is atomic. G searches and resolves a load in the step that allocates it.
Each side stops using the FIFOs when it sees the other side's reset, which
can happen any number of steps after the reset asserts. A response with an
idle tag, and a response FIFO entry that names an entry that is not SENT, are
errors. Its checks are these:

================================ ======================================================================
Check                            Rule
================================ ======================================================================
tag owners                       a tag is busy or stale exactly while one load at the memory holds it
load entry owners                while the link is up, an entry is SENT exactly while one request,
                                 busy tag or response names it
one message per sent load        no entry is named by two of them, and no two busy tags name one entry
data and order                   a load that the memory takes reads the youngest older store to its
                                 bytes, or the memory, and a forwarded load gets the youngest older
                                 store
memory under no queued store     a pair that no queued store writes holds the last store to it
send pointer                     ``load_send`` lies between ``load_head`` and ``load_tail``
older-loads mark                 a store whose older-loads bit is clear has its mark between
                                 ``load_send`` and ``load_tail``
wait target held                 the store that a WAIT entry waits on is in the store queue
deadlock                         rumur's check for a state without a move
requests drain                   from every state, a state with empty queues and FIFOs, idle tags and
                                 the link up can be reached
================================ ======================================================================

The reference is a copy of the memory to which every store request is
applied at once. A reset marks the pairs of every store then queued as
unknown, and so does a store that leaves the store queue while the memory side
is in reset. A pair is known again once no queued store writes it, because
later loads must then read the memory.

Only one reset may assert in a run (``rst_vu_n``, ``rst_mem_n`` or both at
once), and no reset can assert once it is spent. A reset returns the idle
start state to itself, so every state that a run reaches with the reset
unspent is also reached with it spent. ``requests drain`` is therefore not
met by a reset in any state, and a stall that only a reset ends is reported.

Forwarding model
~~~~~~~~~~~~~~~~

``lsu_forward`` takes one rule per ``clk_vu`` edge. The rule reads the state
at the start of the cycle and writes the state after the edge, with G, S and R
as stated under Forwarding pipeline and the two hazard rules as the only
bypasses. In each cycle G takes a load, a store or nothing, the send logic
pushes the READY load at ``load_send``, the store at ``store_head`` whose
older-loads bit is set, or nothing, one SENT entry may be answered, and the
head row may be delivered. Queue entries with their states, wait indices and
marks, the three load pointers, the two store pointers and the S and R
registers are held. Each store entry also holds a generation bit, toggled on
every allocation, so that a reused entry is told apart from the store that S
matched. Its checks are these:

================================= ====================================================================
Check                             Rule
================================= ====================================================================
decision                          R writes what a search at the end of the load's G cycle decided:
                                  DONE from the same store for a full overlap, WAIT on the store for
                                  a partial overlap while it is queued after the edge, READY otherwise
store entry written while R reads a store is never written into the entry that S has just matched
wait target held                  a WAIT entry's store is queued and is the one it waited on
stages hold pending loads         the loads in S and R are PENDING
send pointer, older-loads mark    as in the order model
deadlock                          rumur's check
================================= ====================================================================

Link model
~~~~~~~~~~

``lsu_link`` holds the link of each side flop by flop as in the RTL: the
reset synchronizer, the request, acknowledge and waiting flops, the two-flop
request synchronizer, the four-flop acknowledge synchronizer, and both
crossing FIFOs of two entries with their counts, Gray pointers, four-flop
pointer synchronizers and registered storage writes. The vector-unit side
writes the request FIFO and reads the response FIFO, and the memory side does
the reverse. A step is an edge of one clock, an edge of both clocks at the
same instant, or the assertion or release of a reset. At an edge of both
clocks each side samples the other's values from before the edge. A side that
is live may push at an edge when its FIFO is not full, and pop when the other
FIFO is not empty. Either reset may assert at any moment and any number of
times, also in the middle of a handshake and before the link has recovered.
It clears its side at once, except the write count, the write pointer and a
pending storage write, which change at the next edge of their clock.

Neither clock has more than ``RUN_LIMIT`` edges between two edges of the
other. The limit is 2 in ``make model``, so the ratio of the clocks may lie
anywhere from 1/2 to 2 and change at every edge. ``make model-link
LINK_RUN_LIMIT=N`` runs the model with another limit, and 0 leaves the clocks
free.

The model holds no data. Each storage entry is OLD, FRESH, STALE or TAKEN,
and every entry starts OLD. A write makes its entry FRESH and a read makes it
TAKEN. When a side's reset asserts, every entry of the FIFO that it reads
becomes OLD, and every FRESH entry of the FIFO that it writes becomes STALE,
because the other side may still take it until it sees the reset request.
When a side sees a reset request leave its synchronizer, the STALE entries of
the FIFO that it reads become OLD, and so does everything that it has written
since that reset, which is lost. A storage write that is pending when its
entry is discarded leaves the entry OLD. The checks are these:

=========================== =======================================================================
Check                       Rule
=========================== =======================================================================
taken once                  no entry is read while TAKEN (``memory takes a request twice``,
                            ``response read twice``)
nothing from before a reset no entry is read while OLD (``memory takes a discarded request``,
                            ``discarded response read``)
nothing lost                no FRESH entry is written again before it is read (``request
                            overwritten before the memory took it``, ``response overwritten
                            before it was read``)
FIFO pointers agree         while both sides are live and no reset request is high or in a
                            synchronizer, each FIFO's count leads its read pointer by at most two,
                            every stage of its write pointer's synchronizer lies between the two,
                            and every stage of its read pointer's synchronizer lies between the
                            count less two and the read pointer
link comes back             from every state, a state with both sides live and neither reset
                            asserted can be reached
=========================== =======================================================================

The pointer check waits for reset requests in flight, because a request
crosses two flops and so reaches the other side ahead of every pointer that
its reset changed.

Decisions made for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Control never depends on data, so data are cut to what tells two writes
apart. A store writes one bit to both of its pairs, and it may write a one
only while no one is stored or in flight, which keeps every pair of writes
that a load could confuse distinct on some path. A pair that no queued store
writes is inverted everywhere to keep it at zero in the memory. Responses
carry no data. A load from the memory is checked when the memory takes it,
and the ownership checks show that its response returns to the same entry.

The output register and the memory's acceptance of a request are one step
in ``lsu_order``. A request held in the register when the link falls is then
taken at once, which the memory may do in any case. Both send candidates may
go first when both are present, which includes the alternation that the
design uses. The load and store pointers are rotated by a whole queue, which
changes no index, and the models compare only pointer differences.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

``lsu_order`` did not finish with FIFOs of two entries. With two resets a
run it had explored 16.7 million states at the five-minute limit on two
threads, and with one reset 7.5 million states in four minutes on one
thread (both before the rule that asserts both resets at once was added). It
is therefore cut down to FIFOs of one entry and one reset a run, and it does
not check two requests in one FIFO, or a second reset before the link has
recovered from the first. ``lsu_link`` checks these cases for the link and the
FIFO pointers, but it has no queues, tags or data, so it does not show what a
lost or repeated request would do to them. In ``lsu_link`` the crossings have
no delay, a reset reaches every flop of its side at the same moment, and the
bits of a pointer cross together, so a flush that changes several Gray bits at
once is never seen as a mix of old and new bits. The clocks are bounded as
stated under Link model, and a ratio that swings further within a few cycles
is checked only by hand (Results below). Neither the order nor the
forwarding model has masked-off, crossing or withdrawn lanes, fault bits or
more than one lane per request, and ``lsu_order`` has no output register of
its own. A response taken at the edge at which the link is seen down
(design review row L3) cannot occur, because steps are atomic. The models do
not time anything, so the rate of the FIFOs (row L6) is left to the
testbench.

Results
~~~~~~~

The models were run by ``make model`` on commit cc4ceb6 with rumur
v2025.02.02 from the Debian package, GCC 12.4 and two threads, on a machine
shared with layout runs. The whole target, planted faults included, took
6 minutes 53 seconds.

=========== =========== ============ ========== ========
Model       States      Rules fired  Time       Result
=========== =========== ============ ========== ========
lsu_order   3,759,511   11,661,272   121 s      no error
lsu_forward 17,032      91,048       1 s        no error
lsu_link    3,782,321   20,227,787   158 s      no error
=========== =========== ============ ========== ========

The first complete run of ``lsu_order`` failed ``memory under no queued
store`` with the reference rule that the testbench had then. After
``rst_mem_n`` asserts, a store request is taken and its store leaves the
store queue into the request FIFO, and the vector-unit side then sees the
reset and discards the FIFO. The store is lost, as the reset table states,
but it was requested after the reset asserted, so the bench's rule kept its
bytes known. The rule now also covers such stores (below), and the test
``mem_reset_store`` repeats the trace. ``lsu_forward`` found no fault in the
forwarding pipeline at this size.

``lsu_link`` was written when a second reset in the handshake had been seen to
replay requests. Its first version (commit 297c919), with free clocks and
without edges of both clocks at once, failed on that RTL after 6,317 states
with ``discarded response read``. On the link and FIFO of that RTL, put back
into the present model, it fails at a ratio limit of 2 after 695,568 states
with ``request overwritten before the memory took it``. ``rst_vu_n`` asserts,
and ``rst_mem_n`` asserts after the vector-unit side has sampled the memory
side's acknowledge. That acknowledge clears the vector-unit request, the
memory side acknowledges the same request again after its reset, and the
second acknowledge arrives once both sides are live. The vector-unit side then
clears its FIFO pointers alone and writes entry 0 again before the memory has
taken it. Fault L1 below puts back only the old link and is caught the same
way.

On the mended RTL the model passes at higher limits run by hand, and fails
once one clock may run six edges between two of the other:

===== =========== ============ ====== ==========================================
Limit States      Rules fired  Time   Result
===== =========== ============ ====== ==========================================
2     3,782,321   20,227,787   158 s  no error (``make model``)
3     5,718,941   31,204,981   232 s  no error
5     9,798,745   53,624,947   384 s  no error
6     625,802     2,782,521    10 s   ``memory takes a discarded request``
none  143,951     630,686      2 s    ``discarded response read``
===== =========== ============ ====== ==========================================

In both failures one side is reset while its clock is slow and the other
clock samples its old write pointer into the pointer synchronizer. The write
pointer is cleared only at the reset side's next edge, and that clock then
runs six edges alone, which ends its handshake before the other clock's next
edge. The other side goes live three of its edges later, while the cleared
pointer is one flop short of the end of its synchronizer, and it reads an
entry from before the reset. The ratio must swing by a factor of about twelve
within the handshake, so no pair of steady clocks does this. A side that is
reset again while the other side's acknowledge of its previous request is
still high takes that acknowledge for its new request, so its handshake can
end before the other side has seen the new request. The model found no error
from this up to a limit of 5. The vector unit's ``vu_link`` and ``vu_fifo``
have the same logic, and the same results apply to them.

Each check was seen to fail on a copy of a model with one planted fault
(``tests/cases/lsu/model/faults.tsv``), which ``make model`` runs first:

== =========== ============================================================ ==============================
ID Model       Fault                                                        Caught by
== =========== ============================================================ ==============================
O1 lsu_order   a row is offered before ``load_send`` leaves it              send pointer
O2 lsu_order   the older-loads bit is not set when G writes a store while   older-loads mark
               ``load_send`` equals ``load_tail``
O3 lsu_order   a tag is taken without looking at its state                  tag owners (free tag assertion)
O4 lsu_order   a store leaves ahead of an older load                        data and order
O5 lsu_order   the reference keeps a store pushed during ``rst_mem_n`` as   memory under no queued store
               known
O6 lsu_order   ``load_send`` stops at a DONE entry                          deadlock
W1 lsu_forward R writes WAIT on a store that leaves at the same edge        decision
W2 lsu_forward a store entry freed at an edge is allocated at that edge     store entry written while R
                                                                            reads
W3 lsu_forward S selects the oldest overlapping store                       decision (wrong store entry)
L1 lsu_link    a side is live once it sees no request or acknowledge, as    nothing lost
               before the mend
L2 lsu_link    the read pointer is kept while the link is down              nothing from before a reset
L3 lsu_link    the reset synchronizer never releases                        link comes back
L4 lsu_link    a pop does not advance the read pointer                      taken once
L5 lsu_link    the FIFO pointers cross two flops, as the requests do        FIFO pointers agree
== =========== ============================================================ ==============================

Testbench
~~~~~~~~~

The testbench has one test for each row of this table. It is described under
Testbench. A store whose request was taken within three
``clk_vu`` cycles after ``rst_mem_n`` asserted is also unknown in the
reference (row L7 of the design review).

================ ===================================================================
Test             Traffic
================ ===================================================================
random           unit-stride, strided and indexed requests over a wide address range
forward          addresses within a few words, so that every forwarding case occurs
full             long stalls on the memory and on load rows, so that both queues fill
crossing         offsets above 4 in loads and stores
bad_tag          responses with idle tags injected among real ones
vu_reset         ``rst_vu_n`` alone, in mid-traffic
mem_reset        ``rst_mem_n`` alone, in mid-traffic
mem_reset_store  a lone store lane taken in the cycle after ``rst_mem_n`` asserts, with the
                 queues empty, a second store inside or just after the window, then a load
                 of the bytes of both
both_reset       both resets, independently
done_rows        one load held back by the memory while later rows complete at once
withdraw         ``vu_req_valid`` lowered at a random lane, then another request
reset_tags       ``rst_vu_n`` alone, with a response taken in every cycle around it
joined_reset     ``vu`` joined as above, ``rst_mem_n`` while its loads are out
stream           unit-stride loads into a memory that is always ready
second_reset     a reset of one side, and one of the other side while the link recovers
                 from the first
wait_reuse       a load entry left in WAIT by ``rst_vu_n`` and allocated again at the
                 edge at which its store leaves
wait_powerup     the same with an entry that starts in WAIT after power-up
================ ===================================================================

Testbench
---------

The testbench ``lsu_tb`` contains ``lsu`` as ``dut`` and the module
``lsu_driver``, which drives both sides, plays the memory and holds the
reference model. Its results on the RTL are given at the end of this
section, and the other figures come from the behavioural stand-in.

Reference model
~~~~~~~~~~~~~~~

The reference applies every request at once in the vector unit's order. A
request enters it in the cycle in which it is first offered, not when it is
taken, because the lanes that G has handled can reach the memory before the
last lane is taken. Each accessed store lane is kept per byte, and a load byte
is expected to hold the byte of the youngest older store to that address, or
the memory's first contents, which are a hash of the byte address.

A store that is not yet written becomes doubtful when a reset asserts, when
its request is withdrawn, or when its request is first offered less than three
``clk_vu`` cycles after ``rst_mem_n`` asserts. The window is counted from the
offer, not from the transfer, because the first lane of a request offered in
the cycle after the reset can leave the store queue before the vector-unit
side sees the reset. It thus covers every store whose request is taken
within three cycles. A load byte whose youngest
older store is doubtful is not checked, and the store becomes certain again
if the memory writes it. A load lane may fault only if ``rst_mem_n`` asserted
while its request was offered or waiting for its row, or less than six
``clk_vu`` cycles before the request was offered. It must fault if the
memory had taken its load and not answered it when ``rst_mem_n`` asserted,
unless another recent load has the same address, because the bench then cannot
tell the two loads apart.

The memory matches each store it takes with the oldest store of the
reference that it has not yet written. A doubtful store may be passed over,
and it is then lost for good. Loads leave the load queue in order, so the
memory matches each load with the oldest unsent load of the reference that
has its word and mask and for which every byte in memory was last written by
the store that the reference expects. Loads passed over in this search are
taken to have been forwarded. This check fails as soon as a load passes an
older store to the same bytes, or a store passes an older load.

A request offered before ``rst_vu_n`` asserts can reach the memory only until
the memory side has seen the reset, at the third ``clk_mem`` edge at the
latest, and the request then moved into the output register is taken at the
fourth. From the fifth edge on, the memory matches none of its stores and
loads, except a request that has waited in the output register since then.

Checks
~~~~~~

Every run fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Failure
   * - load rows
     - A row is delivered with no load request outstanding, or out of order.
       An accessed byte differs from the reference. A lane that crosses a
       word has no fault bit, a masked-off lane that does not cross has one,
       or a lane faults or returns data against the rules above.
   * - store order
     - A store at the memory is not the next store of the reference (word,
       mask and the data in the mask). A store that no reset made doubtful
       has not reached the memory at the end.
   * - load order
     - A load at the memory fits no unsent load of the reference.
   * - requests after ``rst_vu_n``
     - A request offered before ``rst_vu_n`` asserted reaches the memory later
       than the rule above allows, or the memory is offered again a store that
       it has written or a load that it has taken.
   * - link
     - ``vu_live`` or ``mem_live`` falls more than 3.5 periods of its own
       clock after the last assertion of either reset, which is later than
       the request crossing allows.
   * - tags
     - A load carries a tag whose response the memory still owes. At the end
       the memory holds back every response while three load rows are
       offered, and it must be offered exactly TAGS loads.
   * - ``mem_rsp_error``
     - It is not high in exactly the cycle after each response with an idle
       tag is taken.
   * - ports in reset
     - ``vu_req_ready`` or ``vu_load_valid`` is high while ``rst_vu_n`` is
       low, ``mem_req_valid`` or ``mem_rsp_ready`` is high while ``rst_mem_n``
       is low, or a ready output is high at one of the first three edges of
       its clock after its reset ends.
   * - memory request
     - An offered request changes or is withdrawn before it is taken, other
       than by ``rst_mem_n``.
   * - ``vu_store_fault``
     - The number of cycles in which it is high differs from the number of
       accessed store lanes that cross a word. Runs with resets or withdrawn
       requests check only that it is not higher.
   * - watchdog
     - No port moves for 4,000 times the sum of the ``clk_vu`` period and 2.2
       times the ``clk_mem`` period while a request, a row or a response is
       outstanding, or the traffic does not drain at the end. A run also
       stops at 6 ms of simulated time.

The link check reads ``vu_live`` and ``mem_live`` inside ``dut``, and
wait_reuse and wait_powerup also read the store queue's head, the load queue's
tail and the states of its entries. ``bench.py`` defines the macro
LSU_PROBE_RTL or LSU_PROBE_MODEL, which selects these names in the RTL or in
the stand-in. signoff builds the bench without either, so its bench check
runs without the link check, and the three tests fail there.

Stimulus
~~~~~~~~

A run offers 1,000 requests (400 in stream), 40% of them stores, 30% indexed
and the others unit-stride, stride 0 or a multiple of the word, with a
quarter of them on a random mask. A fifth of the requests fall within eight
words, so that loads meet queued stores, and the others over 2\ :sup:`27`
bytes and near the top of the address range, where addresses wrap. Offsets
above 4 occur only in the crossing test. A request is offered in 70% of the
free ``clk_vu`` cycles (30% with ``+stalls``), load rows are taken in 80% of
the cycles (25%), and the memory takes requests in 75% of its cycles (30%)
and answers loads in random order 1 to 12 cycles after taking them (1 to 40).
``+drift`` changes the ``clk_mem`` period every 32 to 256 of its cycles to
between 0.4 and 2.2 times ``+mem_ns``, as in the vector unit's bench.

Resets are asserted every 300 to 1,500 ``clk_vu`` cycles, between 0.1 and 0.4
periods after an edge of their own clock so that the bench always knows which
came first, and released at a falling edge. Half of the ``rst_vu_n`` pulses
wait until the memory owes a response and half of the ``rst_mem_n`` pulses
until a store is on its way. In every run a request is on offer during each
``rst_vu_n`` and in the first cycle after it ends. During each ``rst_mem_n``
a response with an idle tag is on offer and ``mem_req_ready`` is high, so
both wait on the port in the first cycle after the reset ends.

In mem_reset_store the bench stops offering before each ``rst_mem_n`` pulse
until every load row is delivered and every store is written. It then offers
a store request with stride 0 and only lane 7 accessed, and asserts
``rst_mem_n`` at the falling ``clk_vu`` edge before the edge that takes it.
The assertion moves 0.15 periods later when a rising ``clk_mem`` edge is due
within 0.05 periods. A second store request, with only lane 0 accessed, is
offered at the edge that takes the first in odd pulses, and at the first edge
after the three-cycle window in even ones. Once it is taken, a load request
reads the element of the first store in lane 0 and that of the second in
lane 1, and random traffic resumes.

In second_reset the ``clk_vu`` and ``clk_mem`` periods are set in turn to 10
and 1 ns, 1 and 10 ns, 10 and 10 ns, 10 and 3.7 ns, and 5.7 and 27 ns. Random
traffic flows with the memory always ready. Each step asserts one reset 0.1 to
0.4 periods after an edge of its clock and the other reset a delay later, once
in each order. Each reset is held for three periods of the slower clock and
then until its own clock has had a rising edge, and it is released at a
falling edge. The delay runs from half a period of the faster clock to 18
periods of the slower one, past the link's return, in at most 240 steps of at
most 0.37 periods of the faster clock. A reset that would fall within 20 ps of
an edge of either clock is moved on in steps of 11 ps. After both resets the
bench waits for the link and then for 15 to 40 ``clk_vu`` cycles of traffic.

wait_reuse runs the failing case of the load queue with both clocks at 10 ns.
An episode pulses ``rst_vu_n`` with the queues empty, so that both tails start
at zero, and offers during the pulse a store request with lanes 0 to 5
accessed while ``mem_req_ready`` is low. Stores 0 to 4 fill the request FIFO
and the output register, and store entry 5 stays queued. A load request
follows whose lane j alone is accessed and overlaps store 5 in part, so that
load entry j waits on it. ``rst_vu_n`` is pulsed again with the same store
request on offer, and lane 6 is accessed as well in the full variant. Then
``mem_req_ready`` rises and a load request is offered whose lane j is masked
off, lies at offset 6, or has the address of store 6, with its other lanes
masked off. The load is offered 0 to 12 cycles, less j, after the memory is
ready, for every lane j and variant, 312 episodes in all.

wait_powerup starts the RTL's flops at random with ``+verilator+rand+reset+2``
and asserts no reset but the one at power-up, during which no request is
offered. Verilator draws one value for each array from the seed and the
array's name, so every load queue entry starts in the same state, and the
seeds of the three runs start them in WAIT on store entries 15, 6 and 10. The
bench takes the first entry in WAIT on a store entry w of 6 or above, offers
load rows with every lane masked off up to its row, and stores that drain up
to store entry w - 7. It then holds stores w - 6 to w (and w + 1 in the full
variant) with ``mem_req_ready`` low. One request taken by the memory measures
the delay from a freed slot to the next store leaving, and the memory is made
ready again at the time that lets store w leave at the edge at which G
allocates the entry for the load request of the variant. A change of
Verilator's random start or of these names can start the entries elsewhere,
and the run then fails with no entry in WAIT. The port checks in
reset start at the second edge of each clock in this run, because a flop
whose asynchronous reset comes from another flop that starts at zero is
cleared only at the first edge.

The injected response uses the highest free tag, because a load takes the
lowest. While it waits, ``mem_req_ready`` is held low whenever fewer than
three tags are free, so that no load can take the injected tag before the
response is taken.

Runs
~~~~

``design.json`` lists the first twelve runs below. signoff adds
``+period_ns=5.7``, the ``clk_vu`` period, and ``+mem_ns`` is that period
unless a run sets it. The ``clk_vu`` period is that of the vector unit's
``clk_mem`` at full size. The ``clk_mem`` period of 5.7 ns stands in until the
flow of this block sets one. signoff accepts at most twelve runs of one bench,
and the list is full. mem_reset_store, second_reset and wait_reuse therefore
run only through ``bench.py``, which starts them in ``lsu_tb`` after the
twelve runs, followed by the three runs of wait_powerup against the RTL alone,
because the stand-in resets its load states. ``+vu_ns`` sets the ``clk_vu``
period in place of ``+period_ns``. joined_reset, which needs the vector unit
beside ``lsu``, runs in its own top ``lsu_joined_tb``. signoff's bench check
runs none of these.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Run
     - Traffic and its own check
   * - test=random seed=1 mem_ns=5.7
     - both clocks at the periods of ``design.json``
   * - test=forward seed=2 stalls
     - every forwarding case occurs, as counted below
   * - test=full seed=3 drift
     - spells of 50 to 400 ``clk_vu`` cycles in which load rows, requests or
       responses are held at random. A load request and a store request each
       wait 40 cycles at least once, and the memory owes TAGS loads at least
       once.
   * - test=crossing seed=4 drift mem_ns=4.3
     - half of the requests on any offset, and at least one store lane
       dropped
   * - test=bad_tag seed=5 drift mem_ns=27
     - at least 20 responses with idle tags taken
   * - test=vu_reset seed=6 drift
     - at least three ``rst_vu_n`` pulses
   * - test=mem_reset seed=7 drift stalls mem_ns=23
     - at least three ``rst_mem_n`` pulses
   * - test=both_reset seed=8 drift
     - at least three pulses of each reset
   * - test=done_rows seed=9
     - repeated groups of eight requests, each two store rows, a load row
       whose lane 0 goes to the memory and whose other lanes match the second
       store row, three load rows that match it too, a store row and a load
       row that two of its stores cover. The memory stalls for 150 cycles at
       the start of each group and answers in the next cycle. The bench
       cannot see ``load_head`` or ``load_send``, so a row delivered too early
       shows as a deadlock or as a load out of order.
   * - test=withdraw seed=10 stalls mem_ns=3.1
     - a request is withdrawn in 8% of the cycles in which it is offered,
       and at least 20 are withdrawn
   * - test=reset_tags seed=11 drift
     - before each ``rst_vu_n``, responses are held until ten loads are
       owed, and then one is offered in every cycle from one to four
       ``clk_mem`` cycles before the reset to 2 to 12 cycles after it
   * - test=stream seed=12
     - unit-stride loads, both clocks at 5.7 ns, every port always ready and
       responses after four cycles. At least 350 elements are taken by the memory in the 1,000
       ``clk_mem`` cycles that start 300 cycles after the 40th request.
   * - test=mem_reset_store seed=14 mem_ns=4.3
     - at least three lone store lanes taken at the first ``clk_vu`` edge
       after ``rst_mem_n`` asserts, and at least two second stores inside the
       window and two after it. A second store after the window is never
       doubtful, so it must reach the memory and the load must return it.
   * - test=second_reset seed=15
     - the five sweeps above, 1,772 pairs of resets. The link must be back
       within 60 periods of the slower clock after the later release, and on
       the RTL within the bounds of the vector unit's Clocks and resets.
   * - test=wait_reuse seed=16 vu_ns=10 mem_ns=10
     - the 312 episodes above. Store entry 5 must leave at the edge at which
       G allocates load entry j in at least one episode of every lane and
       variant.
   * - test=wait_powerup seed=17 vu_ns=10 mem_ns=10 verilator+rand+reset+2,
       with variant=masked verilator+seed+3, variant=crossing
       verilator+seed+17 and variant=full verilator+seed+23
     - one try of the variant. Store w must leave at the edge at which G
       allocates the entry.
   * - test=joined_reset seed=13 core_ns=7.2
     - ``vu`` and ``lsu`` joined as under Ports, 600 loads and stores of
       ``vu``, and ``rst_mem_n`` every 200 to 800 cycles while the memory
       owes loads. The run fails if ``vu`` answers a load without
       ``rsp_error`` after a row with a fault bit was offered to it, or if
       fewer than five resets find loads at the memory.

The forward test counts each load lane when its request is first offered,
against the stores that the memory has not yet written. The youngest
overlapping store gives a full overlap (same address) or a partial one, a
partial overlap whose bytes two or more stores cover is counted apart, and
a store in the same word that shares no byte counts as no overlap. A partial
overlap whose store is written between the offer and twelve ``clk_vu`` cycles
after the transfer counts as a store leaving during the search. These counts
are estimates from the ports.

Stand-in and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lsu_model`` is a behavioural module with the ports of ``lsu``, written from
this specification so that the bench can run before the RTL exists. It
resolves a load against the store queue in G, which is the decision that S
and R must reproduce, and its crossing FIFOs have no pointer latency, so it
streams faster than the RTL can (809 elements in 1,000 cycles in the stream
run). Its passing shows only that the
bench accepts one reading of this specification. Its link follows the rule of
the vector unit, by which a side that has seen the acknowledge of its own
request fall ignores the other side's acknowledge.

The stand-in's vector-unit side pushes into the request FIFO up to the second
``clk_vu`` edge after ``rst_mem_n`` asserts. With its parameter
MEM_REQUEST_FLOPS at 3 it pushes up to the third edge, as a design whose first
synchronizer flop resolves one cycle late would. A store offered at the first
edge after ``rst_mem_n`` asserts is then lost, and ``lsu-tb-model`` runs
mem_reset_store on this variant as well. ``bench.py`` writes a module
``lsu`` under ``build/lsu_tb/`` that wraps the stand-in, or a port-only shell
read from the port tables above, and builds and runs the bench:

============= ======================================================================
Target        Runs
============= ======================================================================
lsu-tb        every run against the RTL of ``design.json``, failing while it is missing
lsu-tb-shell  builds both benches against the port-only shell
lsu-tb-model  every run but wait_powerup against the stand-in, and mem_reset_store
              against its variant
lsu-tb-faults every planted fault below, each of which must fail its run
============= ======================================================================

Each planted fault changes one output of the stand-in in the wrapper, or one
rule in a copy of its text. All were caught on commit cf762b9:

===================== =================================================== =============== =======================================
Fault                 Change                                              Run             First error
===================== =================================================== =============== =======================================
load_data             bit 0 of ``vu_load_data`` inverted                  random          load byte differs from the reference
req_ready_in_reset    ``vu_req_ready`` high in reset                      vu_reset        ``vu_req_ready`` high in reset
rsp_ready_in_reset    ``mem_rsp_ready`` high in reset                     mem_reset       ``mem_rsp_ready`` high in reset
one_tag               every load on tag 0                                 random          tag given while its response is owed
no_error              ``mem_rsp_error`` never raised                      bad_tag         idle response without ``mem_rsp_error``
no_crossing_fault     ``vu_load_fault`` always low                        crossing        crossing lane without a fault
overlap               only equal offsets overlap                          forward         load ahead of an older store
store_passes_load     stores ignore older loads                           forward         load fits no load in order
send_pointer          rows offered before ``load_send`` leaves            done_rows       watchdog, one row owed
stale_wins            stale rule wins over a response                     reset_tags      3 loads offered at the end, not 16
withdraw_ignored      withdrawal not seen by G                            withdraw        load fits no load in order
sent_kept             SENT lanes kept when the link falls                 mem_reset       watchdog, four rows owed
store_leaves_in_reset stores leave the store queue while the link is down mem_reset_store load ahead of an older store
second_acknowledge    the memory's late acknowledge seen again            second_reset    ``vu_live`` falls with no reset
separate_resets       ``vu`` joined without the reset rule                joined_reset    load answered after a faulted row
===================== =================================================== =============== =======================================

The send_pointer, stale_wins and separate_resets faults are the failing cases
of design review rows L1, L3 and L4, and withdraw_ignored is that of L2.
store_leaves_in_reset is also caught by eight of the twelve runs of
``design.json``, whose stores lose their order when the link first comes up.
mem_reset_store catches it through a store after the window, which the bench
doubted while its window for stores was six cycles long.

Results on the stand-in
~~~~~~~~~~~~~~~~~~~~~~~

On commit cf762b9 with 2 cores, ``make lsu-tb-model`` passed all seventeen
runs in 3.5 s of runs, and ``make lsu-tb-faults`` caught 15 of 15 faults in
286 s. The stand-in's old link, which second_acknowledge restores, fails
second_reset in the sweep at 10 and 1 ns. The figures below are from commit
361c4ce.

On commit 361c4ce with 2 cores, ``make lsu-tb-model`` passed all fifteen
runs in 1.3 s of runs, after 18.6 s, 7.6 s and 17.6 s to build ``lsu_tb``,
``lsu_joined_tb`` and ``lsu_tb`` on the variant. ``make lsu-tb-faults``
caught 14 of 14 faults in 240 s. ``make lsu-tb-shell`` built both benches,
and the shell failed the twelve runs of ``design.json`` and mem_reset_store
on the watchdog. The thirteen tests of ``lsu_tb`` also passed over seeds 1
to 10 with no option, ``+drift``, ``+stalls``, ``+drift +mem_ns=23``,
``+mem_ns=3.1 +stalls`` and ``+drift +stalls +mem_ns=27``, on the stand-in
and on its variant, 1,560 runs in 93 s.

In the run of mem_reset_store, 8 of 8 lone stores on the stand-in and 9 of 9
on the variant were taken at the first ``clk_vu`` edge after ``rst_mem_n``
asserted, and every one of them was lost. The variant lost 5 of 5 stores
inside the window and the stand-in none of 4, and every store after the
window was written. The rule of row L7 was also tried on copies of the bench
in ``build/``, each built and run by ``bench.py --design``:

========================== ========================== ===========================================
Store window of the bench  Stand-in                   mem_reset_store
========================== ========================== ===========================================
none                       as written                 pass
none                       MEM_REQUEST_FLOPS at 3     fail, a load of word 0046c324 fits no load
                                                      in order (the lost store was expected)
six cycles, as before      as written and at 3        pass
six cycles, as before      store_leaves_in_reset      pass (fault missed)
three cycles               store_leaves_in_reset      fail, as in the table above
========================== ========================== ===========================================

A lone store taken after ``rst_mem_n`` asserts was offered before it, so the
bench doubted it without a window. The case that needs the window is a store
offered in the cycle after the reset, which only the variant loses.

Results on the RTL
~~~~~~~~~~~~~~~~~~

On commit 3d11fb0 with 3 cores, ``make lsu-tb`` passed all thirteen runs in
2.4 s of runs, after 13.6 s and 10.0 s to build the two benches:

============================================ ====== ======
Run                                          Result Time
============================================ ====== ======
test=random seed=1 mem_ns=5.7                pass   0.09 s
test=forward seed=2 stalls                   pass   0.19 s
test=full seed=3 drift                       pass   0.35 s
test=crossing seed=4 drift mem_ns=4.3        pass   0.12 s
test=bad_tag seed=5 drift mem_ns=27          pass   0.30 s
test=vu_reset seed=6 drift                   pass   0.13 s
test=mem_reset seed=7 drift stalls mem_ns=23 pass   0.42 s
test=both_reset seed=8 drift                 pass   0.14 s
test=done_rows seed=9                        pass   0.20 s
test=withdraw seed=10 stalls mem_ns=3.1      pass   0.12 s
test=reset_tags seed=11 drift                pass   0.13 s
test=stream seed=12                          pass   0.07 s
test=joined_reset seed=13 core_ns=7.2        pass   0.15 s
============================================ ====== ======

The stream run counted 444 elements in its 1,000 ``clk_mem`` cycles on that
commit. On commit 4e907ed it counts 395, which is the rate derived under
Parameters. The twelve
tests of ``lsu_tb`` were also run by a script outside the repository over
seeds 1 to 10 with the six option sets of the stand-in's sweep, 720 runs in
57 s on 3 cores. 702 passed. The 18
failures are stream runs with ``+stalls`` or ``+mem_ns=3.1``, which stay
below 350 elements because responses are then offered in 40% of the cycles or
the FIFO pointers take more ``clk_mem`` cycles to cross. The floor of 350 is
set for the stream run's own settings only. joined_reset passed with seeds 1
to 20.

signoff's design, bench, coverage, mutants, size and gatesim checks were run
on the same commit from a configuration outside the repository, which names
only the design, the kit, the 26,000 planned cells and the netlist of
``synth_count.sh``:

=========== ======================================================================
Check       Result
=========== ======================================================================
design      pass, 14 of 14 items
bench       pass, the twelve runs of ``design.json``
coverage    pass, 195 of 195 lines and 114 of 114 branches
mutants     pass, 28 of 30 over all modules and 17 of 20 in control logic caught
size        pass, 22,475 cells without buffers and ties
gatesim     error for the final netlist, which does not exist yet. The twelve
            runs pass on the synthesized netlist from three random starts
            and from all ones.
=========== ======================================================================

A further mutant was proved equivalent, because the send logic offers a push
only while the request FIFO is ready. Five survive. Two cost only rate, as the
overlap test widened to the whole word makes loads wait on stores that share
no byte, and an output register that is refilled only when empty leaves a
gap after every request. The vector-unit side's ``running`` flop left without
a reset changes no port, because ``vu_req_ready`` needs LANES lanes after a
reset and LANES is 8. The other two remove the memory side's own reset
request, or the vector unit's request as seen through two flops, from
``mem_live``, so the memory side counts as live for some cycles of a
handshake. No run tells the difference, which is a gap of the bench around
the link, whose logic is the vector unit's.

The rule that a row waits for ``load_send`` to leave it (design review row
L1) cannot be shown on the RTL by these runs. Faults were planted by hand in
copies of the RTL under ``build/``. With this rule removed from
``lsu_load_queue`` (a row offered once it is allocated and DONE), the
done_rows run passes, and the sweep fails only the same 18 stream runs. Freed entries keep their DONE code here, so ``load_send`` steps
over them one per cycle, and G, which reuses them in the same order from the
first, never overtakes it. The rule is kept as specified. The seven other
faults planted this way were caught: the stale rule winning
(reset_tags), withdrawal ignored (withdraw), WAIT on a leaving store,
the youngest store chosen by its index alone, without ``store_tail``, a store
passing an older load (all forward), SENT entries kept when the link falls,
and ``mem_rsp_ready`` high in reset (both mem_reset).

Link and load queue tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The five runs that ``bench.py`` adds for the link and for the load queue's
allocation were run with 2 cores on the RTL of commit 929846c, before the
link and the load queue were mended, with the bench of commit cf762b9, and on
commit cf762b9 itself. On 929846c the thirteen other runs of ``lsu_tb``
passed:

===================== ======= ===================================================== ======= ======
Run                   929846c First error on 929846c                                cf762b9 Time
===================== ======= ===================================================== ======= ======
second_reset          fail    ``vu_live`` fell 69.9 ns after the last reset          pass    1.2 s
                              asserted, then a store of request 756 reached the
                              memory a second time
wait_reuse            fail    load of word 003001b0 (a masked-off lane) fits no     pass    0.31 s
                              load
wait_powerup masked   fail    load of word 00300030 mask 00001111 fits no load      pass    0.03 s
wait_powerup crossing fail    load of word 00300031 mask 11000000 fits no load      pass    0.04 s
wait_powerup full     fail    load of request 2 lane 0 reached the memory ahead of  pass    0.04 s
                              the older store of request 1 lane 7
===================== ======= ===================================================== ======= ======

On 929846c second_reset first failed at 10 and 1 ns, with ``rst_vu_n`` first
and ``rst_mem_n`` 56.1 ns later. A copy of the bench that goes on after ten
errors failed seven pairs at that ratio, with delays from 56.1 to 60.6 ns, and
three pairs at 1 and 10 ns with ``rst_mem_n`` first, and none at the other
ratios. wait_reuse stops in the masked-off variant. Copies that ran only the
crossing or the full variant failed in their first episode that hits, with a
load of mask 11000000 and with a load ahead of the older store of lane 6.

On cf762b9 store entry 5 left at the allocation edge in 24 of the 312
episodes of wait_reuse, once for every lane and variant, and 1 to 6 cycles
before or after it in the others. second_reset measured the link's return
from the later release:

======= ======= ===== ================= =================
clk_vu  clk_mem Pairs Return            Outside the bounds
======= ======= ===== ================= =================
10 ns   1 ns    480   30.5 to 105.0 ns  3
1 ns    10 ns   480   30.5 to 105.0 ns  4
10 ns   10 ns   94    125.0 to 153.5 ns 0
10 ns   3.7 ns  260   57.3 to 115.8 ns  0
5.7 ns  27 ns   458   111.1 to 283.5 ns 0
======= ======= ===== ================= =================

The seven pairs outside came back 0.5 to 2.6 ns after the upper bound that
the specification then gave, 12 cycles of the clock released later plus 9 of
the other, 102 ns at these ratios. In each of them the two resets are
released within 2.6 ns of each other, the slower clock's first, so the slower
side's synchronized reset ends after the later release. The specification's
upper bound is now 12 cycles of the slower clock plus 9 of the faster (129 ns
at these ratios), and the run fails on the RTL outside the bounds. With the
earlier upper bound put back in a copy of the bench, the run failed on the
mended RTL with a return of 103.55 ns against 102 ns. The stand-in's link
returns sooner than the lower bound (85 ns against 92 ns in one pair), since
it does not copy the RTL's crossing flops, so the bounds are not applied to
it.

The five runs add 1.5 s of runs to ``make lsu-tb``, 4.2 s in all on cf762b9,
and no build.

These have not been run: the flow of this block and its timing, a
four-state simulation, and signoff's checks of the final netlist. The bench does not
check which free tag a load takes, the cycle in which ``vu_store_fault`` or
``vu_req_ready`` is high, or the fault bit of a masked-off lane that crosses a
word, which the RTL keeps low.
