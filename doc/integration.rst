.. ============================================================================
.. integration.rst : notes for the chip team that integrates the block
.. ============================================================================

=================================
Gilleleje-SGE integration notes
=================================

1. Placement in the engine
==========================

The block is one hard macro per engine, 32 to a chip. Its west edge faces the
16 row fetchers, its north edge the vector buffer, its east edge the four row
accumulators and its south edge the control interconnect and the clock and
reset sources. Pin order along each edge follows the port order of the
interface specification, with stream 0 at the north end of the west edge.

2. Clocks
=========

``ctl_clk`` must be ``core_clk`` divided by two, with its rising edges aligned
to every other rising edge of ``core_clk`` at the block's pins. The block times
the two clocks as synchronous, and paths between them have one core period.
The AXI4-Lite port is on ``ctl_clk``. Logic that drives it must be clocked by
``ctl_clk``, or by ``core_clk`` on the phase of ``ctl_clk``.

3. Resets
=========

Both resets are asynchronous, active low, and synchronized inside the block.

* Reset both domains together at power-up.
* A core reset alone must be given to the row fetchers, the vector buffer and
  the row accumulators at the same time, and the current phase must be
  restarted from its beginning. The block forgets its outstanding tags and
  which streams had ended the phase.
* A control reset alone clears ``CTRL.ENABLE``. The streams then stop at a
  common phase boundary and the block drains. The fetchers need no reset.

4. Software sequence
===================

#. Release both resets and read ``ID`` and ``CONFIG``.
#. Set ``CTRL.ENABLE`` to let the streams run.
#. To stop between graph phases, clear ``CTRL.ENABLE`` and poll
   ``STATUS.DRAINED``. Every nonzero accepted before the stop produces its
   product before ``DRAINED`` rises.
#. Read ``ERROR`` and ``DROP_COUNT`` to see dropped responses, and write 1 to
   ``ERROR.STALE_RESPONSE`` to clear it.

5. Power and IR drop
====================

The supply pins are on M9. The static IR-drop limit of 3% per rail applies to
the whole path from the chip's bumps to the cells, and is shared between the
chip grid and the block. The block's share, and the feed points assumed in its
own analysis, are given with its sign-off results.

6. Hand-off views
=================

``make views`` builds the views listed below in ``build/handoff`` from the
routed block. The Liberty views are written in one session for each corner,
from the block's constraints without the port drivers, because a view
written with several corners loaded carries the slow clock-to-output at the
fast corner, and a driver at the clock port would be counted into every arc.

==================  ============================================================
File                Content
==================  ============================================================
``sge.gds``         Layout, with the memories' layout views merged
``sge.lef``         Abstract, with the pins on their edges and the occupied layers blocked
``sge_slow.lib``    Timing model at SS, 0.63 V, 100 C
``sge_fast.lib``    Timing model at FF
``sge.v``           Final netlist, with the scan chains stitched
``sge.spef``        Parasitics of the routed block
``sge.sdc``         Functional constraints as the flow wrote them after routing, with the
                    setup paths from ``scan_en`` cut as in the flow
==================  ============================================================

Which targets the views meet, and which are still open, is given in the
README and in the sign-off pending list.
