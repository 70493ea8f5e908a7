.. ============================================================================
.. place_first.rst : first placement of the full RTL
.. ============================================================================

First placement of the full RTL
===============================

The first ``make place`` of the complete RTL ran the committed flow on 8
threads: synthesis in 3 minutes, floorplan in 3 and placement in 13.5. The
floorplan held every target of ``scripts/check_floorplan.tcl``. Setup missed
the placement target of -45 ps at the slow corner, on paths that start at the
stream pins.

Figures
-------

The figures below come from the flow's reports (``3_detailed_place.rpt`` and
the stage metrics) and from ``make check-floorplan``.

==================================  ======================================
Figure                              Value
==================================  ======================================
Synthesized cells                   38,530 (9,613 flip-flops, 297 ICGs)
Die                                 102.384 x 164.160 um (1.603:1)
Utilization at floorplan            54.4%
Cells after placement               42,144 and 9 macros
Utilization after placement         54.8%
Global placement overflow           0.195, weighted congestion 1.00
SLVT share                          8.0% of logic cells
Setup WNS / TNS, slow corner        -137.8 ps / -1,960 ps (22 endpoints)
Hold WNS, fast corner               -15.4 ps, ideal clocks, before repair
Waiter path slack, 8 banks          485 to 564 ps
==================================  ======================================

Worst paths
-----------

Every failing path but one starts at ``st_last[0]`` with its 365 ps input
budget and runs through ``u_stream_stop`` to the stream ready registers.

======================================  =====  ===========  ==============================================
Endpoints                               Count  Slack (ps)   Logic from the start point
======================================  =====  ===========  ==============================================
``gen_stream[*].u_stream.pin_ready``    16     -138 to -57  ``st_last[0]``, port buffer, INV, OR2, XOR2,
                                                            AND2, XNOR2, OA21, OR4, OR5, OR2, then the
                                                            ready terms of each stream (AO21, MAJ, NAND2,
                                                            OA21, OAI21, AND3), 567 to 647 ps after the pin
``u_stream_stop.bound[4:0]``            5      -86 to -53   the same cone to OR2, then NAND2, OR3, OR2,
                                                            XNOR2 and NOR2 of the bound increment
``u_response.credit[2][2]``             1      -1.3         ``u_response.gen_port[1].u_fifo.valid``, then
                                                            22 cells of arbitration and credit logic
======================================  =====  ===========  ==============================================

The comment in ``sge_stream_stop.sv`` intends a pin to reach ``run_next``
only through the 16-input OR of the bound rise and one mux. Synthesis merged
the lag comparisons of the registered counts with the marker and beat terms,
because its mapper sees every input arrive at time zero, so the pin now
enters at the head of the comparator chain. The fix belongs to the RTL: keep
the comparisons of registered counts apart from the pin terms (as registers
of their own, or wires that synthesis must keep), so that only the OR and the
mux follow the pin.

Nothing in the flow changed after this run.

Not checked
-----------

Hold and clock latency wait for the clock tree. Routing congestion is only
the placer's estimate. Scan chains are not stitched yet.
