.. ============================================================================
.. design_review.rst : findings against the plan and their cover
.. ============================================================================

===========================
Gilleleje-SGE design review
===========================

1. Method
=========

The plan was read against the requirements alone, by working concrete cases
through it: budgets at the boundaries and corners, pin counts against the
floorplan, the clock and power plans, and the block's own hazards. Each
finding below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Findings 13 to 16 come from
a second reading of the plan, after the first fixes. Findings 17 and 18 are
counterexamples of the Murphi models, found after the RTL was written, and
their fixes changed the architecture as described. Finding 19 was found by
the sign-off crossing check on the placed netlist. Findings 22 to 26 are
misses of the full sign-off runs R8 to R11 and of the routed-block repair
trials, each with the change that answered it. The cover of each finding
names the run in which it ran, with its result. Findings DR13 to DR25 are
those of revision 2 and are given in section 3.

2. Findings
===========

The findings are listed in the table below. ``bench:NAME`` is a test of the
top-level testbench. Every test passed in the sign-off bench of run R12
(commit c3e639a) on the RTL, and in its gate-level simulation on the final
netlist. The RTL and the testbench are those of run B7. ``murphi:NAME`` is a
run of the Murphi models, whose results are given in "Gilleleje-SGE Murphi
models", section 4, without a run name or commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A duplicate response for tag 9 arrives while tag 9's waiters are
       being walked. The mask is still set, so a second walk follows lists
       whose entries were reused, and its mask clear frees the next use of
       tag 9 early.
     - Serious
     - A pending bit per tag, set when the request transfers and tested and
       cleared in the response's first cycle in its port (see 17). The mask only
       governs freeing.
     - R12 ``bench:response`` (duplicate, stale and open-tag responses),
       passed. ``murphi:sge_tags``, 2,756,320 states, no error
   * - 2
     - One column of 1,100 nonzeros after reset. At waiter 1,021 a slice has
       one free index and no successor, nothing is outstanding, and the
       block deadlocks.
     - Serious
     - A waiter needs two free entries in its slice. The tag closes when the
       due slice has fewer, and the root is held until it has them again.
     - R12 ``bench:pool``, passed. ``murphi:sge_slice`` (4 entries) and
       ``sge_slice_deep`` (5 entries), where the slice can take a waiter
       again from every state
   * - 3
     - The chain holds only entry 57. It is popped in one slot and a suffix
       is joined onto it in the next, so the suffix leaks. Or a popped chain
       head is written as a waiter before its read returns.
     - Serious
     - One sequencer per slice, a chain count, no chain entry handed out
       before its read returns, the last one handed out without a read, and
       a join onto an empty or departing chain writes nothing.
     - ``murphi:sge_slice``, 1,027,305 states, no error. R12 ``bench:pool``
       (recycle queue drained), passed
   * - 4
     - A dropped response sets a one-cycle core pulse, which a control-clock
       register sampling every other core edge misses.
     - Serious
     - Status, error and counter registers live in the core domain and are
       read as levels. Commands are levels or toggles seen once.
     - R12 ``bench:response`` (drops on either core phase), passed
   * - 5
     - ``st_ready`` is loaded before ``core_rst_n`` reaches the logic and is
       high for one cycle, and a beat transfers into logic that is then
       reset.
     - Serious
     - Port handshake registers are in reset while synchronizer stage 3, 4
       or 5 is low, so they enter reset one cycle before the logic and leave
       one cycle after it, also for a pulse that one edge samples.
     - ``bench:reset`` (handshake assertions, first access after reset,
       one-edge pulses of each domain with a read held through the control
       pulse and a request and products waiting through the core pulse),
       passed on commit 8125c19 and failed on the old port reset
       (stages 3 and 5 only)
   * - 6
     - ``ENABLE`` clears mid-phase. A leaf runs dry before its marker and the
       open tag never closes.
     - Serious
     - With ``ENABLE`` low the streams stop at a phase boundary (see 13), so
       the phase completes and the core drains.
     - R12 ``bench:reset`` (control reset alone in mid-traffic), passed
   * - 7
     - A ready input registered at the port sends a request twice or halves
       the rate.
     - Serious
     - Ready inputs pop a 2-entry output FIFO whose head register drives the
       pins.
     - R12 ``bench:workload`` (one request a cycle, 1000 nonzeros per 1000
       cycles) and ``bench:random`` (seeds 1 and 2), passed
   * - 8
     - The root gate also gated the stream ports, so the first beat after
       idle is lost, or the gate check misses at SS.
     - Serious
     - Each stream has its own gate at the west edge from the pins' valid
       and ready.
     - R12 ``bench:firstbeat``, passed. Gate enables at SS after the tree:
       in run R1 (document "Clock tree of run R1") the slice and tag pool
       gate enables failed setup by up to 303 ps before repair, which led
       to the registered enables of commit 7340998. Sign-off slack of run
       R7 missed by 24.6 ps at the response unit's gate enable, which led
       to the SLVT root gates of commit 602a717. In the sign-off slack check
       of run R9 the only setup miss at SS was the tag pool's root gate
       enable, -25.1 ps on 2 endpoints, which led to the x3 root gates of
       commit a7d07fa. After the tree of run R10 every gate enable kept at
       least 10.5 ps at SS, and R10 met setup by 14.3 ps at sign-off. In
       runs R11 and R12 the worst setup path of the block ends at a fine
       gate enable in the response unit, met by 0.33 ps and 1.9 ps at SS.
       No stream gate enable fails
   * - 9
     - A registered slice-gate enable opens at edge 4 after a quiet period,
       and the first product leaves at edge 9.
     - Serious
     - The slice gates open for edge 2 from the registered walk-queue push
       of cycle 1, and the crossbar gate from the waiter register. (The
       plan's enable from the tag's mask in cycle 0 missed the gates'
       setup after the clock tree and was dropped.)
     - R12 ``bench:latency``, passed with FIGURE response_latency_cycles 8
       against the limit of 8
   * - 10
     - At power-up the gate enables are unknown, so gated registers never
       see the synchronous reset.
     - Serious
     - Every gate enable includes the domain's synchronized reset.
     - ``make check-reset`` (four-state simulation of the RTL in Icarus),
       run among the project checks of R12: no unknown control output
   * - 11
     - M5 and M7 are vertical, so no east-west net crosses the macro columns
       on them.
     - Minor
     - Crossings use M6 or go round the column ends, and the M6 strap pitch
       leaves room.
     - Global routing of runs R8, R9, R11 and R12 with overflow 0, and
       R12's detailed routing with 0 violations after five passes. The records
       give overflow and violations for the whole block only, not the
       congestion over the columns alone
   * - 12
     - 0x7F00 x 0x4080 is 2^129, and a multiplier that is exact only for
       normal operands wraps the exponent.
     - Minor
     - Overflow gives a signed infinity, results below 2^-126 a signed zero,
       NaN gives 0x7FC00000.
     - R12 ``bench:product``, passed
   * - 13
     - ``ENABLE`` falls while stream 0 has sent its marker for phase N and
       stream 1 has not. Stream 0 takes nonzeros of phase N+1, stream 1
       stops after N, and the leaf waits for stream 1 for ever.
     - Serious
     - Each stream counts its markers. When ``ENABLE`` falls, every stream
       stops after the marker of the newest phase that any stream has
       started. After reset the streams stay stopped.
     - R12 ``bench:phase``, passed
   * - 14
     - A core reset alone loses the merge tree's phase state while the
       fetchers carry on, so a node waits for a marker that was already
       sent, or two phases are merged.
     - Serious
     - The fetchers, the vector buffer and the row accumulators must be
       reset with the core and the phase restarted. The interface
       specification and the integration notes say so.
     - R12 ``bench:reset`` (core reset alone, environment reset with it),
       passed
   * - 15
     - With 3 slices and columns of 300 nonzeros, an 8-entry recycle queue
       sends most freed entries to the chain, whose reads no longer fit in
       the append slots, and the rate falls to about 0.85.
     - Serious
     - A 32-entry recycle queue, and chain reads also in idle walk slots.
       The reference model still gives 992 nonzeros per 1000 cycles with 3
       slices on the workload's long columns, so the block is built with 4
       slices and the 3-slice rate stays open.
     - The reference model with 3 slices
       (``python3 model/gen_workload.py --slices 3``): 992, open, in the
       pending list. R12 ``bench:workload`` with 4 slices: 1000
   * - 16
     - The AXI slave accepts an access to a core-domain register while only
       the core is in reset, and acknowledges a command the core never sees.
     - Serious
     - The AXI address and write-data readies are held low from one control
       cycle before a core reset reaches the core until one control cycle
       after it leaves.
     - R12 ``bench:reset`` (AXI during core reset), passed
   * - 17
     - A duplicate response for tag 0 waits in port 1 while port 0's head
       lacks walk credits. Tag 0 is walked, freed, reused and requested
       again, and only then is the duplicate arbitrated. It finds the
       pending bit set and is taken as the answer to the new request, so
       the products are wrong and the real answer is dropped.
     - Serious
     - The pending bit is tested and cleared in a response's first cycle in
       its port FIFO, from the registered tag, and a stale mark travels with
       it. A tag cannot be freed while its answer waits in a FIFO.
     - ``murphi:sge_tags`` (stale responses at any time), no error. R12
       ``bench:response``, passed
   * - 18
     - A waiter is dealt and its tag closes in the next cycle. Chain joins
       take the following append slots ahead of the append queue, and the
       walker reads the waiter before it is written.
     - Serious
     - A queued waiter takes the append slot ahead of a join, as the plan
       had it, so each waiter is written within two append slots of its
       deal. A response must come after its request's transfer cycle.
     - ``murphi:sge_slice``, no error. Reference model assertion on the
       workload, which ``make ci`` regenerates (clean-clone CI run C5,
       passed)
   * - 19
     - The AXI hold of finding 16 was taken from the core reset
       synchronizer's first stage, which then drove the control-domain
       ready registers besides the second stage. A metastable first stage
       could reach them directly.
     - Serious
     - The hold comes from stages 2 to 6, and the core logic reset moves
       from stage 3 to stage 4, so the hold keeps its lead of two core
       cycles. The core leaves reset one edge later than before.
     - Sign-off ``crossings``: found by run X1. In runs R10 to R12 it
       found nothing and passed. R12 ``bench:reset``, passed
   * - 20
     - Sign-off mutants 12 and 14 of the default draw hold the merge tree's
       clock gate enable high (``leaf_valid[6]`` stuck at 1 in the enable,
       and ``u_merge.u_gate.enable`` stuck at 1). Both survive every bench
       test.
     - None
     - No fix, because the mutants change no output. Every register behind
       the gate holds its value by its own enable (specification section
       6.4), so a gate held open shows only as idle power. The mutant check
       simulates a flattened netlist without internal names, and the bench
       may not reach inside the design, so no sign-off bench can catch
       them. An RTL probe bench checks instead that all 26 gates stop in
       the idle window of the workload, from four cycles after the ports
       and the scoreboard fall quiet.
     - RTL probe bench ``sge_gate_tb`` with ``+test=workload`` on the RTL of
       commit a7d07fa, outside sign-off and outside the recorded runs:
       passed, and failed with the merge tree, tag pool or slice 0 gate
       held open. Run R12's own check ``check-gates`` on the same bench:
       passed, all 26 gates silent for 1,932 of the 1,999 idle cycles
   * - 21
     - Sign-off mutant 22 of the default draw holds ``second_valid`` at 0
       where it is set in slice 0's append queue. It survives every bench
       test.
     - None
     - No fix, because the second entry never fills and the mutant changes
       nothing. The deal pointer is one-hot from reset and moves on at
       every deal, so a slice is dealt at most one waiter in four cycles.
       A queued waiter is written in the next append slot ahead of every
       join, and the slot phase alternates, so the entry leaves within two
       cycles of its deal. Each deal therefore finds the queue empty, which
       leaves ``second_valid`` at 0 in every slice, and ``room_next`` at 1.
     - RTL probe bench ``sge_gate_tb`` on all eleven bench tests, as for
       finding 20: passed (no deal met a queued entry and no second entry
       filled), and failed with the deal pointer held on slice 0. Run
       R12's ``check-gates``: passed on all eleven tests
   * - 22
     - With the plan's grid (M5 straps at 5.4 um, M9 straps of 1.6 um at
       10.8 um) the workload drops ``VDD`` by 3.63% (25.4 mV) at bank 0 of
       slice 3, against 3%. Most of the drop lies in M9, since the east
       pads have one strap of each rail under them.
     - Serious
     - M5 straps at 2.7 um (commit a7d07fa), then M9 straps of 2.0 um at
       7.2 um, so that at least two straps of each rail pass under every
       pad, with the feed points taken from the new straps (commit
       f7f16b7).
     - Sign-off ``ir``: run R9 3.63%, failed. Run R10 (M5 at 2.7 um)
       3.04%, failed. Runs R11 and R12 1.70% on ``VDD`` and 1.33% on
       ``VSS``, passed
   * - 23
     - A leaf cluster of 12 sinks over 74 um slews 69.6 ps at TT at slice
       0's product registers, on 11 of 9,647 clock pins, against 60 ps.
     - Serious
     - Leaf clusters are held to 25 um (commit a7d07fa).
     - Sign-off ``clocks``: run R9 69.6 ps, failed. Runs R10, R11 and R12
       48.8, 49.3 and 49.2 ps with no pin over, passed
   * - 24
     - Hold from the input ports falls short at sign-off. Run R8 missed by
       55.7 ps at SS at the response ports' tag registers from
       ``vrsp_tag``, where the tree's hold repair stops, and run R9 by
       4.4 ps at FF from ``st_last[5]``, which lost 14 ps between global
       route and sign-off.
     - Serious
     - Delay cells where the tree's hold repair stops (commit e063e3e),
       and 15 ps more hold margin at endpoints reached from an input port
       (commit a7d07fa).
     - Sign-off ``slack``, hold at FF from an input port: runs R10, R11
       and R12 +3.9, +5.0 and +4.1 ps, all from ``scan_in[12]``, passed.
       The block's worst hold in R11 was +4.6 ps at FF, on an internal
       path to the tag table
   * - 25
     - Data nets with many loads leave slew repair within its margin and
       then exceed the 320 ps limit after routing. Run R10 had 50 pins
       over at SS (worst 347.6 ps) on a few nets of 100 to 124 loads. Once
       such nets were split, run R11 had 1,755 pins over at SS (worst
       461.9 ps) and 44 at TT, on the branches of ``scan_en`` that fanout
       repair had made, whose slew the stage's single repair pass never
       revisits.
     - Serious
     - Nets over 64 loads are split at global route (commit f7f16b7), and
       a second slew repair runs after global route (commit c3e639a). On
       R11's global routes that pass cleared 32 slew violations with setup
       and hold unchanged.
     - Sign-off ``electrical``: runs R10 and R11 failed. In run R12
       (commit c3e639a) the second repair found 32 slew violations at
       global route, resized 29 cells and added 63 buffers, and sign-off
       found no pin over the limit (worst 282.2 ps at SS), passed
   * - 26
     - Setup and hold that move after routing cannot be repaired on the
       routed block. Routed-block repair stopped in the resizer or the
       global router (trials E2 to E4), and where it worked, detailed
       routing of the changed nets walked the whole die in every pass
       (trial E5).
     - Minor
     - Repair margins at the tree and at global route instead (see
       finding 24). ``make eco`` stays a trial outside ``make signoff``, with
       extraction in a session of its own, repair in an incremental global
       route and a detailed route of the changed nets (commit 48ff9a9).
     - Trial E6 on run R10's routed database: repair in 15 s (29 delay
       cells at 34 hold endpoints, 58 nets rerouted), then detailed
       routing left 2,322 M1 and M2 spacing markers after two passes and
       stopped on DRT-1231, open. Runs R10 to R12 met setup and hold at
       sign-off without it
   * - 27
     - Sign-off mutant 7 of the draw with seed 2 holds ``empty`` of merge
       node 6 (streams 12 and 13) at 1, in the tree's clock gate enable
       and in DRAINED. It survives every bench test.
     - None
     - No fix, because the mutant changes no output. A node pushes a
       marker only when both its inputs show one, and pops the two
       together, so node 7 cannot pass on a phase's marker before node 6
       has. DRAINED needs STOPPED, which holds only when every stream has
       taken the same number of markers and none is inside a phase, and
       it needs the stream FIFOs and every other node empty. Node 7 has
       then passed on every marker, so node 6 has passed on all that it
       took and is empty too. The gate closes early only while node 6
       holds the tree's only beats and no stream has a head. Node 6 then
       waits for node 7, whose inputs open the gate first, so no register
       that would have changed is stopped.
     - RTL probe ``survivor_probe`` of the mutant cases on all eleven
       bench tests, outside sign-off: passed, node 6 never held the
       tree's only beats with the other DRAINED terms true or with no
       stream head. ``signoff run signoff/sge.toml --only bench,mutants
       --seed 2``: survived, 28 of 30 caught, passed
   * - 28
     - Sign-off mutant 29 of the draw with seed 2 loads the second entry
       of stream 9's port FIFO (``second_data``) at every edge of the
       port clock. It survives every bench test.
     - None
     - No fix, because the mutant changes no output in functional mode.
       The port clock gate opens only for a push, a pop or reset.
       ``st_ready`` is loaded from the FIFO's room after the edge, so it
       is low whenever the second entry is full, and no push can come
       while that entry waits. Its first edge is therefore the pop that
       moves it to the head, which reads the old value. Only ``scan_en``
       at 1 opens the gate otherwise, and the sign-off holds that input
       at 0 because the scan flip-flops then shift.
     - RTL probe ``survivor_probe`` on all eleven bench tests, outside
       sign-off: passed, with the second entry waiting in 691,154 port
       cycles and no port clock edge among them. With ``scan_en`` held
       at 1 the probe failed in ``bench:random`` seed 1, and the mutant
       applied by hand failed ``bench:random`` and ``bench:product``.
       With random data on the idle lanes and ``scan_en`` at 0 the
       mutant passed ``bench:random``. ``--only bench,mutants --seed 2``:
       survived, passed
   * - 29
     - Sign-off mutant 109 of the draw with seed 2 loads
       ``stage_underflow_low`` of slice 3's multiplier in every cycle, so
       a product that waits in the stage register takes that bit from the
       store's next output. No bench test had an underflowing product
       wait there, so it survived.
     - None
     - No fix; the bench gains a stalled pass of ``bench:product``. Its
       cases run a second time with each product output ready in 20% of
       the cycles, so products wait in the multiplier.
     - ``signoff run signoff/sge.toml --only bench,mutants --seed 2``:
       mutant 109 caught by ``test=product``, control 20 of 20, passed.
       The mutant applied by hand fails ``bench:product`` at cycle 2,036
       (row 4F reads 41800000, expected 0), and passed the test as it
       was before

3. Revision 2
=============

Revision 2 adds the tag-stall counter as a functional ECO on the routed
block of release 1.0.1 (block specification, section 10). The findings below
concern the plan of that ECO and its RTL change, each with a concrete
failing case as in section 2. They carry the prefix DR to keep them apart
from the findings of section 2. Findings DR21 to DR25 are misses of the
ECO trials E11 and E12 (the ECO record in the run records), each with the
change to the ECO scripts that answered it. Each fix is now in the block
specification, section 10. The covers run on the patched copy of the sources and on the
ECO database, and the record of the ECO run gives their results. The fault
of DR19 was shown by a simulation of the patched control unit alone,
outside the recorded runs, on the first draft of the RTL patch.

The findings are listed in the table below, in the terms of section 2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR13
     - The event register and the counter share one clock gate, enabled by
       the core reset or the registered event. After reset the gate is
       shut, so the event register never captures the first stall, and
       the gate, which only that register can open, stays shut.
     - Serious
     - The event register is clocked from a core_clk branch of buffers only,
       and only the counter sits behind the new gate
       ``u_ctrl.u_stall_gate``.
     - Bench case with the tag pool exhausted after a quiet period, count
       equal to the model's. The gate-level bench on the ECO netlist
   * - DR14
     - An event formed from the head's column, the open column and
       ``next_tag_valid`` alone counts a marker at the root (column 0) while
       a tag of another column is open. After the marker pops it goes on
       counting on the root's stale data. And after a tag closes on a low
       slice in a long column with the pool empty, the head's column still
       equals the open column, so the stall is missed.
     - Serious
     - The full event, with the root's valid, the marker bit and the open
       flag: ``root_valid && !last && (!tag_open || !same_col) &&
       !next_tag_valid``.
     - Bench cases with the exact count: a phase end with every tag out,
       and a long column split by a low slice with the pool empty.
       Equivalence with the resynthesized copy
   * - DR15
     - The new gate takes its clock from a leaf net near the read-data
       registers. That leaf lies under the counters' gate, which is shut
       while all 128 requests are out and nothing else happens, so the
       cycles of a long stall are lost.
     - Serious
     - The new gate's clock input joins a core_clk branch of buffers only,
       and its arrival is checked against the tree's skew.
     - Pool-exhausted bench case on the gate-level ECO netlist. Clock
       report of the ECO database
   * - DR16
     - Routing the changed nets in place repeats trial E6: detailed-route
       passes over the whole block of 36 minutes each, markers at pins
       everywhere, and DRT-1231. The router also moves neighbouring nets
       and clock wires.
     - Serious
     - The untouched database is routed first in the ECO session and
       compared with the routing stage's result. Where the router still
       moves other nets, the changed nets are routed in a scratch session
       from the DEF with the rest held as special wiring, and spliced in.
     - The ECO run, whose record gives the passes, the markers and the
       nets that moved
   * - DR17
     - Stitching the new core flip-flops into the nearest chain puts them
       on chain 15, the ctl_clk chain beside the read-data registers, which
       then holds two domains. Any stitch also changes the scan input of
       one existing register, which the frozen logic check reports.
     - Serious
     - One group in the core_clk chain that holds the control unit's
       counters. The rewired register is listed among the frozen
       exceptions with its reason.
     - Own check: scan shift simulation through every chain of the ECO
       netlist. Floorplan and scan check. Sign-off ``frozen``
   * - DR18
     - The stated motive assumed that long columns exhaust the tags. With
       1,024 waiters (768 with three slices) and 128 tags, a long column
       exhausts its slices first, which this counter does not count.
     - Minor
     - The motive is to tell tag starvation apart from waiter and request
       back-pressure.
     - Bench case with short columns and withheld responses, which shows
       the counter rising
   * - DR19
     - ``tag_stall_count`` adds one at every edge of ``u_stall_gate`` and
       has no enable of its own, against the rule that every register
       behind a gate holds its value by its own enable (block
       specification, section 6.4). With the gates held open, as the bench
       was run for revision 1 (run B5), the register counts every core
       cycle. A gate enable widened by a later change or a slip in the ECO
       then changes ``TAG_STALL_COUNT``.
     - Minor
     - The counter adds one only when ``tag_stall`` is set, as the other
       counters do with their events, so the gate saves power and changes
       no result.
     - The bench on the patched copy. The bench has not been rerun with
       every gate held open for revision 2
   * - DR20
     - Copying only the cones of the new registers leaves the read-data
       and response registers on the old logic. A read of 0x028 then
       returns 0 with ``SLVERR``, a write there gets ``SLVERR``, and
       ``ID`` still reads 0x53474501. Equivalence with the resynthesized
       copy fails at ``s_axi_rdata[31:0]``, ``s_axi_rresp[1]`` and
       ``s_axi_bresp[1]``.
     - Serious
     - The read-data and response registers keep their next-state logic,
       and a patch gate after it adds the counter's word at 0x028, the new
       ``ID`` bits and the map entry of 0x028, for reads and for writes.
     - Equivalence with the resynthesized copy. The bench's register map
       case (``ID``, 0x028 and 0x02C) on the gate-level ECO netlist
   * - DR21
     - The clock input of ``u_stall_gate`` joins the nearest leaf that feeds
       other clock gates. Those leaves arrive about 140 ps before the
       register leaves at SS, and one buffer follows the new gate, so the
       counter is clocked about 140 ps before the event register. In trial
       E11 the event's path into the counter missed setup by 896 ps after
       routing, and the counter's early launch brought 135 hold delay cells
       onto its read path.
     - Serious
     - The gate's clock input joins the nearest register leaf of core_clk,
       a buffer-only branch (block specification, section 10.6), so that
       the counter is clocked after the event register, within the tree's
       skew.
     - Sign-off ``slack`` and ``clocks`` on the ECO database. The ECO
       record's trial E12
   * - DR22
     - The new cells are seeded at the mean of every pin on their nets. A
       cell on the core reset or ``scan_en`` is pulled towards the middle of
       that broadcast net: in trial E11 the new gate landed over 50 um from its
       flops and a carry gate 43 um from the rest of its chain, with 13 to
       17 fF on nets of four loads.
     - Serious
     - A cell is drawn only to the drivers of its inputs and the loads of
       its output, nets of more than 12 pins do not pull, the seed is
       refined by six rounds among the new cells, and the gate is placed
       among the flops that it clocks.
     - Sign-off ``slack`` on the ECO database. The ECO record gives the
       setup slack of the new paths
   * - DR23
     - The edit times new nets with pin loads only, since they have no
       parasitics until routed. Trial E11 showed 13 ps of setup slack on the
       counter before routing and -896 ps after, and its hold repair worked
       on wrong numbers.
     - Serious
     - Each new or changed net, clock nets included, gets a wire load of
       its half-perimeter times the platform's wire capacitance before
       repair, and the new cells on paths under 20 ps of setup slack are
       given larger drives, existing cells never.
     - Sign-off ``slack`` on the ECO database
   * - DR24
     - With the other nets held as special wiring, the router keeps only
       part of the spacing rules towards them. In trial E12 sign-off's
       routing check found five markers between changed nets and held ones
       (corner spacing on M2 and M5, end-of-line keep-out on M2) after a
       route that the router ended with none.
     - Serious
     - After the route, the routing checker runs over the box of the changed
       nets. Markers with a changed net among their sources are repaired:
       the changed nets there lose their wires and are routed again with
       their partners and every changed net free. Markers between unchanged
       nets, which the checker also shows on the untouched block, are not
       counted.
     - Sign-off ``routing`` on the ECO database
   * - DR25
     - One NAND2x2 selects 0x028 for 32 read-data gates and the read
       response. In trial E12 its net had a slew of 338 ps at SS, over the
       limit of 320 ps, on all 33 pins.
     - Serious
     - Four copies of the select gate, each for eight bits.
     - Sign-off ``electrical`` on the ECO database

4. Release 1.2
==============

Release 1.2 rebuilds the base's core clock tree for setup margin, fewer
hold cells and less clock power, and applies revision 2 again on the new
base (block specification, section 6.5). The plan of that change was read
in the same way, from the requirements and the plan alone, with the clock
tree worked against the ECO of section 3 and the limits. The findings are
listed in the table below. The covers that name the ECO database or the
release run have not run yet; the run records say which did.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR26
     - The base is repaired to +20 ps, so many coalescer decision paths end
       between +20 and +30 ps. A tap rule of 20 ps buffers none of the 68
       taps, and a head-column path at +24 ps that loses 5 ps to its new
       load ends at +19 ps. Every existing cell is locked, so the source
       cannot be upsized.
     - Serious
     - A tap takes its source through a buffer wherever the source has
       under 40 ps of setup, and the ECO record lists every tapped path's
       slack before and after.
     - Setup goal of +20 ps on the ECO database; the ECO record's table of
       tapped paths
   * - DR27
     - The 60 ps clock slew was taken as unmeasured at TT and sized at SS.
     - No fault
     - Sign-off measures the clock-pin slew at TT, where run R9's miss was
       reported.
     - Sign-off ``clocks``
   * - DR28
     - Most hold cells sit on the stream inputs, and their need is a fixed
       part plus the port register's lateness after the mean, so a smaller
       skew alone removes only about 13 ps an input.
     - Serious
     - The goal is fewer hold cells than release 1.1's final database,
       both counted. The stream port gates are clocked 10 ps ahead of the
       mean, inside the 45.45 ps port skew limit.
     - Hold cells by group in the run records; sign-off hold and port skew
   * - DR29
     - The ECO's counter gate on a leaf puts its 32 flip-flops one gate
       delay after that leaf, so they become the latest sinks of a 50 ps
       tree on the handed-off database.
     - Serious
     - The gate joins a tree net whose arrival is the registers' mean less
       the gate and its buffer. The skew and insertion limits are checked
       on the ECO database too.
     - Own clock check (``make check-clock``) on both databases
   * - DR30
     - Frozen exceptions taken from the ECO's own result would accept any
       rewiring and never fail.
     - Minor
     - The exceptions are written for the new base from its chain order,
       each with its reason.
     - Sign-off ``frozen`` on the ECO database
   * - DR31
     - An ECO session without the base's clock layers reroutes or flags the
       trunk nets, which now lie on M6 and M7, in its no-change route.
     - Minor
     - The ECO session takes the base's routing settings, and the
       no-change route is repeated on the new base.
     - ECO record: no-change route on the release 1.2 base
   * - DR32
     - Moving gating points down makes more of the tree run in idle while
       gated full-load power falls, and both push the idle share toward
       its 15% limit.
     - Minor
     - Idle and full-load power are measured for each tree that is carried
       to routing, and gates are not split beyond the 15% limit.
     - Own idle power check on both databases
   * - DR33
     - ``ctl_clk`` is balanced to the core's mean at SS only, so its offset
       changes sign at FF (+11.7 ps at SS, -8.8 ps at FF in release 1.1),
       and the short level paths between the domains take it as hold.
     - Minor
     - The balance buffers are SLVT like the core tree, so the offset scales
       with it, and the offset is given at SS and FF.
     - Sign-off hold at FF; own clock check; integration notes
