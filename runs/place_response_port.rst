.. ============================================================================
.. place_response_port.rst : placements after the stop rule and pending changes
.. ============================================================================

Placements after the stop-rule and pending-test changes
=======================================================

Two more ``make place`` runs of the unchanged flow followed two RTL changes.
The first change reached ``st_ready`` from the pins through one OR tree and a
mux. The second moved the pending-bit test of a
response to the response port. Both runs took about 20 minutes on 8 threads.

Results
-------

The table compares the three placements at the slow corner, from the flow's
stage metrics, with ideal clocks.

===============================  ==============  ===============  ===============
Figure                           First RTL       Stop rule        Pending test
===============================  ==============  ===============  ===============
Cells after placement            42,144          42,726           42,281
Utilization after placement      54.8%           55.0%            54.8%
Setup WNS                        -137.8 ps       -16.1 ps         -75.1 ps
Setup TNS                        -1,960 ps       -200 ps          -328 ps
Failing endpoints                22              31               28
Hold WNS, fast corner            -15.4 ps        -15.2 ps         -15.1 ps
SLVT share                       8.0%            7.9%             8.4%
===============================  ==============  ===============  ===============

The stop-rule change removed the stream paths and met the placement target
of -45 ps. The pending-test change then put a pin in front of the pending
lookup and missed it again.

Worst paths of the last run
---------------------------

=================================================  =====  ===========  =========================================
Endpoints                                          Count  Slack (ps)   Logic from the start point
=================================================  =====  ===========  =========================================
``u_response.gen_port[*].u_fifo.data[23]`` and     4      -75 to -35   ``vrsp_tag[8]`` (500 ps budget), port
``second_data[23]``                                                    buffer and two placement buffers, then
                                                                       NAND2, OA211, OR3, AND3, OR3, AND3,
                                                                       OAI21, AO21 and OA21 of the 128-way
                                                                       pending lookup, 437 ps after the pin
``u_tag_pool.pending[*]``                          24     -8 to -1     ``vrsp_tag[1]``, buffers, INV, AND3,
                                                                       AND2, AO221, OA21, NOR2 of the clear
=================================================  =====  ===========  =========================================

The north inputs arrive 500 ps into the 909 ps cycle, which leaves about
360 ps for logic after the uncertainty and setup. A 128-way lookup does not
fit behind them. The fix belongs to the RTL: test the pending bit with the
registered tag, as every other input is used, or look up the stale bit one
cycle later beside the FIFO entry.

In the stop-rule run the worst paths started at
``u_response.gen_port[0].u_fifo.valid`` and ran through the arbitration and
the pending lookup to ``u_response.credit``, the slice clock gate enables and
``u_tag_pool.pending`` (-16 to -1 ps). The gate enables lose further slack
once the tree places the gates ahead of their registers.

The waiter path from each bank's ``rd_out`` kept 509 to 571 ps of slack in
the last run. Nothing in the flow changed.

Not checked
-----------

Hold, clock latency and the gating checks after the tree wait for clock tree
synthesis. Scan chains are not stitched yet.
