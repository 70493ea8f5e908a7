.. ============================================================================
.. integration.rst : notes for the chip team that integrates the block
.. ============================================================================

=================================
Gilleleje-SGE integration notes
=================================

1. Placement in the engine
==========================

The block is one hard macro per engine, 32 to a chip. Its outline is
106.704 x 170.64 um (18,208 um2), long north to south. The west edge faces
the 16 row fetchers, the north edge the vector buffer, the east edge the
four row accumulators and the south edge the control interconnect and the
clock and reset sources. Signals use M1 to M7, the supply grid M8 and M9,
and the abstract blocks every layer that the block occupies.

2. Pins
=======

Every signal pin sits on the die edge. Along each segment the pins are
spread evenly in the order given, bus bits lowest first, and each pin is
placed on the track of its layer nearest to its slot. Layers alternate pin
by pin, starting with the first layer named. The pins of each edge are
listed below. Positions are in um from the south-west corner.

=============  ====================================================  ======  ====================  =====  ==========
Edge           Ports, in order                                       Layers  Span                  Pins   Pitch (um)
=============  ====================================================  ======  ====================  =====  ==========
West           For stream 0 to 15, north to south: ``st_valid``,     M4, M6  y = 168.64 to 2.00    1,200  0.139
               ``st_ready``, ``st_last``, ``st_col`` (32),
               ``st_row`` (24), ``st_value`` (16)
North          ``vreq_valid``, ``vreq_ready``, ``vreq_tag``,         M5, M7  x = 32.01 to 74.69    91     0.469
               ``vreq_col``, ``vrsp_valid``, ``vrsp_ready``,
               ``vrsp_tag``, ``vrsp_value``, west to east
East           For output 0 to 3, north to south: ``prod_valid``,    M4, M6  y = 168.64 to 2.00    232    0.718
               ``prod_ready``, ``prod_row`` (24), ``prod_value``
               (32)
South, west    AXI4-Lite channels AW, W, B, AR, R, each valid,       M5, M7  x = 5.34 to 48.02     112    0.381
               ready, then its fields, west to east
South, centre  ``ctl_rst_n``, ``ctl_clk``, ``core_clk``,             M5      x = 50.15 to 56.55    5      1.280
               ``core_rst_n``, ``scan_en``
South, east    ``scan_in[0]``, ``scan_out[0]`` and so on to          M5, M7  x = 58.69 to 101.37   32     1.334
               ``scan_out[15]``
=============  ====================================================  ======  ====================  =====  ==========

The pin shapes are 0.200 x 0.024 um on M4, 0.024 x 0.200 um on M5,
0.200 x 0.032 um on M6 and 0.032 x 0.300 um on M7. The floorplan check of
run R19E found every port on its edge.

3. Port budgets
===============

Port budgets count from the mean clock arrival at the block's registers. An
input budget is the part of the period that the chip may use before the data
is at the pin, and an output budget the part that the chip needs after the
pin. Minimum delays are 0 ps, so the hold of each port path is checked
against the reference edge itself. The budgets of each interface are listed
below.

==================================  =========  ============  ==========  ====================
Ports                               Clock      Budget (ps)   Load (fF)   Driver assumed
==================================  =========  ============  ==========  ====================
``st_*``                            core_clk   365           4           ``BUFx2_ASAP7_75t_R``
``vreq_*``, ``vrsp_*``              core_clk   500           8           ``BUFx2_ASAP7_75t_R``
``prod_*``                          core_clk   365           4           ``BUFx2_ASAP7_75t_R``
``s_axi_*``                         ctl_clk    910           4           ``BUFx2_ASAP7_75t_R``
Resets and scan, functional mode    core_clk   455           4           ``BUFx2_ASAP7_75t_R``
Every port, shift mode              both       4,000         as above    ``BUFx2_ASAP7_75t_R``
``core_clk``, ``ctl_clk``           \-         \-            \-          ``BUFx8_ASAP7_75t_R``
==================================  =========  ============  ==========  ====================

The core ports keep 544 ps of the 909 ps period inside the block on the west
and east edges and 409 ps on the north edge, less 27 ps of setup
uncertainty. The registers on port paths must lie within 45.45 ps (5% of
the period) of the mean arrival. Run R19E meets that at every corner, with
31.5 ps at SS. In shift mode chain 15 and the AXI ports are timed on
``ctl_clk`` and the rest on ``core_clk``.

4. Clocks
=========

4.1 Insertion delay and skew
----------------------------

Both clocks enter on M5 at the middle of the south edge. The memories hang
on the register tree at the mean arrival of the registers that feed them,
and ``ctl_clk`` is brought up to the core's mean arrival by buffers at its
root, matched on placement parasitics. After routing its mean lies 23.7 ps
after the core's at SS and 8.7 ps after it at FF.

The tree figures of run R19E are given below, from the clock pin to the
sinks, at the final stage with the flow's extracted parasitics.

=======================  ======  =====  ==========  ==========  ==========  ==========
Sinks                    Corner  Count  Min (ps)    Mean (ps)   Max (ps)    Skew (ps)
=======================  ======  =====  ==========  ==========  ==========  ==========
``core_clk`` registers   SS      9,618  260.4       293.5       327.9       67.5
``core_clk`` registers   FF      9,618  173.4       197.3       224.0       50.6
``core_clk`` memories    SS      9      240.6       278.0       314.8       74.1
``core_clk`` memories    FF      9      153.8       176.9       192.6       38.8
``ctl_clk`` registers    SS      62     313.5       317.3       328.0       14.6
``ctl_clk`` registers    FF      62     203.1       206.0       212.3       9.2
=======================  ======  =====  ==========  ==========  ==========  ==========

4.2 What the chip's tree must match
-----------------------------------

Because the budgets refer to the block's mean register arrival, the chip's
tree must reach the block's clock pins earlier than the neighbouring
registers by the block's insertion delay. In run R19E that is 294 ps at SS
and 197 ps at FF for ``core_clk``, and 317 ps at SS and 206 ps at FF for
``ctl_clk``. Any difference that the chip leaves between the neighbours'
clock and the block's mean arrival is taken from the port budgets of
section 3. The figures assume a ``BUFx8_ASAP7_75t_R`` driving each clock
pin.

4.3 Phase of ctl_clk
--------------------

``ctl_clk`` must be ``core_clk`` divided by two, with its rising edges
aligned to every other rising edge of ``core_clk`` at the block's pins. The
constraints define both clocks at their pins with no offset, and paths
between the domains are timed with one core period. An offset that the
chip leaves between the two pins is therefore not in the block's analysis,
which allows for it only through the 27 ps setup and 8 ps hold
uncertainty.
Logic that drives the AXI4-Lite port must be clocked by ``ctl_clk``, or by
``core_clk`` on the phase of ``ctl_clk``.

5. Resets
=========

Each reset is asserted and released asynchronously at its pin, active low,
and passes three synchronizer flip-flops and three delay stages in its own
domain. The rules of each domain are listed below.

==============  ========  ===============================================  ==================
Pin             Clock     Logic and ports                                  Pin timing
==============  ========  ===============================================  ==================
``core_rst_n``  core_clk  The logic enters reset at the fourth edge        At most 1,818 ps
                          counted from the first that samples the pin      (two periods) to
                          low, and leaves it at the fourth edge that       the first stage,
                          samples the pin high. The port handshakes are    no hold check
                          in reset from the cycle before the logic's
                          first reset cycle to the cycle after its last.
                          The AXI readies are low from the control edge
                          at or before the one at which the core logic
                          enters reset until at least one control cycle
                          after it leaves
``ctl_rst_n``   ctl_clk   As above on ``ctl_clk``. Clears ``CTRL.ENABLE``  At most 3,636 ps
                          and the AXI slave, and aborts an access in       (two periods), no
                          progress                                         hold check
==============  ========  ===============================================  ==================

A low level that one or more rising edges of the domain's clock sample is a
reset, and a low level that no rising edge samples is missed. The resets
must be used as follows.

* Reset both domains together at power-up.
* A core reset alone must be given to the row fetchers, the vector buffer and
  the row accumulators at the same time, and the current phase must be
  restarted from its beginning. The block forgets its outstanding tags and
  which streams had ended the phase.
* A control reset alone clears ``CTRL.ENABLE``. The streams then stop at a
  common phase boundary and the block drains. The fetchers need no reset.
* Both resets are held inactive during scan shift. The six synchronizer
  stages are plain flip-flops outside the chains.

6. Scan
=======

The block has 16 scan chains, none crossing a clock domain and none longer
than 700 flip-flops. The chains are listed below with the lengths of run
R19E, whose scan checks counted 9,674 scan flip-flops with the longest chain
at 672, and 299 clock-gate test enables driven by ``scan_en``.

=========  ========  ==============  ================================================
Chains     Clock     Length          Start and end
=========  ========  ==============  ================================================
0 to 14    core_clk  638 or 639,     ``scan_in[N]`` and ``scan_out[N]`` on the south
                     chain 7 672     edge, each through a port buffer
15         ctl_clk   59              ``scan_in[15]`` and ``scan_out[15]``, likewise
=========  ========  ==============  ================================================

Flip-flops that share a clock net stay together, and the groups follow one
another in columns from the west edge to the east edge, so chain 0 lies at
the west end of the block and chain 14 at the east end. The stitch order
is written beside the flow results and is not one of the hand-off views.

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz and every port
has a 4 ns budget of the 10 ns period. ``scan_en`` also opens every clock
gate through its test enable. In functional mode ``scan_en`` must be held at
0, since the flow cuts its setup paths and sign-off holds it low. Run R19E's
shift simulation of the final netlist, with each clock run alone and the
resets inactive, shifted a pattern through all 16 chains.

7. Software sequence
====================

#. Release both resets and read ``ID`` and ``CONFIG``.
#. Set ``CTRL.ENABLE`` to let the streams run.
#. To stop between graph phases, clear ``CTRL.ENABLE`` and poll
   ``STATUS.DRAINED``. Every nonzero accepted before the stop produces its
   product before ``DRAINED`` rises.
#. Read ``ERROR`` and ``DROP_COUNT`` to see dropped responses, and write 1 to
   ``ERROR.STALE_RESPONSE`` to clear it.

8. Power
========

8.1 Grid and supply pins
------------------------

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are
the M9 straps, which run north to south over the whole core. The grid of the
current flow is listed below. Each strap layer alternates ``VDD`` and
``VSS``, and the pitch is that of one net. The M5 pitch was halved from 5.4
to 2.7 um after run R9 (commit a7d07fa), and the M9 straps went from 1.6 um
at 10.8 um to 2.0 um at 7.2 um after run R10 (commit f7f16b7), so that at
least two straps of each rail pass under every pad. Runs R11 to R19E used
this grid.

=====  ===========  ============  ============  =========  ==========================
Layer  Direction    Width (um)    Pitch (um)    Gap (um)   Connection
=====  ===========  ============  ============  =========  ==========================
M1     East-west    0.018         0.54          \-         Cell rails
M2     East-west    0.018         0.54          \-         Over the M1 rails
M5     North-south  0.120         2.7           0.072      To M2, M6, M8 and the
                                                           memories' M4 rails
M6     East-west    0.288         5.4           0.096      To M5
M8     East-west    1.600         10.8          3.800      Via stacks from M5, 8 rows
M9     North-south  2.000         7.2           1.600      Supply pins, to M8
=====  ===========  ============  ============  =========  ==========================

The LEF of run R19E carries 14 ``VDD`` and 15 ``VSS`` pin shapes on M9.

8.2 Feed points and IR drop
---------------------------

The block's analysis assumes a flip-chip bump array of 50 um pitch with
16 um pads, in two columns centred at x = 25.38 and 75.38 um. ``VDD`` pads
are centred at y = 32, 82 and 132 um, and ``VSS`` pads 25 um away at y = 7,
57, 107 and 157 um. Each pad feeds the M9 straps of its own net that pass
under it, at its centre and 6 um to either side along the strap. At the
southern pads the lowest point is held 0.5 um inside the strap's end, at
y = 1.57 um. Two
``VDD`` straps pass under each ``VDD`` pad and three ``VSS`` straps under
each ``VSS`` pad, which gives the feed points below.

=====  =====  ===============  ===========================  ===================================
Net    Pads   Straps per pad   Strap x (um)                 Points
=====  =====  ===============  ===========================  ===================================
VDD    6      2                21.58, 28.78, 71.98, 79.18   36, at the pad centre and 6 um either side
VSS    8      3                17.98, 25.18, 32.38,         72, at the pad centre and 6 um either side
                               68.38, 75.58, 82.78
=====  =====  ===============  ===========================  ===================================

The static IR-drop limit is 3% of the supply per rail (21 mV at the typical
0.7 V), from the bumps to the cells. Because the block's feed points are the
bumps themselves, the whole 3% is the block's share, and none is set aside
for chip metal between a bump and the block's M9. A chip whose bumps do not
land on these points must analyse the block's grid again with its own feed
points.

Run R19E, with the workload's activity at the typical corner, gave 1.71%
(12.0 mV) on ``VDD`` at bank 1 of slice 2 and 1.34% (9.4 mV) on ``VSS`` at
bank 0 of slice 3. The block therefore uses 57% of its share on ``VDD`` and
45% on ``VSS``, and 1.29 points (9.0 mV) of ``VDD`` drop are left. On the
earlier grids run R9 gave 3.63% and run R10 3.04% on ``VDD``, both at bank 0
of slice 3.

8.3 Power figures
-----------------

The power figures are listed below at the typical corner.

=================  ============  ==========================================================
Condition          Power         Run and conditions
=================  ============  ==========================================================
Full load          64.54 mW      R19E sign-off, final netlist with extracted parasitics,
                                 workload activity. The macros draw 48.94 mW of it and
                                 the clock network 8.35 mW
Full load, cells   16.19 mW      R19E idle-power check, flow's parasitics, workload
                                 window 262.2 to 9,955.8 ns, macros left out
Idle, cells        0.86 mW       R19E idle-power check, idle window 10,009.5 to
                                 11,827.5 ns, 5.30% of full load (limit 15%)
=================  ============  ==========================================================

The full-load power misses the goal of release 1.2 (64.08 mW) by 0.46 mW.
Release 1.1 drew 64.11 mW at full load and 13.30% of it when idle; the
core tree of release 1.2 gates more of the clock network when the block is
idle.

9. Hand-off views
=================

``make views`` builds the views below from the routed block, and ``make
eco-views`` from the revision 2 block, which is the block delivered. Run
R19E built them with ``make eco-views``. Each Liberty view is written by its own run
of the timer with one corner loaded, from the block's constraints without
the port drivers and loads. A view written with several corners loaded
carries the slow clock-to-output at the fast corner, and a driver at a
clock port would be counted into every arc. A port load would be counted
twice, because with parasitics read the timer keeps a port load in the
driver's delay after the model writer has removed it (tests/cases/views).
Each model therefore gives an output's clock-to-output at no external
load, with the output pin's own capacitance and a table over the load, and
the chip's timer adds the load that it puts on the pin.

``make views-readback`` reads the views back and compares them with the
routed database and with the block's own timing, and ``make signoff`` runs
it after the sign-off. The table gives what each view of run R19E was
checked with (runs/views_readback.rst).

======================  ==============================================  ============================================================
File                    Content                                         Checked with
======================  ==============================================  ============================================================
``sge.gds``             Layout. The kit has no layout of either macro,  R19E sign-off DRC, passed on the 40 of 198 windows that its
                        so their cells are empty and must be filled     draw ran. Read-back: top cell ``sge``, extent equal to the
                        from the memory release                         die, 99,145 instances and the 9 memories placed as in the
                                                                        database
``sge.lef``             Abstract, pins on their edges, occupied         Read-back: size equal to the die, 1,672 signal pins with no
                        layers blocked                                  difference, every supply shape on its M9 strap, blockages
                                                                        on the layers that the block uses (M1 to M9)
``sge_slow.lib``        Timing model at SS, 0.63 V, 100 C               Read-back: 1,674 pins with none absent or extra, operating
                                                                        conditions of the corner. Port timing against the block:
                                                                        every setup, hold and clock-to-output value agrees
``sge_fast.lib``        Timing model at FF                              As above
``sge.v``               Final netlist, scan chains stitched             R19E shift simulation of all 16 chains on this file. R19E
                                                                        sign-off equivalence to the patched RTL and gate-level
                                                                        simulation on the final netlist. Read-back: links at SS
                                                                        and FF, 9,674 scan flip-flops in 16 chains
``sge.spef``            Parasitics of the routed block                  R19E waiter-path and idle-power checks, which read it.
                                                                        Read-back: every loaded driver annotated at SS and FF.
                                                                        Sign-off extracts its own parasitics
``sge_func.sdc``        Functional-mode constraints as the flow wrote   Read-back at SS and FF with the netlist and SPEF, no unknown
                        them after routing, setup paths from            object. Sign-off read the committed constraints
                        ``scan_en`` cut
``sge_scan_shift.sdc``  Shift-mode constraints, likewise                As above
======================  ==============================================  ============================================================

9.1 Port timing of the models
-----------------------------

The port timing comparison takes 22 inputs and 20 outputs spread over the
interfaces and compares 128 values at SS and FF (setup and hold of each
input, the clock-to-output of each output) with a tolerance of 3.0 ps or
1%. Both sessions apply the same constraints, with ideal launch at the
ports, propagated clocks, no uncertainty or derate, and the loads of
section 3 on the outputs. In run R19E all 128 values agree. The 88 input
values are equal, and the models' clock-to-output lies at most 2.93 ps
before the block's at SS and 2.41 ps at FF. The model is the earlier
because it leaves out the resistance of the wire between the output
buffer and the pin, in front of the load.

9.2 Early clock-to-output
-------------------------

A model carries one clock-to-output for each output, the late one, and the
timer uses it for both setup and hold at the receiving side. The block can
drive an output earlier than that, since the early path through the clock
tree and the output logic is faster. The read-back times every output of
each interface with a path in both views. The table below gives the
figures of run R19E at FF, in ps, with the loads of section 3. Spread is
the largest difference between the block's late and early time at one
output, and ahead is the most by which the block's early time lies before
the model's value at one output.

===========  =======  =================  =================  ========  ========
Interface    Outputs  Block, early min   Model min          Spread    Ahead
===========  =======  =================  =================  ========  ========
Stream       16       262.96             271.52             9.49      8.75
Vector       42       251.82             260.66             20.24     17.88
Product      196      248.97             259.93             13.41     13.17
AXI          39       256.29             262.57             8.05      7.59
Scan, core   15       255.58             266.33             19.42     19.18
Scan, ctl    1        279.46             285.47             6.27      6.01
===========  =======  =================  =================  ========  ========

The ahead figure is larger than the read-back's tolerance at every
interface. For hold at the receiving side, the integrator must therefore
take each output's clock-to-output at FF as the FF model's value less the
ahead figure of its interface, for example as a hold margin of that size
on the paths that start at these pins, or time the receiving side against
the block's netlist and SPEF. At SS the ahead figures are 12.47 to
38.73 ps, and the same rule applies where the chip checks hold at SS.
Setup at the receiving side can use the models as they are, since they
are within 2.93 ps of the block (section 9.1).

10. Known limits and open items
===============================

The design has two known limits.

* The first-product latency is 8 cycles (R19 and R19E bench), at its
  limit with no margin.
* With 3 slices, which the requirements accept, the reference model sustains
  only 992 nonzeros per 1000 cycles on the workload's long columns, because
  all 128 tags come into use. The block is therefore built with 4 slices,
  which sustain 1000.

The block of runs R19 (base) and R19E (revision 2) is not signed off. It
meets every limit, and both sign-off runs are open only on two goals of
release 1.2: the ``core_clk`` register skew, 67.5 ps at SS against 50 ps,
and the power at TT, 64.54 mW against 64.08 mW. No release of it has been
declared. In R19E setup is met by 25.4 ps at SS, at the chip enable of
bank 0 of slice 0, and hold by 0.35 ps at FF, at the address pin of bank 1
of slice 0. No pin exceeds the 320 ps slew limit (worst 294.5 ps at SS).
The 3-slice rate and the two goals are held in the sign-off pending list.
The early clock-to-output of section 9.2 must be allowed for at the
receiving side.

The setup and hold margins above are estimates. Both memory views hold
only the typical corner (0.7 V, 25 C), and the constraints derate the
memories' cell delays by 0.90 early and 1.10 late at SS and FF and use
their setup and hold checks at the typical values, while the kit's cells
change by x1.43 from TT to SS and x0.75 to FF. The worst paths that start or
end at a memory are listed below for run R19E (flow extraction, ``make
check-memory-paths``), as constrained and with the memories' delays and
checks scaled like the kit's BUFx2.

=============  =====  ========  ==============  ========  ==============
Paths          Check  SS (ps)   SS kit-scaled   FF (ps)   FF kit-scaled
=============  =====  ========  ==============  ========  ==============
From a memory  Setup  +35.3     -51.5           +330.7    +399.1
From a memory  Hold   +129.9    +229.2          +135.7    +94.5
Into a memory  Setup  +25.4     +0.5            +353.2    +363.9
Into a memory  Hold   +31.7     +14.0           +0.4      +14.8
=============  =====  ========  ==============  ========  ==============

The block's worst hold path at FF ends at a waiter bank's address pin, so
that margin rests on the memory view's typical hold check, and a bank read
at SS that slowed like the kit's cells would miss setup into the
multiplier.

The hold margin inside the block is small, 0.35 ps at FF from sign-off,
which times the block alone with its own extraction. Chip-level timing with
the block flat (its netlist and SPEF under the chip's clock tree and
extraction) can read these paths differently; this was not run here. The
integrator should include the block's internal hold paths at FF in the
chip's flat timing rather than rely on the block's figure alone.

11. Revision 2
==============

Revision 2 is a functional change made on the routed base block (block
specification, section 10). For the integrator it changes the following;
everything else, the ports, pins, outline, supply grid, clocks, resets and
port budgets included, is that of the base block.

=======================  ======================================================
Item                     Revision 2
=======================  ======================================================
Register map             ``TAG_STALL_COUNT`` at 0x028: read-only, reset 0 by
                         the core reset alone, counts the core cycles in which
                         the merged stream waits for a tag (interface
                         specification, section 4.1). Reads and writes of
                         0x028 answer ``OKAY``, a write is ignored; 0x02C and
                         other unmapped addresses still answer ``SLVERR``
``ID``                   0x53474502; bits [7:0] give the revision (1 for
                         the base, 2 for revision 2)
Software                 Read ``ID`` first: a driver that reads
                         ``TAG_STALL_COUNT`` on revision 1 gets ``SLVERR``
Scan                     33 more scan flip-flops (the event register and the
                         counter), one group in chain 7, which grows from 639
                         to 672 flip-flops; one more clock-gate test enable on
                         ``scan_en``. Chains 0 to 6 and 8 to 15 are unchanged
Layout                   The base block's cells keep their places; the new
                         cells sit in free sites, and only nets whose pins
                         changed, with a few neighbours, are routed again
Hand-off views           All issued from the revision 2 database (``make
                         eco-views``), checked as in section 9
=======================  ======================================================

Releases 1.1 and earlier carry the old reset synchronizer, whose port
handshakes can leave reset for one cycle inside a reset pulse that one
edge samples (interface specification, section 5.1). Their figures are in
the run records.
