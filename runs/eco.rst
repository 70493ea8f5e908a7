==================================
Revision 2 ECO: trials E7 to E10
==================================

1. Summary
==========

The trials ran ``make eco`` step by step (``eco-edit``, ``eco-route``) on the
routed database of release 1.0.1, copied from the build folder of run R13
(commit 2a4d44e, whose layout ``make`` rebuilds byte for byte, runs R12 and
R13). The frozen design's RTL, constraints and flow are unchanged since
2a4d44e. No trial reached the final stage, so revision 2 has no sign-off run
and release 1.1 has not been made. The figures below are those of the
trials' logs and reports.

2. Untouched database routed in the ECO session (trial E7)
==========================================================

The detailed router was run with the routing stage's arguments on the
untouched routed block, once from ``6_final.odb`` with its fillers (8
threads) and once from ``5_2_route.odb`` without them (6 threads). The
router reads the wires as initial routing, and its first three passes route
only nets without wires. Both found markers on wires that the routing stage
had left clean:

=========================================  ===========================================
Run                                        Result
=========================================  ===========================================
Routing stage of R13, last pass            0 violations
``6_final.odb``, pass 0 (24 min 39 s)      1,840 markers: Metal Spacing, 644 on M1 and
                                           1,196 on M2
``5_2_route.odb``, pass 0, at 30%          1,082 markers (stopped)
``drt::check_drc`` on ``5_2_route.odb``    561 markers of six kinds (127 s)
=========================================  ===========================================

The fillers are not the cause. Read back from the database, the router's
own wires show it spacing markers that sign-off's routing check and DRC
draws do not report on the same layout. From its fourth pass the router
rips up nets at markers, which is why trial E6 reworked the whole block.
The cause inside the router was not found. The ECO therefore routes the
changed nets with every other net held as special wiring of the same
shapes, between which the router reports no marker and which it never
moves (``eco/eco_route.tcl``).

3. Edit (trials E8 to E10)
==========================

The edit step log of the last trial gave:

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Cone of the new registers (patched netlist)  34 registers and gates, 152 gates,
                                            69 register and 1 port sources
Read-path patch                             84 gates
Placement                                   every existing cell locked, 48,415
                                            fillers set aside
Clock                                       ``u_coalesce.tag_stall`` on a register
                                            leaf, ``u_stall_gate`` on a gate leaf
Scan                                        33 flops into chain 7 (672 flops)
Repair                                      2 fanout buffers, 2 hold delay cells
Cells added (fillers aside)                 275 of the goal's 509
==========================================  ====================================

4. Routing (trials E8 to E10)
=============================

In place, with the router ended after one pass, the changed nets kept 705
shorts besides the 1,850 markers of section 2. Held as special wiring, the
signal nets' pins crash the router when it writes access points
(``odb::dbITerm::setAccessPoint``), so a held net also lets go of its cell
pins while it is held. Nets whose wiring on M1 to M3 lies over a new cell
stay free (1,389 nets), so that the router can move them where they meet a
new cell's pins. That route converged:

=====================  ==========================================
Figure                 Trial E10
=====================  ==========================================
Passes                 7, markers 1,715, 238, 205, 8, 3, 3, 0
Route step             510 s on 14 threads
Nets rerouted          560 (423 changed, 138 unchanged)
Markers left           0
=====================  ==========================================

5. What failed and what was not run
===================================

Trial E10's database is not usable: the copied cone left the clock pins of
the 32 counter flops unconnected, which the route comparison showed as an
unrouted clock leaf (``eco_stall_clock_leaf``). The clock step now connects
every flop that the patched netlist clocks from the new gate and checks
that there are 32. In the rerun with that fix (trial E11) the edit step
connected the 32 flops behind ``eco_stall_clock_buffer`` and then added
135 hold delay cells, mostly in front of the read-data registers, since the
counter's clock now arrives early against ``ctl_clk``: 408 cells added in
all, of the goal's 509. That hold margin was taken without parasitics on
the new nets and is to be judged on the extracted block. Its route had not
finished when this record was written, so the final stage (extraction, GDS), ``signoff run
signoff/sge_eco.toml``, the own checks on the ECO database and the hand-off
views of revision 2 have not run. The ``[frozen]`` exceptions of
``signoff/sge_eco.toml`` are still empty for want of that run.
