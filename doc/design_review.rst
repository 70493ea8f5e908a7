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
the sign-off crossing check on the placed netlist.

2. Findings
===========

The findings are listed in the table below. A run named ``bench:NAME`` is a
run of the top-level testbench, and a run named ``murphi:NAME`` is a model
run of ``make model``.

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
     - ``bench:response`` (duplicate, stale and open-tag responses),
       ``murphi:sge_tags``
   * - 2
     - One column of 1,100 nonzeros after reset. At waiter 1,021 a slice has
       one free index and no successor, nothing is outstanding, and the
       block deadlocks.
     - Serious
     - A waiter needs two free entries in its slice. The tag closes when the
       due slice has fewer, and the root is held until it has them again.
     - ``bench:pool``, ``murphi:sge_slice`` (3-entry pool)
   * - 3
     - The chain holds only entry 57. It is popped in one slot and a suffix
       is joined onto it in the next, so the suffix leaks. Or a popped chain
       head is written as a waiter before its read returns.
     - Serious
     - One sequencer per slice, a chain count, no chain entry handed out
       before its read returns, the last one handed out without a read, and
       a join onto an empty or departing chain writes nothing.
     - ``murphi:sge_slice``, ``bench:pool`` (recycle queue drained)
   * - 4
     - A dropped response sets a one-cycle core pulse, which a control-clock
       register sampling every other core edge misses.
     - Serious
     - Status, error and counter registers live in the core domain and are
       read as levels. Commands are levels or toggles seen once.
     - ``bench:response`` (drops on either core phase)
   * - 5
     - ``st_ready`` is loaded before ``core_rst_n`` reaches the logic and is
       high for one cycle, and a beat transfers into logic that is then
       reset.
     - Serious
     - Port handshake registers enter reset one cycle before the logic and
       leave one cycle after it.
     - ``bench:reset`` (handshake assertions, first access after reset)
   * - 6
     - ``ENABLE`` clears mid-phase. A leaf runs dry before its marker and the
       open tag never closes.
     - Serious
     - With ``ENABLE`` low the streams stop at a phase boundary (see 13), so
       the phase completes and the core drains.
     - ``bench:reset`` (control reset alone in mid-traffic)
   * - 7
     - A ready input registered at the port sends a request twice or halves
       the rate.
     - Serious
     - Ready inputs pop a 2-entry output FIFO whose head register drives the
       pins.
     - ``bench:workload`` (one request a cycle), ``bench:random``
   * - 8
     - The root gate also gated the stream ports, so the first beat after
       idle is lost, or the gate check misses at SS.
     - Serious
     - Each stream has its own gate at the west edge from the pins' valid
       and ready.
     - ``bench:firstbeat``, gating checks at SS after the clock tree (not
       run yet)
   * - 9
     - A registered slice-gate enable opens at edge 4 after a quiet period,
       and the first product leaves at edge 9.
     - Serious
     - The slice gates open for edge 2 from the registered walk-queue push
       of cycle 1, and the crossbar gate from the waiter register. (The
       plan's enable from the tag's mask in cycle 0 missed the gates'
       setup after the clock tree and was dropped.)
     - ``bench:latency`` (FIGURE response_latency_cycles)
   * - 10
     - At power-up the gate enables are unknown, so gated registers never
       see the synchronous reset.
     - Serious
     - Every gate enable includes the domain's synchronized reset.
     - ``make check-reset`` (four-state simulation in Icarus)
   * - 11
     - M5 and M7 are vertical, so no east-west net crosses the macro columns
       on them.
     - Minor
     - Crossings use M6 or go round the column ends, and the M6 strap pitch
       leaves room.
     - Global route congestion report over the macro columns (not run yet)
   * - 12
     - 0x7F00 x 0x4080 is 2^129, and a multiplier that is exact only for
       normal operands wraps the exponent.
     - Minor
     - Overflow gives a signed infinity, results below 2^-126 a signed zero,
       NaN gives 0x7FC00000.
     - ``bench:product``
   * - 13
     - ``ENABLE`` falls while stream 0 has sent its marker for phase N and
       stream 1 has not. Stream 0 takes nonzeros of phase N+1, stream 1
       stops after N, and the leaf waits for stream 1 for ever.
     - Serious
     - Each stream counts its markers. When ``ENABLE`` falls, every stream
       stops after the marker of the newest phase that any stream has
       started. After reset the streams stay stopped.
     - ``bench:phase``
   * - 14
     - A core reset alone loses the merge tree's phase state while the
       fetchers carry on, so a node waits for a marker that was already
       sent, or two phases are merged.
     - Serious
     - The fetchers, the vector buffer and the row accumulators must be
       reset with the core and the phase restarted. The interface
       specification and the integration notes say so.
     - ``bench:reset`` (core reset alone, environment reset with it)
   * - 15
     - With 3 slices and columns of 300 nonzeros, an 8-entry recycle queue
       sends most freed entries to the chain, whose reads no longer fit in
       the append slots, and the rate falls to about 0.85.
     - Serious
     - A 32-entry recycle queue, and chain reads also in idle walk slots.
       The reference model still gives 992 nonzeros per 1000 cycles with 3
       slices on the workload's long columns, so the block is built with 4
       slices and the 3-slice rate stays open.
     - ``python3 model/gen_workload.py --slices 3`` (992, open),
       ``bench:workload`` with 4 slices (1000)
   * - 16
     - The AXI slave accepts an access to a core-domain register while only
       the core is in reset, and acknowledges a command the core never sees.
     - Serious
     - The AXI address and write-data readies are held low from one control
       cycle before a core reset reaches the core until one control cycle
       after it leaves.
     - ``bench:reset`` (AXI during core reset)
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
     - ``murphi:sge_tags`` (stale responses at any time), ``bench:response``
   * - 18
     - A waiter is dealt and its tag closes in the next cycle. Chain joins
       take the following append slots ahead of the append queue, and the
       walker reads the waiter before it is written.
     - Serious
     - A queued waiter takes the append slot ahead of a join, as the plan
       had it, so each waiter is written within two append slots of its
       deal. A response must come after its request's transfer cycle.
     - ``murphi:sge_slice``, reference model assertion on the workload
   * - 19
     - The AXI hold of finding 16 was taken from the core reset
       synchronizer's first stage, which then drove the control-domain
       ready registers besides the second stage. A metastable first stage
       could reach them directly.
     - Serious
     - The hold comes from stages 2 to 6, and the core logic reset moves
       from stage 3 to stage 4, so the hold keeps its lead of two core
       cycles. The core leaves reset one edge later than before.
     - sign-off ``crossings``, ``bench:reset``
