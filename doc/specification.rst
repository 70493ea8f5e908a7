.. ============================================================================
.. specification.rst : block specification of Gilleleje-SGE
.. ============================================================================

=====================================
Gilleleje-SGE block specification
=====================================

1. Design
=========

Gilleleje-SGE is the sparse-matrix gather and merge engine of a graph analytics
accelerator. It takes 16 streams of CSR nonzeros, each sorted by column, merges
them into one sorted stream, issues one vector read for each distinct column,
and multiplies every nonzero by the returned vector element. The products go
to four row-accumulator outputs. The sustained rate is one nonzero per cycle
of the 1.1 GHz core clock.

The block is one flat partition (level and top module ``sge``) in ASAP7. It
holds nine SRAM macros and, in run R19, 39,235 cells after synthesis and
49,508 standard cells after routing. Its ports, registers
and their behaviour are given in the interface specification (document
"Gilleleje-SGE interface specification"). This document gives the
organisation, the pipeline rules that fix the cycle timing, the memories, the
floorplan and the clocking.

The pipeline timing is frozen. The waiter store of each slice was planned as
one 256x64 single-port macro. The memory release in use withdraws that shape,
so each slice now holds two 128x64 single-port macros split by depth. Latency
and rate are unchanged by that split, and the reference model, which keeps a
single 256-entry store per slice, checks this cycle for cycle.

1.1 Units
---------

The units are listed below in data-flow order. Each is one SystemVerilog
module in its own file.

=====================  =========  =====================================================
Unit                   Count      Function
=====================  =========  =====================================================
``sge_stream_in``      16         Port FIFO of one stream, stop rule
``sge_stream_stop``    1          Phase bound for the stop rule
``sge_merge_node``     15         Two-input comparator node with a 2-entry output FIFO
``sge_coalesce``       1          Opens and closes tags, deals waiters to the slices
``sge_tag_pool``       1          Free tags, pending bits and slice masks
``sge_response``       1          Two response ports, tag table read, walk dispatch
``sge_slice``          SLICES     Waiter pool, appender, walker, multiplier
``sge_waiter_store``   SLICES     Two 128x64 banks with the bank select
``sge_bf16_mul``       SLICES     BF16 by BF16 product in FP32
``sge_xbar``           1          SLICES x 4 crossbar with round-robin outputs
``sge_out_fifo``       several    2-entry output FIFO whose head drives the pins
``sge_ctrl``           1          AXI4-Lite slave and control registers
=====================  =========  =====================================================

SRAMs, clock gates and reset synchronizers sit behind the wrappers
``sge_sram_sp_128x64``, ``sge_sram_1r1w_128x64``, ``sge_clock_gate`` and
``sge_reset_sync``.

1.2 Sizes
---------

The main sizes are given below. ``SLICES`` is the sizing parameter of the
block. The requirements accept 3 or 4 slices, and the value is set in the
package ``sge_pkg``.

==========================  ======  ===============================================
Size                        Value   Derivation
==========================  ======  ===============================================
Streams                     16      One per row fetcher
Merge nodes                 15      8 + 4 + 2 + 1 in four levels
Tags                        128     Outstanding vector reads
Waiter slices (SLICES)      4       3 accepted, but see section 3.6
Waiters per slice           256     Two banks of 128 words
Recycle queue               32      Section 3.6
Walk queue per slice        4       Covers the 3-cycle credit loop with one spare
Output FIFO depth           2       One beat a cycle with a registered count
==========================  ======  ===============================================

2. Streams and merge tree
=========================

2.1 Port FIFOs
--------------

Each stream writes an accepted beat straight into a 2-entry FIFO at the edge
that accepts it, so the FIFO storage is the port register. ``st_ready`` is a
register. It is loaded at every edge with the following condition, in which
all terms are the values after that edge.

* The stream's port is out of reset.
* The FIFO holds at most one entry.
* The stream may run (section 2.4).

A stream that is popped every cycle keeps one entry and stays ready, so one
beat a cycle passes each port. The same structure serves the two response
ports.

2.2 Merge nodes
---------------

A node sees the heads of its two input FIFOs (left and right). A leaf node
takes streams ``2j`` (left) and ``2j+1`` (right). For the comparison a beat's
key is ``{last, col}``, so an end-of-phase marker compares above every
column. In each cycle a node acts as follows, and only when its output FIFO
held fewer than two entries at the start of the cycle.

#. Both heads present and both are markers: pop both and push one marker.
#. Both heads present and the left key is less than or equal to the right
   key: pop the left head and push it.
#. Both heads present otherwise: pop the right head and push it.
#. A head is missing: do nothing.

Equal columns therefore pass left input first, an input that has delivered
its marker lets the other input through alone, and the node emits its own
marker after both. Because the push condition uses only the node's own count,
``ready`` never crosses a level combinationally, and a FIFO that is popped
every cycle is refilled every cycle.

A beat accepted at a stream port in cycle ``t`` is in the stream FIFO after
edge ``t+1`` and reaches the root's output FIFO after edge ``t+5`` when
nothing stalls.

The merging of sorted coordinate streams by a tree of two-input mergers, and
the buffering between its levels, follow "La Superba: an optimization-granular
analysis of sparse accelerators", sections III-C (high-radix merger and merge
tree FIFOs) and V-C (array-based merger).

2.3 Phases
----------

A phase is a run of nonzeros on every stream that ends with one marker beat
per stream. A marker carries no nonzero, so an empty phase is a single marker.
The root emits one marker per phase.

2.4 Stopping the streams
------------------------

Each stream counts the markers it has accepted (``M``) and keeps a bit
``open`` that is set by an accepted nonzero and cleared by an accepted marker.
While the core's copy of ``CTRL.ENABLE`` is 1, a bound ``B`` is loaded at
every edge with the largest ``M + open`` over all streams, taken after that
edge. When ``ENABLE`` falls, ``B`` holds its value. A stream may run while
``ENABLE`` is 1, or while its ``M`` is below ``B``.

So when ``ENABLE`` falls, every stream stops after the marker of the newest
phase that any stream has started, and a stream that has already passed that
marker stops at once. All streams stop at one phase boundary, the phase
completes, and the core drains. After reset ``M``, ``open`` and ``B`` are 0,
so the streams stay stopped until software sets ``ENABLE``.

In the RTL, ``M`` and ``B`` are 5-bit counters compared by signed difference.
A stream can lead another by at most 11 markers (3 in its port FIFO and 2 in
each of the four node FIFOs), so the difference never wraps.

3. Tags, waiters and the pool
=============================

3.1 Coalescer
-------------

The coalescer consumes the root's output head ``H``. It holds at most one
open tag, with its column, a mask of the slices that got waiters, and the
head and tail index of each of those slices. A deal pointer names the slice
that takes the next waiter. It advances by one, modulo ``SLICES``, after
every waiter and carries on from tag to tag.

Three conditions are used below. A *free tag* is present when the tag pool's
next-tag register is valid. The *due slice is ready* when its ``accept``
output is 1 and its ``free_low`` output is 0. There is *request room* when
the vector request FIFO held fewer than two entries at the start of the
cycle. In each cycle the coalescer takes the first case that applies.

=========================================  ==============================================================
Head and state                             Action
=========================================  ==============================================================
No head                                    None
Marker, tag open, request room             Close the tag and pop the marker
Marker, tag open, no request room          Wait
Marker, no tag open                        Pop the marker
Nonzero, same column, due slice free_low   Close the tag if there is request room, else wait. Keep ``H``
Nonzero, same column, due slice ready      Append ``H`` to the open tag and pop it
Nonzero, same column, otherwise            Wait
Nonzero, new column, request room          Close the tag. If a free tag is present and the due slice is
                                           ready, also open a new tag with ``H`` and pop it
Nonzero, new column, no request room       Wait
Nonzero, no tag open                       Open a new tag with ``H`` if a free tag is present and the due
                                           slice is ready, else wait
=========================================  ==============================================================

Opening a tag takes the next-tag register, records the column and appends
``H`` as the tag's first waiter, so no tag is ever empty. Appending a waiter
to slice ``s`` deals it to the slice (section 3.5), sets mask bit ``s``, sets
the slice's tail to the slice's ``prealloc`` output, and sets its head too
when the mask bit was clear.

Closing a tag writes its tag table word, sets the tag's mask in the tag
pool, and pushes the request ``(tag, column)`` into the vector request FIFO,
all at the end of the closing cycle. The tag's pending bit is set at the end
of the cycle in which the request transfers at the port. A response can
therefore only find the tag pending after the word is written and the request
has been sent. A tag that closes because its due
slice has fewer than two free entries leaves the rest of its column to a new
tag, which opens when that slice has entries again. The root is held
meanwhile.

3.2 Tag pool
------------

The pool keeps a free bit, a pending bit and a ``SLICES``-bit mask for each
of the 128 tags. The next-tag register is loaded at every edge at which it is
empty or taken. It takes the lowest-numbered tag whose free bit was set at
the start of the cycle, and that free bit is cleared at the same edge. After
reset every tag is free, so tags are handed out 0, 1, 2 and so on.

Each slice reports the end of its walk of a tag (``walk_done``). The slice's
mask bit is cleared at the following edge, and when that leaves the mask
empty the tag's free bit is set at the same edge. Several slices can end
walks in one cycle, of the same tag or of different tags.

The pending bit is set when the request transfers on ``vreq_*``. It is
tested and cleared in the first cycle that a response spends in its port FIFO
(section 4.1), from the registered tag, and the response keeps the result as
a stale mark. A duplicate or stale response, or one whose request is still
waiting in the request FIFO, therefore finds the bit clear, however long it
then waits in its FIFO, and a tag cannot be freed while its answer waits.

3.3 Tag table
-------------

The tag table is the 1R1W macro, one 64-bit word for each tag. For slice
``s`` the head index is at bits ``[16s+7:16s]`` and the tail index at bits
``[16s+15:16s+8]``. Slices outside the mask, and bits above the last slice,
are written as zero. The word is written once, at close, and read once for
each response that is issued.

3.4 Waiter word
---------------

Each slice stores its waiters in a 256-word store. The word layout is given
below. Bits ``[63:48]`` are written as zero. A chain join writes the next
field and zeros elsewhere.

===========  ==========  ===========================================
Bits         Field       Meaning
===========  ==========  ===========================================
``[23:0]``   row         Row of the nonzero
``[39:24]``  value       BF16 value of the nonzero
``[47:40]``  next        Index of the next waiter of the same list
===========  ==========  ===========================================

3.5 Slots and the appender
--------------------------

A global phase bit ``ph`` is 0 in the first cycle after the core leaves
reset and toggles every cycle. A store access whose address is sampled at the
end of a cycle with ``ph`` = 0 is a walk slot, and one sampled at the end of
a cycle with ``ph`` = 1 is an append slot. Each slice's store makes at most
one access a cycle.

The slice presents three registered outputs to the coalescer.

* ``prealloc``, the index that the slice hands out next. After reset it is 0.
* ``accept``, which is 1 when the append queue holds at most one entry and an
  index can be allocated (section 3.6).
* ``free_low``, which is 1 when the recycle queue, the unfilled entries and
  the chain are all empty, so only ``prealloc`` is left.

When a waiter ``(row, value)`` is dealt to the slice, the slice allocates an
index ``n``, pushes ``{index = prealloc, next = n, row, value}`` into its
2-entry append queue, and loads ``prealloc`` with ``n``, all at the end of
that cycle. Every waiter is written once, with its successor already named,
so a list is linked as it grows. The walker stops at the tail that the tag
table gives, so the tail's next field is never read.

In an append slot the slice takes the first of these that applies: the
write of the append queue's head, a chain join that needs a write, a chain
read. In a walk slot it takes a walk read, else a chain read. Because a
queued waiter goes first, each waiter is written within two append slots of
its deal, and its walk cannot start earlier than the fifth edge after the
closing edge of its tag, so no waiter is read before it is written.

3.6 Free pool
-------------

Every index of a slice is, at any time, in exactly one of these places: the
recycle queue, the unfilled range (at or above the fill pointer), the chain,
the ``prealloc`` register, a list (written or queued waiter, not yet freed),
or an open or pending suffix. After reset ``prealloc`` is 0, the fill pointer
is 1, and the queue and chain are empty.

An index is allocated from the first source that can give one.

#. The recycle queue (32 entries, oldest first).
#. The fill pointer, while it is below 256.
#. The chain head, when the chain holds exactly one entry, or when the next
   chain entry is already known from a chain read.

The walker frees each entry that it reads, at the end of the cycle in which
the read data returns. The index is pushed into the recycle queue if the
queue held fewer than 32 entries at the start of that cycle and no suffix is
open for the list being walked. Otherwise the index opens or extends the
list's suffix. The suffix is a run of the list from its first index to the
tail, still linked by its own next fields. When the tail is freed with a
suffix open, a join is pending. While a join is pending the walker issues no
read.

The chain is a linked list of free entries with registers for its head, its
tail, its length, and the head's successor with a valid bit. A join is made
in one of three ways.

* The chain is empty: the suffix becomes the chain at once, with no write.
* The chain holds one entry and that entry is allocated in the same cycle:
  the suffix becomes the chain, with no write.
* Otherwise, in an append slot, the join writes the chain tail's next field
  with the suffix's first index, and the chain tail becomes the suffix's
  tail.

A chain read is issued when the chain holds at least two entries, the head's
successor is not known, and no chain read is in flight. Its data returns in
the next cycle, and the successor is recorded at the end of that cycle.
Allocating the chain head makes the successor the new head and clears the
valid bit. So no chain entry is written before its read has returned, and
the last entry is handed out without a read.

With 3 slices and columns of 300 nonzeros, each slice takes 100 waiters and
walks 100 entries in 300 cycles. The walker frees one entry every two cycles
during a walk while the appender takes one every three, so the recycle queue
fills, a suffix opens, and the rest of the walk goes to the chain. Each later
allocation from the chain then costs a chain read. With 4 slices the idle
append slots cover those reads. With 3 slices the walk slots are busy during
the walk and only one append slot in three is idle, which is too few.

The reference model gives these rates over cycles 1000 to 9999 of the
sustained workload, which mixes six columns of 260 to 320 nonzeros into
short ones. With 3 slices a long column's walk holds each slice for about 200
cycles, the walk queues behind it fill, and the tags of the short columns
that follow stay in use until all 128 are taken.

=======  ==========================  =============================================
SLICES   Nonzeros per 1000 cycles    Limit
=======  ==========================  =============================================
4        1000                        None
3        992                         Free tags (all 128 in use) and chain reads
=======  ==========================  =============================================

The block is built with 4 slices. The 3-slice rate on long columns is an
open item. The rate holds with the products spread over the four outputs.
An output passes at most one product a cycle, so a workload whose products
all go to one output runs below it.

3.7 Rate budget
---------------

The budget below is for one nonzero a cycle in steady state. Figures are
accesses per slice per two cycles, against a capacity of one.

===========================  =========  ============  ==========  ===================================
Operation                    Slot       SLICES = 4    SLICES = 3  Note
===========================  =========  ============  ==========  ===================================
Waiter writes                Append     0.50          0.67
List reads                   Walk       0.50          0.67
Chain joins and chain reads  Either     Rare          Rare        Idle slots of both kinds
Tag table reads (block)      Read port  \-            \-          At most 1 a cycle, one per response
===========================  =========  ============  ==========  ===================================

4. Responses and products
=========================

4.1 Response arbitration
------------------------

The two response ports have port FIFOs as in section 2.1. A response beat
accepted at edge 0 is at the head of its FIFO in cycle 0. In cycle 0 the
response unit picks one head, the port named by a round-robin pointer if
both are present. A response with a stale mark (section 3.2) is dropped: it
is popped, ``ERROR.STALE_RESPONSE`` is set and ``DROP_COUNT`` counts it. Any
other response is issued when every slice in the tag's mask has a
walk-queue credit: it is popped, the credits are taken, and the tag table
address is sampled at edge 1. Each head's slice mask is looked up in the tag
pool in every cycle, whether it is picked or not, and the pick then selects
one of the two masks. The head register keeps its tag also decoded, as one
of 16 groups of eight and one tag within the group, so the lookup is one
AND-OR level over the 128 masks. A response that is at the head in its first
cycle uses the pending test of that same cycle. When both ports test the same
tag in one cycle, port 0 takes it and port 1's response is stale. Otherwise nothing
happens in that cycle, and the other port is not tried. The round-robin
pointer starts at port 0 and moves to the other port after every pop.

Each slice has four credits, one for each walk-queue entry. A slice returns a
credit in the cycle in which it issues the tail read of a walk.

In cycle 1 the tag table word returns, and at edge 2 each slice in the mask
receives the walk-queue entry ``(tag, vector value, head, tail)``.

4.2 Walker and product pipeline
-------------------------------

The walker works on the head of the walk queue. In a walk slot it issues a
read when the queue is not empty, no join is pending, and the waiter register
``W`` and the product register ``X`` together held at most one entry at the
start of the cycle. The first read of an entry uses its head index, and later
reads use the next-link register. The read of the tail pops the queue entry,
returns the credit, and reports ``walk_done`` for the tag, all in the cycle
whose end samples the tail's address.

The read data returns in the next cycle (an append slot). It passes the bank
select and loads the next-link register and ``W`` at the end of that cycle,
in time for the following walk slot. So a slice follows one link every two
cycles.

``W`` moves to ``X`` when ``X`` is empty or granted by the crossbar. ``X``
holds the row and the FP32 product of the waiter value and the vector value.
The multiplication is split across the two registers. ``W`` holds the row
and the carry-save form of the significand product, with the sign, both
candidate exponents and the special-case flags, all formed from the bank
select's output in the read cycle. The carry-propagate adder and the
normalisation lie between ``W`` and ``X``. This balances the read cycle,
which has about half the period to spare after the bank select, against the
multiplier, and changes no latency.

4.3 Product format
------------------

The product of two BF16 numbers is given as FP32. It is exact whenever the
exact result is a normal FP32 number, since the 8-bit significands give a
16-bit product. A subnormal input (exponent field 0) counts as a zero of its
sign throughout. The other cases are given below, in order.

#. An input that is a NaN gives the quiet NaN 0x7FC00000.
#. Infinity times zero gives 0x7FC00000.
#. Infinity times a nonzero gives an infinity whose sign is the XOR of the
   input signs.
#. A zero input gives a zero whose sign is the XOR of the input signs.
#. A result of magnitude 2^128 or more gives an infinity of that sign.
#. A result below 2^-126 in magnitude gives a zero of that sign.

For example 0x7F00 times 0x4080 is 2^129 and gives 0x7F800000, and 0x0080
times 0x3F00 is 2^-127 and gives 0x00000000.

4.4 Crossbar
------------

The crossbar sends the product in a slice's ``X`` to output ``row[1:0]``.
Each output has a round-robin pointer over the slices, which starts at slice
0. In each cycle, if the
output FIFO held fewer than two entries at the start of the cycle, the
output grants the first requesting slice at or after its pointer, and the
pointer moves to the slice after the one granted. The order of products
between slices, and so at each output, is set by this rule, and the
interface specification leaves it free.

4.5 First-product latency
-------------------------

The first-product latency is counted from the edge that accepts the response
beat. The edges below follow from the rules of sections 4.1 and 4.2.

======  ================================================================
Edge    Register loaded
======  ================================================================
1       Tag table address (arbitration in cycle 0)
2       Walk-queue entry
3 or 4  Store address, in the next walk slot
4 or 5  Waiter register ``W``, after the bank select
5 or 6  Product register ``X``
6 or 7  Output FIFO head, which drives ``prod_*``
======  ================================================================

So the first product's output head is loaded 6 or 7 edges after the edge
that accepts its response. Counted as the testbench counts it, from the cycle
in which the response transfers to the cycle in which the product transfers,
that is 7 or 8 cycles, within the limit of 8, and also when the block was
quiet before it. A slice's clock gate opens for edge 2 from the walk-queue
push, which is a register of the response unit in cycle 1, and the crossbar
gate opens from ``W``, so no wake-up adds a cycle. No gate enable depends on
the arbitration of the same cycle, because the tree clocks a gate earlier
than the registers behind it.

5. Memories
===========

The block uses nine macros. A build-time script makes the macro set from the
installed kit less the withdrawn ``fakeram_256x64``, and nothing else in the
platform changes.

======================================  ===============  ========================  =====
Logical memory                          Organisation     Macro                     Count
======================================  ===============  ========================  =====
Waiter store, bank 0 (indices 0-127)    128x64, 1 port   ``fakeram7_128x64``       4
Waiter store, bank 1 (indices 128-255)  128x64, 1 port   ``fakeram7_128x64``       4
Tag table                               128x64, 1R1W     ``fakeregfile_128x64``    1
======================================  ===============  ========================  =====

The bank select is index bit 7. Both banks get index bits ``[6:0]``, only the
selected bank is enabled, and bit 7 is registered beside the access to drive
the output mux in the read cycle. The path from ``rd_out`` through that mux
to the next-link register is the measured path of the release. Its budget is
the 909 ps period less 27 ps of uncertainty, 882 ps, against about 240 ps of
macro access (218 ps in the typical-only view, derated by 10%) and about
100 ps of mux, wire and setup as planned. The waiter-path check of run R19E
measured 457.2 ps of slack in the worst slice at SS on the routed block with
extracted parasitics, so 50% of the period is left. The figure is an estimate
while the macro views are typical-only. The kit provides no behavioural model
that fits either macro, so the project keeps its own.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are ``core_clk`` (909 ps) and ``ctl_clk`` (1818 ps). The control
clock is divided from the core clock outside the block, and its rising edges
are aligned with every other core edge at the ports. The two are timed as
synchronous, and their trees are balanced to each other inside the block.
Paths between them are ordinary synchronous paths of one core period.

6.2 Resets
----------

Each reset port passes a synchronizer of three flip-flops in its own domain,
followed by three delay stages, and then acts as a synchronous reset. The
domain's logic is in reset while stage 4 is low. The port handshake
registers are in reset while stage 3, 4 or 5 is low, so they enter reset
one cycle before the logic and leave one cycle after it, also for a pulse
that only one edge samples. Stage 1 drives stage 2 and nothing else.

In the control domain the AXI ready registers are also held low while any
of the core domain's stages 2 to 6 is low. Stage 2 falls two core cycles
before stage 4, so the readies are low from the control edge at or before the
one at which the core logic enters reset, until at least one control cycle
after it leaves. No access is accepted while the core-domain registers are in
reset. A write accepted in the control cycle just before a core reset may
carry a command (an error clear) that is lost with the rest of the core
state, which is the ordinary effect of a reset.

6.3 Modes
---------

The modes are ``func`` and ``scan_shift``. In ``scan_shift`` both clocks run
at 100 MHz and ``scan_en`` is 1. There are 16 scan chains, 15 in
``core_clk`` and one in ``ctl_clk``, none crossing a domain and none longer
than 700 flip-flops. The clock gates' test enables are driven by
``scan_en``.

6.4 Clock gates
---------------

The gates near the root follow the data flow. Each stream's port FIFO has a
gate beside the west edge, enabled from ``st_valid`` and ``st_ready`` at the
pins. One gate covers the merge tree, enabled from its registered valids and
occupancy. The coalescer, the tag pool, the response unit, each slice and
the crossbar have one gate each. A gate high in the tree is clocked up to
270 ps ahead of the registers behind it, so these enables are formed from
registers with little logic after them, and each opens in every cycle in
which one of its registers can change. The tag pool's gate opens while the
next-tag register is empty, the root has a head, a request waits, a response
is in its first cycle or a slice is not idle, so its 768 flip-flops stand
still in idle. A slice's gate opens when the deal pointer names it and the
root has a head, for a walk-queue push, or while the slice is busy. Every
register behind a gate holds its value by its own enable, so a gate that
opens in more cycles changes no result, and the testbench passes with every
gate held open. Each enable includes the domain's synchronized reset, so
the gated registers see the reset. Synthesis adds fine gates for register
enables.

6.5 Clock tree
--------------

Each clock has one tree from its pin at the middle of the south edge. From
release 1.2 the core tree is built as follows.

* Cells. The tree buffers are BUFx16f SLVT with a BUFx24 SLVT root, and the
  272 fine gates that synthesis maps to ICGx1 RVT become ICGx4 SLVT before
  the tree is built. The root gates stay the x3 SLVT gate. Each gate drives
  the first buffer of its own subtree, so the x4 gate is sized to that
  buffer's input and not to the registers behind it. Leaf clusters are held
  to 25 um.
* Balance. The tree builder matches branches with chains of delay buffers,
  a whole buffer at a time. After it, each gate's clock pin and each load
  of a delay buffer's net is moved to the net of its own domain (the trunk
  for a root gate, the buffers below a root gate for what lies behind it)
  whose arrival brings the registers below it nearest the mean, one new
  load per net and round. Delay buffers left without a load are removed.
  Each root gate's domain is evened out first, around its own mean, and
  the trunk then brings each domain to the mean of all registers.
* Small gated trees. The tree builder gives every gated net a root buffer
  and two leaf buffers. Below a gate that clocks at most eight registers
  and no gate or memory, the root buffer drives the registers itself, and
  the other buffers and their dummy loads are removed. In trial T4's tree
  this applied to 153 gates and about 300 BUFx24 SLVT buffers, and
  saved 0.17 mW at TT (trial T9).
* Stream port registers. The stream port gates aim 10 ps ahead of the mean,
  so that the port registers' ample input setup pays for part of their
  hold.
* Trunk. The clock nets that drive no register or gate are routed on M6
  and M7, and the leaf nets take the signal layers.
* Memories and ``ctl_clk``. Each memory is clocked from the tree net whose
  arrival matches the mean of the registers that feed it (less 95 ps for
  its own buffer and wire). SLVT buffers at the root of ``ctl_clk`` bring
  its mean register arrival to that of ``core_clk`` at SS.

The flow has no trim of the register skew at global route. A trim that
moved registers outside the densest 40 ps window to nearby nets left the
skew of run R18's tree at 66 ps at global route, after 1,420 added cells,
and two of its buffers had no route guide, so detailed routing stopped
(flow/clock_trim.tcl, not used by the flow).

No root gate was split. After the tree every gate enable kept at least
26.8 ps of setup (trial T3), against 10.5 ps in release 1.1, and a copy of
a gate would run its own subtree in idle. The limits of the tree, for the
``core_clk`` registers at SS on the final, extracted database, are a skew
of at most 50 ps and a mean insertion of at most 330 ps. They are checked by
``make check-clock`` on both levels. The figures of run R19E, on the final
database with the flow's extraction, are given below beside those of
release 1.1 (runs R12 to R17). The skew misses its limit, and the register
arrivals at the ends of the range (the early registers of slice 0 and the
latest register) lie far from any other tree net.

===================  ======  ==============  ==============  ==============  ==============
Sinks                Corner  R19E mean (ps)  R19E skew (ps)  1.1 mean (ps)   1.1 skew (ps)
===================  ======  ==============  ==============  ==============  ==============
core_clk registers   SS      293.5           67.5            405.4           90.7
core_clk registers   FF      197.3           50.6            254.4           60.4
core_clk memories    SS      278.0           74.1            389.8           100.5
core_clk memories    FF      176.9           38.8            240.0           62.7
ctl_clk registers    SS      317.3           14.6            417.1           11.9
ctl_clk registers    FF      206.0           9.2             245.6           2.6
===================  ======  ==============  ==============  ==============  ==============

The ``ctl_clk`` root buffers match the two means on placement parasitics.
After routing the ``ctl_clk`` mean lies 23.7 ps after the core's at SS, which
the paths between the domains absorb (sign-off, R19E).

The margins follow from these figures and from the sign-off checks.

* Port registers must lie within 45.45 ps (5% of the period) of the mean
  register arrival.
* A gate is clocked early in the tree, so its enable has less than a
  period. In release 1.1 the worst enable, that of a fine gate in the
  response unit (``_65809_``), was clocked 314 ps after the pin at SS and
  launched at 440 ps, and met setup by 1.9 ps.
* Clock slew at TT must not exceed 60 ps.

7. Floorplan
============

7.1 Outline
-----------

The outline is 106.704 x 170.64 um (18,208 um2, 1.60:1, long north to
south). It was sized at RTL freeze so that the synthesized netlist, with its
flip-flops counted at the size of their scan twins, fills 54% of the core at
the floorplan, and the flow now sets it as fixed so that a later netlist
cannot move the floorplan. Runs R7 and R9 to R19 used this outline. The
sizes are derived below.

=====================  =====================  ==================================================
Size                   Value                  Derivation
=====================  =====================  ==================================================
Die width              106.704 um             247 steps of 0.432 um, common to the site
                                              (0.054 um) and the M5 pitch (0.048 um)
Die height             170.64 um              79 steps of 2.16 um, which keeps rows (0.27 um)
                                              and the M4 tracks of the macro pins (0.048 um)
                                              in phase
Core                   104.544 x 168.48 um    Die less 1.08 um (four rows) on each side, which
                                              keeps the grid's rails and via stacks clear of the
                                              edge pins. 624 rows of 1,936 sites, 17,613.6 um2
Starting utilization   54%                    9,511 um2 of cells and macros at the floorplan
Final utilization      61.5%                  49,508 standard cells after routing (run R19)
=====================  =====================  ==================================================

7.2 Macros
----------

The eight waiter banks (16.72 x 21.6 um) stand in two back-to-back columns of
four in the east half, centred at three quarters of the core width and at
half its height. The west column is R0 with its pins facing west to slices 0
and 1, and the east column is mirrored (MY) with its pins facing east to
slices 2 and 3. Each slice's two banks are stacked, bank 0 above bank 1, and
its logic sits beside their pins. The tag table (8.36 x 33.6 um) sits north
of the centre, left of the centre line, mirrored so that its pins face east
to the coalescer and the response unit. Every macro has a 2 um halo, and M1
to M4 are blocked over them, so east-west signals cross the columns on M6 or
go round their ends. The crossbar and the product FIFOs are at the east edge.

The placement rules give the positions below for this outline (x snapped to
the site and y to the M4 track pitch).

=====================================  ===========  =========================  =========================
Macros                                 Orientation  x (um)                     y (um)
=====================================  ===========  =========================  =========================
Slices 0 and 1, west column            R0           60.804 to 77.524           36.192 to 134.544
Slices 2 and 3, east column            MY           81.540 to 98.260           36.192 to 134.544
Tag table                              MY           43.038 to 51.398           110.640 to 144.240
=====================================  ===========  =========================  =========================

The banks of a column have their lower edges at y = 112.944, 87.360, 61.776
and 36.192 um. Because each bank is snapped up to the track grid,
neighbouring banks are 3.984 um apart, 16 nm less than two halos, and the
columns are 4.016 um apart. Measured from the halos, the core left free
around the columns is 57.7 um wide to the west, 33.1 um to the south,
33.0 um to the north and 5.4 um to the east. The floorplan check of run R19E
passed on the bank columns, the tag table, the halos and the blockages.

7.3 Pins
--------

The pins are placed by interface edge, as given in the integration notes.
The west edge takes the streams in order, stream 0 to the north, 1,200 pins
on M4 and M6 over the 166.6 um between the corner gaps of 2 um. That is one
pin every 0.139 um, or 0.278 um on each layer, which is 5.8 M4 tracks and
4.3 M6 tracks, so no two pins of a layer fall on one track. The east edge
holds 232 product pins at 0.718 um on the same layers. The north edge holds
the 91 vector pins on M5 and M7 over the middle 40% of the width (0.469 um),
above the tag table. The south edge holds the 112 AXI pins, the clocks,
resets and ``scan_en`` on M5 at the middle of the edge (1.28 um apart), and
the 32 scan pins.

7.4 Power grid
--------------

The grid runs from M1 and M2 rails to M9 straps, and the block's supply pins
are the M9 straps. Signals route on M1 to M7. The straps of the current
flow are given below with the share of each layer that the two nets take.
The M5 pitch was halved from 5.4 to 2.7 um after run R9 (commit a7d07fa),
which doubles the M5 share from 4.4% to 8.9%. The M9 straps went from
1.6 um at 10.8 um to 2.0 um at 7.2 um after run R10 (commit f7f16b7), which
raises the M9 share from 29.6% to 55.6% and puts at least two straps of
each rail under every pad. Runs R11 to R19E used this grid.

=====  ==========  ==========  ==========  ============  ==============================================
Layer  Width (um)  Pitch (um)  Gap (um)    Layer share   Connection
=====  ==========  ==========  ==========  ============  ==============================================
M1     0.018       0.54        \-          \-            Cell rails
M2     0.018       0.54        \-          \-            Over the M1 rails
M5     0.120       2.7         0.072       8.9%          To M2 and M6, and to the memories' M4 rails
M6     0.288       5.4         0.096       10.7%         To M5
M8     1.600       10.8        3.800       29.6%         Via stacks from M5 between the M6 straps
M9     2.000       7.2         1.600       55.6%         Supply pins, to M8
=====  ==========  ==========  ==========  ============  ==============================================

M6 and M8 both run east to west and M7 carries no straps, so M8 is reached
by via stacks from M5. Their cuts are spread to a pitch of 0.078 um for the
V6 to V8 spacing rules, and each stack is held to 8 rows. Its M6 and M7 pads
are then 0.600 um tall against the 0.640 um limit on the height of an M6
shape (M6.W.2), which run R7 broke with 20 and 21 rows. Every run from R8
to R19E that reached the DRC check left no marker of the judged rules on
the windows checked.

The static drop is held to 3% per rail, 21 mV at the typical 0.7 V, from the
36 ``VDD`` and 72 ``VSS`` feed points given in the integration notes. Run
R19E gave 1.71% (12.0 mV) on VDD at bank 1 of slice 2 and 1.34% (9.4 mV) on
VSS at bank 0 of slice 3, with the workload's activity and 64.54 mW in all
(release 1.1: 1.70% and 1.33%).
VDD keeps 1.29 points (9.0 mV) of margin and VSS 1.66 points (11.6 mV).
On the earlier grids VDD missed the limit, with 3.63% in run R9 (M5 at
5.4 um) and 3.04% in run R10 (M5 at 2.7 um, M9 at 10.8 um), both at bank 0
of slice 3.

8. Verification
===============

The reference model is cycle-accurate for the frozen architecture, with one
256-entry store per slice, and follows the rules above. It writes the port
trace of the sustained workload, and the testbench checks the RTL against
that trace cycle for cycle. Two Murphi models check the tag messages and the
slice pipeline with its pool. The testbench plan and the figures that it
prints are given in the interface specification.

9. RTL freeze
=============

The RTL is frozen at commit d2200d2. Every later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its
commit message and in the run records. The last changes before the freeze
came from the placement and clock tree runs recorded in ``runs/``: the
two-stage multiplier, the decoded head tags of the mask lookup, the root
clock gates opened from registered terms, and the reset hold taken from the
second synchronizer stage.

One change followed the freeze. The sign-off rtl check failed on runs S5
and S6 (300 of 9,328 registers), because synthesis wrote the bits of three
unpacked register arrays (the walk-queue credits of the response unit, the
slice masks of the tag pool and the marker counts of the stream stop) under
names of another form than the check's own reading of the RTL, so the check
paired unrelated registers. These three arrays are now packed arrays, which
both readings name bit by bit in the same way; the logic is unchanged. The
check then passed on the synthesized and scan-replaced netlist (run S7,
9,763 of 9,763 registers), and the bench, coverage and mutant figures
stayed as they were (run B7).

10. Revision 2
==============

10.1 Purpose
------------

Release 1.1 is revision 2 of the block. It adds the tag-stall counter
``TAG_STALL_COUNT`` at 0x028 and sets the revision field of ``ID`` to 2, as
given in the interface specification, sections 4 and 4.1. The change is
made as a functional ECO on the routed database of the base block (run R19
for the mended design; release 1.1 applied it to run R13 of release
1.0.1). The floorplan, the macros, the grid and every existing cell stay in
place, and ``rtl/``, ``macros/``, ``constraints/`` and ``flow/`` stay as
they are for the base.

The root of the merge tree waits for one of three things: a free tag, waiter
entries in the due slice, or room for a vector request. Revision 1 counts
none of these waits. The counter lets software tell tag starvation apart
from waiter and request back-pressure. Four slices hold 1,024 waiters (768
with three) against 128 tags, so a long column runs its slices short before
it runs out of tags, and the count rises when short columns wait for their
responses.

10.2 RTL change
---------------

The event is formed in the coalescer from the terms of section 3.1, in which
``next_tag_valid`` is the valid bit of the tag pool's next-tag register.

::

    stall = root_valid && !last && (!tag_open || !same_col) && !next_tag_valid

It is registered once beside its source and counted in the control unit, as
the other counters' events are, so a read sees the count two core cycles
late. The new cells are listed below.

==========================  ================  ====  ============================  ================
Cell                        Unit              Bits  Clock                         Reset
==========================  ================  ====  ============================  ================
``u_coalesce.tag_stall``    ``sge_coalesce``  1     core_clk ahead of every gate  Core logic reset
``u_ctrl.u_stall_gate``     ``sge_ctrl``      \-    core_clk ahead of every gate  Opens in reset
``u_ctrl.tag_stall_count``  ``sge_ctrl``      32    ``u_stall_gate``              Core logic reset
==========================  ================  ====  ============================  ================

The new gate is an ``sge_clock_gate``. It is enabled by the core logic reset
or ``tag_stall``, and ``scan_en`` is its test enable. In idle the pool
offers a tag, so the gate stays closed. The event register sits ahead of
every gate, because a gate that only the event could open would never open
after reset. The counter has a gate of its own, because the counters' gate
``u_ctrl.u_core_gate`` stays shut through a long stall with every tag out
and no other event. Like every other register behind a gate, the counter
holds by its own enable, and adds one only when ``tag_stall`` is set
(design review, finding DR19).

The control unit's read-data multiplexer gains the counter as one more
input, the address map gains 0x028, and ``ID_VALUE`` becomes 0x53474502. No
port changes.

The path from the counter to the read-data registers (``s_axi_rdata``) runs
from core_clk to ctl_clk and is timed in one core period, as for the other
counters (section 6.1). The address decode from ``s_axi_araddr`` to the
read-data and response registers stays in the control domain and is timed
in the control period. The new gate is clocked ahead of the counter behind
it, so its enable has less than a period (section 6.4), and that enable runs
from the event register near the centre of the block to the south edge. The
record of the ECO run gives the slack of these paths.

10.3 Sources and reference netlist
----------------------------------

The frozen sources are never patched in place. The RTL change is the patch
``eco/rtl.patch``, and ``make eco-src`` copies ``rtl/``, ``macros/``,
``model/`` and ``tb/`` to ``build/eco/src`` and applies it there, with the
model and bench patches of ``eco/`` where they exist. ``make eco-synth``
runs the frozen synthesis script on the copy. Its netlist is the reference
of the ECO. The new logic is taken from it, and equivalence compares the ECO
database with it.

10.4 Netlist edit
-----------------

No tool computes a functional patch, so the change is copied from the
reference netlist into the routed database. The fan-in cones of the new
registers and gate are copied as synthesis mapped them. Register names match
between the two netlists, while gate and net names do not, so each input of
a cone is connected to the existing net that a query finds from the register
or port driving it, or to a copy of that net behind the base's buffers
nearer to the new cells. The gates that the edit leaves without loads are
swept.

The existing registers whose next state changes (``s_axi_rdata[31:0]``,
``s_axi_rresp[1]`` and ``s_axi_bresp[1]``) keep their next-state logic. A
patch gate after it adds what revision 2 changes, with the decode of 0x028
and 0x000 from ``s_axi_araddr`` and the write address register, the read
accept and the control reset:

=========================  ================================================
Register                   Next state in revision 2
=========================  ================================================
``s_axi_rdata[0]``         Old next state, cleared on an accepted read of 0x000, or the count's bit at 0x028
``s_axi_rdata[1]``         Old next state, set on an accepted read of 0x000, or the count's bit at 0x028
``s_axi_rdata[31:2]``      Old next state, or the count's bit on an accepted read of 0x028
``s_axi_rresp[1]``         Old next state, cleared on an accepted read of 0x028
``s_axi_bresp[1]``         Old next state, cleared when a write to 0x028 is performed
=========================  ================================================

The old next state is zero at 0x028 and holds ``ID`` bits [1:0] at 01 at
0x000, so these terms give exactly the read multiplexer and map of
revision 2, which equivalence with the reference netlist proves.

The select of 0x028 is made by four gates, each for eight bits of the read
data, so that no net of the patch drives more than nine loads (one gate for
all 33 loads broke the slew limit, design review DR25).

A cone input is taken from its source through a buffer when the source
has less than 20 ps of setup slack, so that the source's own path sees only
the buffer's input. Only new nets and nets touched by the edit are repaired.
Until they are routed, the new and changed nets are timed with a wire load
of their pins' half-perimeter times the platform's wire capacitance (DR23).
The repair fixes electrical limits on them, gives new cells on paths with
under 20 ps of setup slack a larger drive (never an existing cell), and puts
delay cells in front of new or rewired endpoints with under 15 ps of hold
slack.

10.5 Placement
--------------

The new cells are placed in free sites beside the cells they connect to,
with every existing cell locked. A new cell is drawn to the drivers of its
inputs and the loads of its output; nets of more than 12 pins, such as the
resets and ``scan_en``, do not draw (DR22). The new gate sits among the 32
flip-flops that it clocks. The event register and its cone sit beside
the coalescer near the centre of the block. The counter, its gate and the
added read-data logic sit beside the control unit's read-data registers at
the south edge.

10.6 Clocks
-----------

The event register and the clock input of ``u_stall_gate`` each join the
nearest core_clk register leaf, a net that reaches the root through buffers
only. A leaf that feeds other clock gates arrives about 140 ps earlier and
would clock the counter before the event register (DR21). One buffer after
the new gate drives the counter's 32 flip-flops. A leaf net under
another gate is never used, since that gate can be shut while the stall
goes on. The clock arrival at the new flip-flops is checked against the skew
of the core_clk registers, 90.7 ps at SS (section 6.5), which release 1.0.1
kept.

10.7 Scan
---------

Every new flip-flop is a scan flip-flop. The 33 new flip-flops are stitched
as one group into the core_clk chain that holds the control unit's counters,
and never into chain 15, the ctl_clk chain (integration notes, section 6).
The counters' chain then holds at most 672 flip-flops (638 or 639 before),
within the limit of 700. The stitch changes the scan input of one existing
register, which the frozen logic check reports, so that register is named
with its reason among the sign-off's frozen exceptions.

10.8 Routing
------------

The nets whose pins changed lose their wires and are routed again. In trial
E6, detailed routing of changed nets in place ran passes over the whole
block of 36 minutes each, left markers at pins everywhere and stopped on
DRT-1231. The router also moves neighbouring nets and clock wires. The
untouched database is therefore routed first in the ECO session and compared
with the routing stage's result. Where the router still moves other nets,
the changed nets are routed with every other net held as special wiring.

The untouched block, read back from the database, shows the router about
1,800 spacing markers that the routing stage did not leave and sign-off does
not find, so the ECO holds every net that keeps its wire as special wiring
of the same shapes, and leaves free only the changed nets and the nets whose
M1 to M3 wiring lies over a new cell. Towards special wiring the router
keeps only part of the spacing rules (DR24), so after the route the routing
checker runs, in a session of its own, over the box of the changed nets.
Markers with a changed net among their sources are repaired in further
rounds: the changed nets there lose their wires and are routed again with
their partners free. The ECO stops with an error if markers on changed nets
remain after four rounds.

10.9 Targets
------------

The ECO's own targets are given below against the routed database of
release 1.0.1.

================  ============================  ==================
Figure            Target                        Base
================  ============================  ==================
Cells added       At most 1% of the base (509)  50,931 cells
Nets rerouted     At most 5% of the base        Nets of the base
================  ============================  ==================

The cells added, the nets rerouted, the slack of the new paths, the clock
arrivals and the chain lengths of revision 2 are given in the record of the
ECO run in the run records. Revision 2 is signed off with a configuration
of its own that keeps the block's limits.
