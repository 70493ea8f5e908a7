.. ============================================================================
.. interface.rst : ports, registers and port behaviour of Gilleleje-SGE
.. ============================================================================

======================================
Gilleleje-SGE interface specification
======================================

1. Overview
===========

Gilleleje-SGE sits between 16 row fetchers and the vector buffer of one
engine of the graph analytics accelerator. The fetchers send nonzeros sorted
by column on the west edge. The block sends one vector request for each
distinct column on the north edge and takes the responses back on two ports
in any order. Products leave on four outputs on the east edge. Software
controls the block through an AXI4-Lite slave on the south edge.

Everything a user of the block can see is given here: the ports, the
handshakes, the end-of-phase markers, the product format, the registers, and
what each reset does. Internal timing is given in the block specification
(document "Gilleleje-SGE block specification").

Releases 1.0 and 1.0.1 are revision 1 of the block, and release 1.1 is
revision 2. Revision 2 adds the tag-stall counter of section 4.1 and a new
``ID``. It has the same ports and behaves as revision 1 in every other
respect. A statement that names no revision holds for both.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by edge. Bus ``x[i]`` of a multi-lane port means
the lane-``i`` slice of the bus, so stream ``i`` uses ``st_col[32i+31:32i]``,
``st_row[24i+23:24i]`` and ``st_value[16i+15:16i]``, response port ``p`` uses
``vrsp_tag[7p+6:7p]`` and ``vrsp_value[16p+15:16p]``, and output ``o`` uses
``prod_row[24o+23:24o]`` and ``prod_value[32o+31:32o]``.

=================  =====  ===  ========  ===========================================
Port               Width  Dir  Clock     Function
=================  =====  ===  ========  ===========================================
``st_valid``       16     in   core_clk  Stream beat valid, one bit per stream
``st_last``        16     in   core_clk  End-of-phase marker, carries no nonzero
``st_col``         512    in   core_clk  Column, 32 bits per stream
``st_row``         384    in   core_clk  Row, 24 bits per stream
``st_value``       256    in   core_clk  Value, BF16, 16 bits per stream
``st_ready``       16     out  core_clk  Stream ready, one bit per stream
``vreq_valid``     1      out  core_clk  Vector request valid
``vreq_ready``     1      in   core_clk  Vector request ready
``vreq_tag``       7      out  core_clk  Request tag
``vreq_col``       32     out  core_clk  Column to read
``vrsp_valid``     2      in   core_clk  Response valid, one bit per port
``vrsp_ready``     2      out  core_clk  Response ready, one bit per port
``vrsp_tag``       14     in   core_clk  Response tag, 7 bits per port
``vrsp_value``     32     in   core_clk  Vector element, BF16, 16 bits per port
``prod_valid``     4      out  core_clk  Product valid, one bit per output
``prod_ready``     4      in   core_clk  Product ready, one bit per output
``prod_row``       96     out  core_clk  Row, 24 bits per output
``prod_value``     128    out  core_clk  Product, FP32, 32 bits per output
``s_axi_*``        112    mix  ctl_clk   AXI4-Lite slave, 12-bit address, 32-bit data
``core_clk``       1      in             Core clock, 1.1 GHz
``ctl_clk``        1      in             Control clock, core clock divided by two
``core_rst_n``     1      in   async     Core domain reset, active low
``ctl_rst_n``      1      in   async     Control domain reset, active low
``scan_en``        1      in             Scan shift enable
``scan_in``        16     in             Scan chain inputs
``scan_out``       16     out            Scan chain outputs
=================  =====  ===  ========  ===========================================

The AXI4-Lite port has the usual channel signals: ``awvalid``, ``awready``,
``awaddr[11:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``,
``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
``arready``, ``araddr[11:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``,
``rdata[31:0]`` and ``rresp[1:0]``, each with the prefix ``s_axi_``. The
``prot`` inputs are ignored.

2.2 Timing at the ports
-----------------------

Every output is driven from a register. Every input is registered at the port
except ``vreq_ready``, ``prod_ready``, ``s_axi_bready`` and ``s_axi_rready``,
which pop an output register directly. The budgets count from the mean clock
arrival at the registers.

==========  ==========================================  ========  ======
Edge        Ports                                       Clock     Budget
==========  ==========================================  ========  ======
West        ``st_*``                                    core_clk  365 ps
North       ``vreq_*``, ``vrsp_*``                      core_clk  500 ps
East        ``prod_*``                                  core_clk  365 ps
South       ``s_axi_*``                                 ctl_clk   910 ps
==========  ==========================================  ========  ======

The AXI port is timed on ``ctl_clk``. An integrator must drive it from logic
on the control clock, or on the core clock with the control clock's phase.

3. Handshakes
=============

3.1 Valid and ready
-------------------

Every channel transfers a beat in a cycle in which its valid and ready are
both high. A sender must hold its beat stable from the cycle in which valid
rises until the transfer. Valid must not depend on ready. The block's own
readies are registers and may fall while a valid is high.

One beat a cycle can pass every channel. ``st_ready`` and ``vrsp_ready`` stay
high while the block keeps up, and ``vreq_valid`` and ``prod_valid`` can be
high in consecutive cycles with a new beat each cycle.

3.2 Streams and phases
----------------------

Each stream carries the nonzeros of one fetcher, in nondecreasing column
order within a phase. A beat with ``st_last`` set is the end-of-phase marker
of that stream. Its column, row and value are ignored. A phase with no
nonzeros on a stream is a single marker beat. Every stream must send exactly
one marker per phase, and the block emits nothing for markers.

Nonzeros of one phase with the same column, from any streams, share one
vector request. A column is split over two or more requests only when a
waiter slice runs short of entries, which can happen to a column of any
length while the waiters of other tags hold its due slice, and always
happens to a column longer than the pool.

3.3 Vector requests and responses
---------------------------------

Each request carries a tag (0 to 127) and a column. Every request must be
answered by exactly one response with the same tag and the BF16 element of
that column, on either response port, in any order and after any delay,
but not in the cycle in which the request transfers or earlier. A
tag is not reused until its response has been taken and walked.

A response whose tag has no outstanding request is dropped. It produces no
product, sets ``ERROR.STALE_RESPONSE`` and counts in ``DROP_COUNT``. This
covers a duplicate response, a response for a tag that was never requested,
and one for a tag whose request has not been sent yet. When the two ports
present responses with the same tag in one cycle, one of them is taken and
the other is dropped in a later cycle. Which port goes first is free.

3.4 Products
------------

For every nonzero ``(column, row, value)`` accepted in an enabled phase,
exactly one product ``(row, value x element(column))`` leaves on output
``row[1:0]``. The order of products at an output, and between outputs, is
free. The first product of a response leaves at most 8 cycles after the
cycle in which the response was transferred, when its slices and output are
not busy with other work.

The product of two BF16 numbers is an FP32 number, exact whenever the exact
result is a normal FP32 number. A subnormal input counts as a zero of its
sign. The other cases are given below, in order.

======================================  =============================================
Inputs or result                        Product
======================================  =============================================
Either input a NaN                      0x7FC00000
Infinity times zero or subnormal        0x7FC00000
Infinity times nonzero                  Infinity, sign is the XOR of the input signs
Zero input                              Zero, sign is the XOR of the input signs
Magnitude 2^128 or more                 Infinity of the product's sign
Magnitude below 2^-126                  Zero of the product's sign
======================================  =============================================

3.5 AXI4-Lite
-------------

The slave holds at most one write and one read. ``awready`` is high when no
write address is held and no write response waits, and ``wready`` likewise
for write data. The write is performed once both are held, and ``bvalid``
rises with it. ``arready`` is high when no read response waits. The read data
is sampled at the edge that accepts the read address. When a read and a write
of one register are accepted at the same edge, the read returns the old
value. The bench must not assume a fixed AXI latency.

An access to an address that is not in the register map gets ``SLVERR``
(2'b10), and a read of it returns 0. A write to a read-only register is
ignored with ``OKAY``. Writes honour ``wstrb`` per byte.

4. Registers
============

The registers are 32 bits wide at word addresses. Status, error and counter
registers live in the core domain and are read as levels. ``CTRL`` lives in
the control domain. Counters wrap at 2^32. Every counter reaches its
register two core cycles after its event (a transfer, for
``REQUEST_COUNT`` and ``PRODUCT_COUNT``, and the drop, one cycle after the
response reaches its FIFO head, for ``DROP_COUNT``), so a read returns every
event at least two core edges before the edge that accepts its address.

==========  ===================  =====  ============  ========  ==============================================
Address     Name                 Type   Reset         Revision  Content
==========  ===================  =====  ============  ========  ==============================================
0x000       ``ID``               RO     0x53474501    1         Block identifier, [7:0] revision
0x000       ``ID``               RO     0x53474502    2         Block identifier, [7:0] revision
0x004       ``CONFIG``           RO     see below     1, 2      [7:0] SLICES, [15:8] streams (16), [23:16] tag
                                                                bits (7), [31:24] index bits (8)
0x008       ``CTRL``             RW     0             1, 2      [0] ENABLE
0x00C       ``STATUS``           RO     0x5           1, 2      [0] DRAINED, [1] ENABLED (core's copy of
                                                                ENABLE), [2] STOPPED (every stream stopped)
0x010       ``ERROR``            W1C    0             1, 2      [0] STALE_RESPONSE
0x014       ``NZ_COUNT``         RO     0             1, 2      Nonzeros taken by the coalescer
0x018       ``PHASE_COUNT``      RO     0             1, 2      Phase markers taken by the coalescer
0x01C       ``REQUEST_COUNT``    RO     0             1, 2      Vector requests transferred
0x020       ``PRODUCT_COUNT``    RO     0             1, 2      Products transferred
0x024       ``DROP_COUNT``       RO     0             1, 2      Responses dropped
0x028       ``TAG_STALL_COUNT``  RO     0             2         Core cycles in which a nonzero waits for a
                                                                free tag (section 4.1)
==========  ===================  =====  ============  ========  ==============================================

Bits that the table does not name read 0, and writes to them are ignored.
In revision 1 the address 0x028 is outside the register map. In both
revisions 0x02C and every other address that is not listed above is outside
it.

``ENABLE`` lets the streams run. When it is cleared, every stream stops after
the marker of the newest phase that any stream has started, and a stream that
has already passed that marker stops at once. The phase completes and the
core drains. ``DRAINED`` is 1 when ``ENABLE`` is low in the core, every
stream is stopped, and no stream or response beat, tag, request, waiter or
product is left in the block. A read accepted after one that returned
``DRAINED`` = 1 finds every counter and ``ERROR`` complete. ``STOPPED`` is 1
when ``ENABLE`` is low in the core and every stream is stopped.
``ENABLED`` follows ``CTRL.ENABLE`` one core cycle after the write response
rises, so a read accepted after the response sees it.

Writing 1 to ``ERROR.STALE_RESPONSE`` clears it. The clear is a command from
the control domain that the core sees exactly once. It clears the drop of a
stale response that was transferred three or more core edges before the edge
at which the write's ``bvalid`` rises, and a stale response transferred later
leaves the bit set, when the other response port does not delay the drop.

4.1 Tag-stall counter
---------------------

``TAG_STALL_COUNT`` lets software tell a shortage of tags apart from
back-pressure by the waiter slices and by the vector buffer. In every core
cycle the coalescer looks at the head of the merged stream (block
specification, section 3.1), and the cycle is counted when all of the
following hold.

* The head is a nonzero, not an end-of-phase marker.
* No tag is open, or the open tag has another column than the head.
* The tag pool offers no tag (block specification, section 3.2).

A tag is in use from the cycle in which it opens until its response has
been taken and walked. The table below applies the rule to the usual
cases.

=======  ==================================================================
Counted  Cycle
=======  ==================================================================
Yes      A nonzero of a new column waits while all 128 tags are in use
Yes      A column change closes the open tag, and no tag is free for the
         new column
Yes      The rest of a column split by a short slice (section 3.2) waits
         for a tag and none is free, although its column is that of the
         tag just closed
Yes      A new column waits for request room or for its slice, and no tag
         is free either
No       An end-of-phase marker at the head, also with every tag in use
No       A nonzero of the open tag's column, appended or waiting for its
         slice
No       A new column that waits only for request room (``vreq_ready``
         low) or only for its slice
No       No head, also in the cycles after a marker has been taken
=======  ==================================================================

A long column runs its slices short of waiter entries before it uses up
the tags (1,024 entries, or 768 with three slices, against 128 tags), and
those cycles are not counted. Tags run out when many short columns wait
for their responses. An idle block counts nothing, because the pool then
has free tags.

A counted cycle reaches the register with the lag of every counter
(section 4).

5. Resets
=========

5.1 Reset of both domains
-------------------------

The resets are asynchronous at the ports and are synchronized in each
domain. While a domain is in reset its readies are low, and ``vreq_valid``,
``prod_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. No port
accepts a transfer in any cycle in which the logic behind it is in reset.
A low level that one or more edges sample is a reset. The logic enters
reset at the fourth edge counted from the first that samples the pin low,
and leaves it at the fourth edge that samples the pin high, so for the core
the cycle after that edge is its first cycle out of reset. The stream and response readies can rise two cycles later at the
earliest. After reset ``ENABLE`` is 0, so the streams stay
stopped until software sets it.

5.2 Core reset alone
--------------------

A core reset alone keeps ``CTRL`` and clears everything in the core domain:
beats, open and outstanding tags, waiters, products, status, errors and
counters. In revision 2 this includes ``TAG_STALL_COUNT`` and a stall cycle
that has not reached it yet. The AXI slave accepts no address or write data
from the control edge at or before the one at which the core logic enters
reset until at least one control cycle after it leaves. An error clear
written just before a core reset may be lost with the error bit that the
reset clears anyway. The fetchers, the vector buffer and the row accumulators
must be reset with the core, and the phase must be restarted from its
beginning, since the block has forgotten which streams had ended their phase
and which requests were outstanding.

5.3 Control reset alone
-----------------------

A control reset alone clears ``CTRL.ENABLE`` and the AXI slave, and aborts an
access in progress. The core sees ``ENABLE`` fall: the streams stop at a
common phase boundary, and every nonzero that was accepted produces its
product. The counters keep their values, ``TAG_STALL_COUNT`` among them.

6. Verification plan
====================

6.1 Environment of the workload
-------------------------------

The sustained workload runs in one fixed environment, which the reference
model and the testbench both implement.

* Cycle 0 of the trace is the first cycle in which every ``st_ready`` is
  high after ``ENABLE`` has been set and that lies an even number of cycles
  after the first cycle out of reset (section 5.1). The core's slot phase bit
  is 0 in that cycle, and every FIFO, tag and slice is empty.
* Each fetcher presents its beats in order with ``st_valid`` high from cycle
  0 until its last beat has transferred.
* ``vreq_ready`` and ``prod_ready`` are always high.
* Request number ``n`` (counting from 0) that transfers in cycle ``c`` is
  answered on response port ``n mod 2``, with ``vrsp_valid`` high from cycle
  ``c + 24``, or later if that port still presents an older response. The
  element of column ``x`` is the BF16 value
  ``{x[8], 8'd124 + x[1:0], x[15:9]}``.
* After the last beat, the run continues for an idle window of 2000 cycles
  with no stream valid and ``ENABLE`` still set.

6.2 Workload files
------------------

The workload and its trace are generated by the reference model and kept in
tests/cases/workload/.

* ``stream_NN.hex`` (NN = 00 to 15) holds one beat per line as a 76-bit hex
  word ``{3'b0, last, col[31:0], row[23:0], value[15:0]}``.
* ``counts.hex`` holds 16 lines, the number of beats of each stream.
* ``trace.hex`` holds one line per cycle from cycle 0 to the end of the idle
  window as a 288-bit hex word ``{2'b0, st_ready[15:0], vrsp_ready[1:0],
  vreq_valid, vreq_tag[6:0], vreq_col[31:0], prod_valid[3:0],
  prod_row[95:0], prod_value[127:0]}``. A data field is 0 in the trace, and
  is not compared, while its valid is low.
* ``length.hex`` holds the number of trace lines.

6.3 Figures
-----------

The testbench prints two figures.

* ``FIGURE sustained_nz_per_kcycle``: nonzeros accepted at the stream ports
  per 1000 cycles over a steady window of at least 8000 cycles of the
  workload run. The requirement is 1000.
* ``FIGURE response_latency_cycles``: the worst number of cycles from the
  transfer of a response to the first product that it produces, over the
  uncontended responses of a directed run that starts from a quiet block. The
  limit is 8.
