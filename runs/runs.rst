.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

==================
Gilleleje-SGE runs
==================

1. Flow runs
============

Each flow run below is a ``make`` of the committed flow on 8 threads, with the
RTL of the commit named. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 27 ps setup uncertainty, from the flow's own reports with ideal
clocks before the clock tree. Overflow is the global placer's. Routing has not
run yet, so DRC counts are not given.

=====  ========  ==========  ========  ==========  =========  ========  =============  =======================
Run    Commit    Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  Cells          Record
=====  ========  ==========  ========  ==========  =========  ========  =============  =======================
S1     bd969dc   Synthesis   \-        \-          \-         \-        38,530         Section 3
P1     e5efacf   Placement   -137.8    -1,960      -15.4      0.195     42,144         place_first.rst
P2     f2e82f3   Placement   -16.1     -200        -15.2      \-        42,726         place_response_port.rst
P3     1c4ef75   Placement   -75.1     -328        -15.1      \-        42,281         place_response_port.rst
P4     9901f7c   Placement   +14.6     0           -15.3      \-        42,780         Section 5
P5     810bc24   Placement   +4.2      0           \-         \-        42,150         Section 5
=====  ========  ==========  ========  ==========  =========  ========  =============  =======================

The area at placement was 54.8% to 55.0% of the 102.384 x 164.160 um core
outline in every run. The grid runs that set the outline are in
floorplan_grid.rst.

2. Verification runs
====================

Each verification run is ``signoff run signoff/sge.toml --only
lock,design,bench,coverage,mutants`` on the commit named, or the project's
own check scripts.

=====  ========  ==============================================================================
Run    Commit    Result
=====  ========  ==============================================================================
B1     bd969dc   lock, design and bench pass; sustained 1000, latency 8; mutants 25 of 30
               (failing, 26 needed) with a first version of the bench
B2     26a204f   lock, design, bench, coverage (521 of 521 lines, 241 of 241 branches) and
               mutants (27 of 30, control 20 of 20) pass, with the extended bench
B3     26a204f   the same run again at that commit: all five checks pass, mutants 27 of 30
               (survivors: two clock-gate enables stuck on, and the second entry of a
               slice's append queue, which a slice never fills)
B4     461f8d9   the same five checks after the slice-gate change: all pass, sustained 1000,
               latency 8, mutants 27 of 30 and 20 of 20, same three survivors
C1     1c4ef75   own checks on the P3 database and its synthesized netlist: reset simulation
               passes, SLVT 8.4%, waiter path 518.5 ps worst, idle power 30.3% (fails)
C2     9901f7c   idle power on the synthesized netlist after the tag-pool gate: idle 0.964 mW,
               full load 9.898 mW, 9.74% (passes); 99.1% of 130,656 pins annotated
G1     9901f7c   ``--only gatesim,size,structure``: every bench run passes on the synthesized
               netlist from three random starts and from all ones (11 of 12 items; the final
               netlist does not exist yet, so that item and structure fail); size passes with
               36,447 logic cells of 38,885, against the 96,000 of the limits
=====  ========  ==============================================================================

3. First synthesis
==================

The first synthesis of the full RTL with 4 slices gave 38,530 cells,
including the nine macros, 9,613 flip-flops and 297 clock gates, with 8,590
um2 of area of which 3,027 um2 are macros. This is 20% below the 48,000-cell
estimate at the largest accepted slice count, so the block is built with 4
slices and the planned size is corrected to about 38,500 cells at synthesis
and 42,000 to 43,000 after placement. The difference lies in the logic
around the registers, not in the registers: the flip-flop count matches the
register inventory of the specification, and nothing was padded or cut.

Placement, repair and the clock tree add cells, so the count after routing
will be higher. The limits allow 96,000.

4. Idle power
=============

The idle-power script (run C1) ran the bench's workload on the synthesized
netlist and computed power over the bench's steady and idle windows at the
typical corner, standard cells only. Idle drew 3.04 mW against 10.02 mW at
full load (30.3%). Of the idle power, 2.85 mW was the clock power of about
1,100 flip-flops that were clocked in every idle cycle: the tag pool's masks,
free and pending bits (768), the stop rule's marker counts (80), and a few
port and credit registers. Commit e8ef5f7 gave the tag pool its own clock
gate and the stop counters enables, and run C2 then measured 9.74%. Both
runs are on the synthesized netlist at the typical corner with no clock tree
and no parasitics, so they are estimates until the final netlist is measured.
The clock tree above the root gates will add to the idle figure.

5. Placement with the pending test on the registered tag
========================================================

Run P4 placed the RTL of commit 9901f7c, in which the response port tests the
pending bit from its registered tag, with the unchanged flow. Setup is met at
placement at the slow corner with 14.6 ps to spare and no failing endpoint.
The worst path runs from ``u_response.gen_port[1].u_port.head_valid`` through
arbitration and the credit check to the clock-gate enable of slice 2, which
is the path that the clock tree will shorten further, since the gate sits
ahead of its registers. Hold shows -15.3 ps at the fast corner with ideal
clocks and no hold repair, on 1,198 endpoints, mostly the macro inputs with
their 50 ps hold requirement.

=============================  ==========  ==========
Figure                         P4          P5
=============================  ==========  ==========
Cells                          42,780      42,150
Utilization                    55.0%       54.8%
Standard-cell area             5,763 um2   5,687 um2
Setup WNS, slow corner         +14.6 ps    +4.2 ps
Hold WNS, fast corner          -15.3 ps    not read
=============================  ==========  ==========

Run P5 is the placement of a clean-clone ``.ci/run`` at commit d4a0338 (RTL
of 810bc24, in which the slice gates open from the registered walk push),
which passed every target of ``make ci``.

6. Scan and clock tree trials
=============================

The runs below tried the next stages of the flow: flops swapped for their
scan twins after the floorplan, chains stitched after global placement, and
the clock tree with its repair. Their scripts were still being brought up
and are not part of this commit, so these figures cannot be rebuilt from it.
They are kept because they decided two changes. The records are
place_registered_tag.rst, scan_cts_first.rst and place_walk_push.rst.

==========================  ========  ==========  ========  ==========  =========  =========
Run                         RTL       Stage       WNS (ps)  TNS (ps)    Hold (ps)  Area um2
==========================  ========  ==========  ========  ==========  =========  =========
Scan, location order        9901f7c   Placement   -53.8     -508        -10.7      9,680
Scan, location order        9901f7c   Clock tree  -313      -132,000    -198.9     \-
Scan, grouped order         9901f7c   Placement   -61.4     -819        -10.7      9,688
Scan, grouped order         9901f7c   Clock tree  -283.2    -6,753      -1.6       11,210
Scan, grouped order         810bc24   Placement   -52.2     -2,354      -10.7      9,636
==========================  ========  ==========  ========  ==========  =========  =========

The scan placement figures leave out the setup paths from ``scan_en``, which
sign-off holds low in functional mode. The clock tree put the slice clock
gates about 180 ps ahead of their registers, so the gate enable from the
response arbitration failed by 459 ps. Commit 810bc24 removed that enable
(the slice gates now open from the registered walk push). The location order
of the chains stepped between gated branches at almost every link and gave
9,166 hold misses, so the stitch now keeps the flops of one gated clock
together.

The scan placement on the RTL of 810bc24 misses the placement target by
7 ps on two RTL paths: the BF16 multiplier into the product register
(-52.2 ps, from a scan flop under 15 loads that the flow may not resize,
since SDF cells are on its don't-use list) and the response credits
(-49.8 ps). Its floorplan database holds 58.7% of the core, because the scan flops are larger than the plain ones that set the
outline, so the floorplan check fails on it. The outline must be sized from
the scan netlist before the scan flow can join ``make``.
