==================================
Revision 2 ECO: trials E7 to E14
==================================

1. Summary
==========

The trials ran ``make eco`` step by step (``eco-edit``, ``eco-route``) on the
routed database of release 1.0.1, copied from the build folder of run R13
(commit 2a4d44e, whose layout ``make`` rebuilds byte for byte, runs R12 and
R13). The frozen design's RTL, constraints and flow are unchanged since
2a4d44e. Trials E7 to E10 did not reach the final stage; trials E11 to E14
did, and each left a fault that the next trial's change answered (section
5). Run R14E built the signed-off revision 2 database (section 6); release
1.1 has not been made, since no single run from a clean checkout has passed
both levels. The figures below are those of the trials' and runs' logs and
reports.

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

5. Trials E11 to E13: misses and changes
=======================================

Trials E11 to E13 ran ``make eco`` on 8 or 12 threads on the routed database
of release 1.0.1 in ``build/`` (a copy of run R13's build folder). E11 was
the rerun with the counter's clocks connected; E12 and E13 carried the
changes of the row before them. E12 was signed off with ``signoff run
signoff/sge_eco.toml`` on a copy of its database, outside the recorded runs.

=====  =============================================  ==============================================
Trial  Result                                         Change for the next trial
=====  =============================================  ==============================================
E11    408 cells added (135 hold delay cells); route   The gate's clock input joins a register leaf,
       converged (7 passes, 540 s); final report:      not a gate leaf (DR21). Cells are drawn by the
       setup -896.4 ps at ``tag_stall_count[29]``,     drivers of their inputs and the loads of their
       the event's path into the counter, whose        output, without nets of over 12 pins, and the
       clock arrived 138 ps before the event           gate sits among its flops (DR22). New nets get
       register's at SS; one carry gate placed         a wire load before repair, and new cells on
       43 um from its chain                            paths under 20 ps of setup slack a larger
                                                       drive (DR23)
E12    274 cells added (3 hold delay cells); route     The select of 0x028 in four gates (DR25); the
       converged (6 passes, 422 s); sign-off:          routing check of the changed nets after the
       SIGNOFF FAIL, 24 passed; failed ``frozen``      route, with repair rounds (DR24); the wire load
       (exceptions still empty), ``routing`` (5        on clock nets too and a hold margin of 15 ps;
       markers between changed and held nets),         ``[frozen]`` exceptions filled from its report
       ``slack`` (hold -3.3 ps at FF, event register
       to the counter's scan input), ``electrical``
       (33 pins at 338 ps on the 0x028 select), and
       ``record`` (no row yet)
E13    277 cells added (6 hold delay cells); the       The checker runs in a session of its own: run in
       check's first round found 6 markers on          the routing session, it left the router with the
       changed nets among 383 in their box; the        wiring it had read, and the held nets were seen
       repair route reported 162,626 markers in its    twice. With that, round 2 found no marker on a
       first pass and was stopped                      changed net (check 486 s, 501 nets rerouted);
                                                       the database was lost to a copying slip before
                                                       its sign-off
E14    280 cells added (6 hold delay cells), 12       Both nets of each marker lose their wires and
       threads; route converged (5 passes, 720, 148,   guides and are routed again after a global
       107, 6, 0; 358 s); the check's round 1 found    route. Resumed at the check from the saved
       7 markers on changed nets, and its repair       route (``ECO_ROUTE_FROM=check``): round 1
       route stopped on DRT-0218, a partner net        repaired 8 nets, round 2 found no marker on a
       whose restored guides no longer covered its     changed net (480 s), 501 nets rerouted. Sign-off
       pins                                            of that database, outside the recorded runs:
                                                       29 passed, failed only ``record`` (no row yet)
=====  =============================================  ==============================================

A release run started from 5e60f28, before the last change, was stopped in
its placement when E14's check failed, and started again from 0bd12b7
(run R14, section 6).

The routing checker, run over the box of the changed nets, reports a few
hundred markers between unchanged nets (383 in E13, and 135 in a box of
40 x 80 um of E12's database), which sign-off's routing check, run on the
same layout, does not report. Among E12's markers with a changed net as a
source were exactly sign-off's five, and one more next to them. The check
therefore counts only markers with a changed net among their sources; why
the checker sees the others when it reads wiring from the database was not
found (section 2).

6. Runs R14 and R14E
====================

Run R14 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from a clean
clone of 0bd12b7 (runs/runs.rst section 13). Its base part signed off
``sge``. Its ECO part edited and routed the block as trial E14 did, to the
digit, and then stopped in the routing check: the checker's session (29 GB
over the whole box with 12 threads) beside the routing session and the
base's sign-off ran the machine out of memory, and the kernel ended the
checker. ``make signoff`` exited with status 2 after 6,595 s. Commit
084dc3c ends the routing session after the route and runs the check and
the fill in a session of their own, the checker in four strips.

Run R14E is ``make signoff-eco SIGNOFF_ARGS=--record NUM_CORES=12`` on R14's
checkout pulled to 084dc3c, with R14's base database in place: ``make eco``
from the patched sources, ``signoff run signoff/sge_eco.toml --record``, the
own checks on the ECO database and the views. Its sign-off gave ``SIGNOFF
PASS sge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``. The steps of its ECO:

=======================  ============================================================
Step                     Result
=======================  ============================================================
Cone                     34 new registers and gates, 152 gates copied, sources:
                         69 registers and 1 port
Read-path patch          87 gates, the 0x028 select in four
Clock                    ``tag_stall`` on ``clknet_4_1__leaf_core_clk_regs``, the
                         gate on ``clknet_4_4__leaf_core_clk_regs``, 32 flops behind
                         ``eco_stall_clock_buffer``
Scan                     33 flops into chain 7 after ``u_ctrl.phase_count[19]``, the
                         scan input of ``u_ctrl.product_count[17]`` rewired; 672 flops
Repair                   418 nets with wire loads; no electrical repair, no sizing
                         needed; 6 hold delay cells
Route                    424 changed nets (144 had wires); 47,409 nets held, 1,362
                         left free; 5 passes (720, 148, 107, 6, 0), 375 s
Check                    round 1: 7 markers on changed nets, 8 nets routed again
                         (6 passes, 36 to 0); round 2: none; 510 s
Fill                     48,075 of the base's fillers kept, 340 under new cells
=======================  ============================================================

Before and after, from sign-off (``sge`` of R14, ``sge_eco`` of R14E):

==============================  ===================  ===================
Figure                          Release 1.0.1 (R14)  Revision 2 (R14E)
==============================  ===================  ===================
Cells added, removed, resized   \-                   280, 0, 0 (none moved)
Nets rerouted                   \-                   501 of 49,083 (1.02%)
Setup, SS                       +1.92 ps             +1.87 ps
Hold, worst corner              +4.07 ps             +4.21 ps
Data slew, worst at SS          282.2 ps             282.2 ps
IR drop, VDD and VSS            1.70%, 1.33%         1.70%, 1.33%
Power at TT, workload           64.09 mW             64.11 mW
Cell area                       7,860.5 um2          7,898.1 um2
Idle power against full load    13.28%               13.30%
Waiter path, worst slice        396.3 ps             396.0 ps
SLVT share                      7.03%                7.07%
Route time and passes           56 min 41 s, 5       375 s, 5; check 510 s,
                                                     2 rounds
==============================  ===================  ===================

The worst setup path of both is the base's fine clock gate in the response
unit; the new logic has more slack. The base's worst data slew is the same
pin in both, since the ECO changed no existing cell.
