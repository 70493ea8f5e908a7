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
X1     3_place   ``--only crossings,structure`` on the scan placement of RTL 810bc24: crossings
               fails, ``u_core_reset.stage[1]`` feeds the AXI readies besides stage 2
               (review finding 19); structure lists 34 constant outputs and 40 unread inputs,
               since listed under ``[[allow]]``
B5     d2200d2   ``make bench``, ``make coverage`` and ``make mutants`` on the RTL of d2200d2
               (run on the work tree before the commit, same RTL): all pass, sustained 1000,
               latency 8, coverage 100% and 100%, mutants 27 of 30 and 20 of 20, same three
               survivors. The bench also passes with every clock gate held open (a temporary
               edit of the gate model, not committed)
C5     d2200d2   clean-clone ``.ci/run``: passes in 35 min 50 s (shared cores); SLVT 5.71% and
               waiter path 488.3 ps worst on the placed database
S5     d2200d2   ``--only size,structure,crossings,equiv,rtl,gatesim`` with the database and
               synthesized netlist of run R5 after global routing in place of the final ones
               (a copy of the configuration under ``build/``): size, structure, equiv (with
               ``scan_en`` at 0), crossings and gatesim (22 of 22) pass. rtl fails: 305 of
               9,308 registers' next states differ from the RTL, and 455 registers of the
               RTL and 420 of the netlist have no partner, because synthesis recoded the
               response credits (24 registers for 12), the stop rule's marker counts and
               its bound as state machines. Commit 2579116 turned FSM recoding off
S6     2579116   ``--only rtl,equiv`` on the floorplan database (scan flops in) and the
               synthesized netlist of that commit: equiv passes, rtl fails on 300 of 9,328
               registers as before. The netlist names the unpacked arrays by flat bit
               (``credit[0][0..5]`` and ``credit[1][0..5]`` for four 3-bit counts,
               ``mask[k][0..255]`` for the tag pool's 128 masks), while the check names the
               RTL's registers by element and bit, so it pairs unrelated registers. The
               recoding was not the cause, and ef6cce9 reverts 2579116. The CI run of
               2579116 passed (32 min 53 s)
O5     d2200d2   own checks on R5's global-route database and its netlist, without
               parasitics: scan shift through all 16 chains passes (638 or 639 flops on
               ``core_clk``, 59 on ``ctl_clk``), waiter path 487.7 ps worst, SLVT 6.62%, idle
               power 0.592 of 13.984 mW (4.24%, clock tree included, typical corner)
S7     33aa1cb   ``--only rtl`` on the synthesized netlist and floorplan database (scan flops
               in) of that commit, whose RTL keeps the credits, slice masks and marker counts
               as packed arrays: passes, 9,763 of 9,763 registers' next states, 9,647 clocks
               and resets and 738 macro inputs proved equal to the RTL, 327 of 327 outputs
               (scan outputs not compared, ``scan_en`` at 0), in 149 s
B7     33aa1cb   ``make bench``, ``make coverage`` and ``make mutants`` on the same RTL (work
               tree before the commit): all pass, sustained 1000, latency 8, lines 590 of 590,
               branches 266 of 266, mutants 27 of 30 and 20 of 20, the same three survivors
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

7. Scan flow runs
=================

From commit de221ed the flow swaps the flops for their scan twins, stitches
the chains, builds the clock tree and routes. The runs below are ``make``
runs of the flow at the commit named, on 8 threads. Runs R4 and R5 are
``make signoff`` from a clean clone. Setup slack is at the slow corner with
5% OCV and 27 ps of uncertainty and hold at the fast corner. At placement it
is timed with ideal clocks by a session of the project's own (parasitics
from placement, the ``scan_en`` setup paths cut as the flow cuts them after
the tree). After the tree it is the flow's own report, and after routing
that of sign-off. Overflow is the global router's, and area is the count of
standard cells without taps, with the utilization of the core.

=====  ========  ============  ========  ==========  =========  ========  =====  ===============  ==================
Run    Commit    Stage         WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area             Record
=====  ========  ============  ========  ==========  =========  ========  =====  ===============  ==================
R1     0c74635   Placement     -33.5     -593        \-         \-        \-     40,865, 54.8%    cts_gates.rst
R1     0c74635   Clock tree    -193.3    -2,580      +9.8       \-        \-     52,085, 63.5%    cts_gates.rst
R3     de221ed   Placement     -83.7     -1,514      \-         \-        \-     \-               Section 7
P6     d2200d2   Placement     -82.0     -4,270      \-         \-        \-     \-               Section 7
R4     1084359   Placement     -95.2     -2,316      \-         \-        \-     41,009, 55.0%    Section 7
R4     1084359   Clock tree    -34.8     -797        +4.1       \-        \-     46,908, 62.0%    Section 7
R4     1084359   Global route  -48.0     -1,392      \-         0         \-     \-               Section 7
R4     1084359   Detail route  \-        \-          \-         \-        1,901  \-               Section 7
R5     d2200d2   Clock tree    -42.5     -1,120      -43.2      \-        \-     \-               Section 7
R5     d2200d2   Global route  -54.9     -188        -14.9      0         \-     46,616, 62.3%    Section 7
=====  ========  ============  ========  ==========  =========  ========  =====  ===============  ==================

R1 decided the root-gate enables, the delay cells for hold and the memory
clock targets (cts_gates.rst). R2, on the RTL of 7340998, was stopped in
placement when the gate change followed, and R3 was stopped as its clock
tree began, by a kill command that was meant for R1's processes and matched
both. R3's placement showed the per-tag credit test of 7340998 at -83.7 ps:
the four credit bits fan out to 128 tests, and a 128-way mux follows them.
P6 placed the decoded head tags of d2200d2 on the flow of 1084359. The
credit paths left the failing list (4 endpoints remain), and the worst
paths moved to the crossbar's output FIFO and the tag pool's pending bits.
The placement figures of R3, P6 and R4 differ by more than their RTL does,
because each placement differs, and P6 and R4 also carry the delay cells
that 1084359 freed for every stage. Those became port buffers (an HB3 of
103 ps on ``s_axi_araddr[5]`` in P6), so d2200d2 frees them for the hold
repair after the tree only.

With the root gates opened from registered terms (R4), the tree stage began
at -274 ps on a fine gate of the port FIFOs, with 550 failing endpoints,
and repair ended at -34.8 ps. Hold repair found 4,073 endpoints and
inserted 1,010 buffers, most of them HB delay cells, against 8,662 buffers
in R1.

R5 freed the delay cells for hold repair after the tree only. Its tree
stage ended with 42.5 ps of setup and 43.2 ps of hold missing: hold repair
(RSZ-0064) stopped at the waiter banks' address pins, whose short paths
from the next-link register share the pins with the long append paths, so
a delay there would break setup. Global routing had no overflow, and its
repair left -54.9 ps and a total of -188 ps of setup. The hold figure at
global route (-14.9 ps, total -101 ps) is from a session of the project's
own at the fast corner with placement parasitics. R5 was stopped in
detailed routing, so that R4 and the CI run could finish on the shared
cores.

R4's detailed routing took 56 minutes for its first pass on shared cores and
left 16,034 violations, and its second pass left 1,901. Its third pass was
still running when work stopped, so R4 has not reached GDS or sign-off
either.

8. Runs to a full sign-off
==========================

R6 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ac9c6c8
(the RTL of d2200d2, unpacked arrays), and R7 the same on 7153a7a (packed
arrays, layer capacities of f8c3e49 for global routing). Both ran side by
side at 8 threads each on 15 cores. Figures after the tree are the flow's
log after cts_post.tcl (its JSON holds those before the hook); at global
route, the flow's metrics after repair, with placement-era parasitics.

=====  ========  ============  ========  ==========  =========  ========  =====  ===============
Run    Commit    Stage         WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Cells, util.
=====  ========  ============  ========  ==========  =========  ========  =====  ===============
R6     ac9c6c8   Placement     -37.6     -231        -11.1      \-        \-     43,041, 55.5%
R6     ac9c6c8   Clock tree    -42.5     -1,120      -43.2      \-        \-     \-
R6     ac9c6c8   Global route  -54.9     -188        +10.0      0         \-     49,712, 62.8%
R7     7153a7a   Placement     -52.0     -20,253     -11.0      \-        \-     43,758, 55.4%
R7     7153a7a   Clock tree    -21.7     -461        -50.8      \-        \-     \-
R7     7153a7a   Global route  -24.7     -524        +8.9       0         \-     50,395, 62.8%
R7     7153a7a   Detail route  \-        \-          \-         \-        0      \-
R7     7153a7a   Final         -17.3     -322        -13.3      \-        \-     50,395, 62.8%
R7     7153a7a   Sign-off      -24.6     -468        -6.0       \-        160    \-
=====  ========  ============  ========  ==========  =========  ========  =====  ===============

R6 repeats R5 exactly up to global routing (same RTL and flow, fixed thread
count): -42.5 ps and -43.2 ps after the tree, -54.9 ps and -188 ps at global
route. It was stopped 48 minutes into its first detailed-routing pass (8,290
violations at 90%), so that R7 had the cores to itself.

Global-route layer trial L1 (named G1 in the message of f8c3e49, a name
already used in section 2): on one clock-tree database of d2200d2,
``global_route`` with the platform's flat 0.25 against 0.65 on M2, 0.5 on M3
and 0.15 above, 4 threads.

=====  ==============  ==============  ==============  ==============  ==============  =============
Trial  M2 demand       M3 demand       M4 demand       M5 demand       M6/M7 demand    Wire, ovfl.
=====  ==============  ==============  ==============  ==============  ==============  =============
0.25   139,606 (38.8%) 259,803 (50.0%) 61,116 (15.4%)  92,747 (22.3%)  12,494/12,067   420,829 um, 0
0.5    110,386 (46.3%) 219,651 (55.3%) 84,229 (21.0%)  122,631 (29.1%) 18,512/23,479   422,531 um, 0
0.65   80,994 (52.4%)  197,404 (57.3%) 111,363 (25.2%) 146,269 (31.2%) 19,539/24,011   423,195 um, 0
=====  ==============  ==============  ==============  ==============  ==============  =============

The middle row is 0.5 on M2, 0.4 on M3, 0.2 on M4 and M5, 0.15 on M6 and
M7. The last row went into the flow. In R7's own global route the demand was
79,866 on M2 and 182,031 on M3, against R6's 130,390 and 231,134. Its first
detailed-routing pass reached 50% in 14 min 17 s with 2,722 violations,
against R6's 16 min 00 s and 2,814, on the shared cores; the first pass
does not get much faster.

R7's tree stage: setup repair left -21.7 ps (two endpoints, the response
unit's clock gate enable), and hold repair stopped (RSZ-0064) at -50.8 ps on
the response port's second tag register. In R6 it stopped at the waiter
bank address pins. A session of the project's own on R6's tree database
(fast corner, placement parasitics) shows the cause at the banks: the
next-link register of slice 2 is clocked at 266 ps and bank 0 of that slice
at 370 ps, so its two-mux path to ``addr_in[3]`` misses the bank's 50 ps
hold time by 36.1 ps, while the longest path into the same pin keeps
460.2 ps of setup slack. Delay on that pin costs no setup, yet repair did
not place it; the repair at global route then mended these pins (hold
+10.0 ps in R6 and +8.9 ps in R7).

R7's detailed routing converged in 7 passes (12,808, 1,262, 669, 5, 1, 1
and 0 violations) and took 2 h 48 min on 8 threads, the first 2 h beside R6
or the CI run. Antenna checks found no violation. The final stage (the
flow's report, extraction read for each corner) gives -17.3 ps of setup
(TNS -322 ps) on the tag pool's free and mask bits at SS, hold -13.3 ps on
ctl_clk at SS and -6.0 ps on core_clk at FF (a scan-in pin of a stream's
ready register), and a worst static drop of 6.9 mV on VDD (1.1%) from the
flow's own grid analysis. The GDS, the hand-off views and the sign-off run
followed. The sign-off row is that of ``signoff run`` (slack check, both
modes; DRC is the count of judged markers); its verdict and each miss are
listed below.

R7's clock report (scripts/clock_report.tcl in the final stage, extracted
parasitics), insertion delay at the sinks:

=============  ======  =====  ========  =========  ========  =========
Clock          Corner  Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=============  ======  =====  ========  =========  ========  =========
core_clk       slow    9,577  379.4     429.0      480.8     101.5
core_clk       fast    9,577  228.4     262.1      303.2     74.8
core_clk mem   slow    9      401.3     429.5      458.5     57.2
core_clk mem   fast    9      239.8     265.9      283.6     43.8
ctl_clk        slow    62     462.2     465.4      474.5     12.3
ctl_clk        fast    62     272.2     273.7      275.1     2.9
=============  ======  =====  ========  =========  ========  =========

The memories' mean arrival equals the registers' (429.5 against 429.0 ps
at SS), and ctl_clk arrives 36 ps after core_clk's mean at SS.

Sign-off of R7 (``make signoff SIGNOFF_ARGS=--record``, report in the run's
``build/signoff/sge``, 40 minutes): ``SIGNOFF FAIL sge (not signed
off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
ir, drc, clocks, electrical, constrained; open: slack; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. Passed: design,
bench (sustained 1000, latency 8, 12,979 cycles), coverage, mutants, size
(39,279 synthesized cells), placement, grid, macros, parasitics, corners,
lvs, routing, exceptions, sdc and goals. lock is not applicable in a clone
outside the project's workspace, and record wrote its 19 figures to
``runs/signoff.csv`` without comparing. Failed:

- structure (``_65668_.CLK`` undriven), crossings (8 registers
  ``gen_slice[2].u_slice.recycle_queue[4][0..7]`` take no clock), equiv
  (the same 8 registers' clocks differ), rtl (the same 8 clocks; 172
  registers and the tag table's read enable undecided, with differences
  elsewhere), gatesim (every test fails on the final netlist from every
  start), power and ir (errors: the workload fails on the final netlist).
  One cause: clock_tree_synthesis dropped the clock pin of one fine clock
  gate in slice 2. A session on R7's placement database reproduced the drop
  right after clock_tree_synthesis, with no hook of the project's in
  between; commit 4ccd5ca joins such pins again in cts_post.tcl (in that
  session the pin joined the leaf net of its neighbour gate and no cell
  clock pin was left open). No full run has used it yet.
- constrained (the 8 registers' clock pins have no clock, 18 endpoints
  unconstrained) has the same cause.
- clocks: port skew of 46.98 ps at SS on core_clk against the limit of
  45.45 ps; ``u_response.gen_port[0].u_port.pin_ready`` is clocked at
  476 ps against the mean of 429 ps (2 of 3,011 port registers over).
- slack: setup -24.6 ps at SS, from ``vrsp_valid[0]`` to the response unit's
  clock gate enable, 49 of 20,100 endpoints, -467.5 ps in all; hold -4.2 ps
  at SS (``u_ctrl.clear_seen`` to ``u_ctrl.clear_toggle``, 1 endpoint) and
  -6.0 ps at FF (a merge FIFO bit to ``gen_stream[0].u_stream.pin_ready``'s
  scan input, 4 endpoints), in both modes.
- electrical: 3 pins over the 320 ps slew limit at SS in both modes, worst
  ``u_xbar.gen_output[2].u_fifo.data[17]``'s scan input at 395.6 ps and
  ``_61188_/A`` at 368.7 ps.
- drc: 136 markers of M6.W.2 (maximum width of a vertical M6 shape, 640 nm)
  and 24 of V7.M7.EN.1 (V7 enclosure by M7), on the 40 of 198 windows that
  the deck ran. The first markers lie 5.4 um apart, the pitch of the M5
  and M6 supply straps (flow/pdn.tcl), so the grid's via stacks are the
  first suspect. Not analysed further yet.

The project's own checks that make signoff runs after sign-off, on R7's
final database, netlist and SPEF: the floorplan and scan target check
passes every item (16 chains whole, longest 639 flops, 9,641 scan flops,
298 clock-gate test enables on ``scan_en``); the waiter path passes in
every slice (418.5, 470.4, 414.4 and 394.0 ps worst for slices 0 to 3, SS,
extracted parasitics); the SLVT share is 7.17%; the four-state reset
simulation leaves no control output unknown. The scan shift fails on chain
13 alone (unknown ``scan_out`` after 639 shifts), the chain that holds
``gen_slice[2].u_slice.recycle_queue[4][0]``, one of the unclocked
registers. The idle-power check stops with an error: its workload run
fails on the final netlist (cycle 254, ``prod_row[1]``), for the same
cause.

Routed-block repair trial E1, on a copy of R7's routed database (not a
flow run): ``make eco`` (flow/eco.tcl) extracted the block and timed it at
both corners, giving the same figures as the final report (setup -17.3 ps,
TNS -321.8 ps, hold -13.3 ps). Repair then stopped on RSZ-0074 (the resizer
asked for global routes, which a routed database does not bring into the
session) with incremental global routing and again after a fresh
``global_route`` (which routed no net, since every net had wires). With
placement estimates and no incremental global routing, it crashed in a
threshold-voltage swap (``dbInst::swapMaster``). The stage stays a trial
and make signoff does not use it.

9. Run R8 and the repair trials
===============================

Changes between R7 and R8 (commit 602a717), each with the R7 report that
called for it:

- Supply grid: the M5-to-M8 via stacks are held to 8 rows of cuts
  (``-max_rows 8``). Across the whole 1.6 um M8 strap they had 20 rows (V5,
  V6) and 21 (V7), so their M6 pad stood 1.536 um tall against the 640 nm
  limit on an M6 shape's vertical extent (M6.W.2: the deck sizes every M6
  shape by -320 nm and +320 nm in y), and the 21st V7 cut lay past the M7
  pad of the stack below it (V7.M7.EN.1). A session that ran only the grid
  on R7's tap-cell database gave 620 M6 pads of 0.054 x 0.600 um and M7
  pads that enclose every V6 and V7 cut by 11 nm at both ends.
- The plan's root clock gates (flow/sge_clock_gate.v) are the SLVT ICG: its
  enable setup at SS is 28 to 31 ps against 48 to 51 ps for the RVT cell,
  and R7's worst setup path ended at the response unit's root gate enable.
- Repair margins: hold 20 ps (was 10), setup 10 ps (was 0), slew 15%.
  R7 read hold +8.9 ps after global-route repair and -4.2 ps / -6.0 ps at
  sign-off, and its flow read setup 7.3 ps better than sign-off.

Routed-block repair trials on a copy of R7's routed database, 4 threads
(flow/eco.tcl; make signoff does not use the stage):

=====  ==============================================  ==================================================
Trial  Change                                          Result
=====  ==============================================  ==================================================
E2     repair_timing without threshold-voltage swaps   crash in the global router's database callback on
                                                       the first resize (``GlobalRouter::addDirtyNet``
                                                       from ``dbInst::swapMaster``)
E3     ``global_route`` first (it routes no net)       RSZ-0074 in repair_timing: no global route for a
                                                       net it changes
E4     guides of R7's global route read back           GRT-0008 (read_guides gives no parasitics
       (``read_guides``), incremental global route     estimate), then RSZ-0074 again
E5     ``global_route`` first; no repair_timing: a     121 endpoints under the 10 ps hold margin, 121
       delay cell in front of each hold endpoint       cells; 242 nets lost their wires; detailed routing
       while setup keeps its margin                    reached 10% of its first pass in 12 min 42 s and
                                                       was stopped, as slow as a whole routing stage
=====  ==============================================  ==================================================

E5 is what flow/eco.tcl now holds. Detailed routing on the routed block walks
the whole die in each pass even for 242 nets, so the stage is no faster than
routing again; it stays a trial.

Tree trial T1 (not a flow run): R8's placed database (3_place.odb of
602a717) taken through the tree and global routing again on 4 threads with
a hold margin of 10 ps in place of 20 and the delay cells of
``hold_delay_cells`` (flow/cts_post.tcl) after the tree's hold repair.
Setup repair at the tree gave the same table as R8 (+10.1 ps with the
10 ps margin), so the thread count did not change it.

========  ==================  ==================  =============  ==========  ==============
Database  Setup WNS / TNS     Hold WNS / TNS      Cells, util.   Overflow    Wire
========  ==================  ==================  =============  ==========  ==============
R7 GRT    -24.7 / -524 ps     +8.9 ps             50,395, 62.8%  0           \-
R8 GRT    +9.9 / 0 ps         -49.5 / -363 ps     57,312, 66.8%  0           421,692 um
T1 GRT    -18.6 / -233 ps     +9.6 / 0 ps         50,115, 62.6%  0           395,351 um
========  ==================  ==================  =============  ==========  ==============

In R8 the 20 ps hold margin made the tree's hold repair grow the area by
10.1% (11,608 endpoints under the margin), and both it and the repair at
global route stopped (RSZ-0064) at the response ports' tag registers
``u_response.gen_port[*].u_port.second_tag[*]``. There the input port
``vrsp_tag`` reaches the register through its port buffer alone, and the
register, behind the response unit's root gate and a fine gate, is clocked
about 40 ps after the port budget's reference register at FF (323.6
against 282.9 ps in a session on R8's global-route database with placement
parasitics), while the same pin keeps 234.6 ps of setup slack at SS. In T1
the tree's hold repair with a 10 ps margin stopped at the same registers
(-52.8 ps, 4 buffers) and 53 delay cells in front of the pins left the
tree stage at +8.9 ps of hold and +8.3 ps of setup; global route then
repaired hold to +9.6 ps (206 hold buffers) and left setup at -18.6 ps.
The next full run takes T1's settings (commit after 602a717).

Run R8 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
602a717 on 10 threads. Its figures below were read from its flow logs and
its sign-off report while the run's folder existed; that folder, its layout
picture and its record were lost when the machine was replaced before they
were committed, so ``runs/signoff.csv`` and the picture are still those of
R7.

=====  ========  ============  ========  ==========  =========  ========  =====  ===============
Run    Commit    Stage         WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Cells, util.
=====  ========  ============  ========  ==========  =========  ========  =====  ===============
R8     602a717   Placement     -29.3     -5,498      -11.0      \-        \-     43,786, 55.5%
R8     602a717   Clock tree    +10.1     0           -52.9      \-        \-     \-
R8     602a717   Global route  +9.9      0           -49.5      0         \-     57,312, 66.8%
R8     602a717   Detail route  \-        \-          \-         \-        0      \-
R8     602a717   Sign-off      -0.17     -0.17       -55.7      \-        0      \-
=====  ========  ============  ========  ==========  =========  ========  =====  ===============

Detailed routing took about 2.5 hours in five passes (13,113, 1,281, 712,
15 and 0 violations). The tree report after the tree: core_clk at SS
437.3 ps mean insertion and 89.1 ps skew, at FF 269.3 ps and 62.0 ps; the
memories' clock pins 432.5 ps at SS; ctl_clk 450.4 ps at SS.

The verdict: ``SIGNOFF FAIL sge (not signed off): 16 passed; failed:
gatesim, equiv, rtl, structure, crossings, power, drc, clocks, constrained;
open: ir, slack, electrical``. What it showed:

- structure, crossings, equiv, rtl, gatesim, power and drc failed only
  because their pending rows of R7 found nothing to excuse: no clock pin
  was dropped (the repair of 4ccd5ca had none to join), and the supply
  grid's via stacks of 602a717 left no DRC marker. Those rows are gone.
- slack: setup -0.17 ps at SS on one endpoint (``walk_read_pointer[0]`` to
  ``u_tag_pool.free[48]``); hold -55.7 ps at SS (8 endpoints, -412 ps),
  -42.8 ps at TT and -38.4 ps at FF (9 endpoints), in both modes, all at
  ``u_response.gen_port[*].u_port.second_tag[*]`` from ``vrsp_tag``: the
  endpoints where the tree's hold repair stops (above, and trial T1).
- electrical: 49 pins over the 320 ps slew limit at SS (worst 359.8 ps),
  38 at TT and 59 at FF (worst 361.8 ps), against 3 in R7. Slew repair
  aimed 15% under the limit at global route, so the extra pins come after
  it; the larger area of the 20 ps hold margin (66.8% against 62.8%) is the
  first suspect, not yet shown.
- ir: 3.63% on VDD (25.4 mV, at a bank macro of slice 3) against 3%, now
  measured with the workload's activity.
- clocks failed one item of 17 and constrained one of 20; which items was
  not read before the report was lost.
- Own checks: waiter path 419.6 ps worst (pass), SLVT share 6.13% (pass),
  reset simulation with no unknown control output (pass), all 16 scan
  chains shift (pass), idle power: error in its make step, cause not read.

10. Run R9
==========

R9 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from a clean
clone of e063e3e (R8's flow with the tree settings of trial T1: a 10 ps
hold margin and delay cells where the tree's hold repair stops). Its
``signoff/pending`` was still R7's list, so every check whose R7 miss is
gone failed on "nothing fails under the pending row"; those rows are gone
since. Figures after the tree are the flow log's after cts_post.tcl; at
global route and after, the flow's metrics; sign-off from its report.

=====  ========  ============  ========  ==========  =========  ========  =====  ===============
Run    Commit    Stage         WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Cells, util.
=====  ========  ============  ========  ==========  =========  ========  =====  ===============
R9     e063e3e   Placement     -29.3     -5,498      -11.0      \-        \-     43,786, 55.5%
R9     e063e3e   Global route  -18.6     -233        +9.6       0         \-     50,115, 62.6%
R9     e063e3e   Detail route  \-        \-          \-         \-        0      \-
R9     e063e3e   Final         -25.1     -33.5       -10.1      \-        \-     50,115, 62.6%
R9     e063e3e   Sign-off      -25.1     -33.5       -4.4       \-        0      \-
=====  ========  ============  ========  ==========  =========  ========  =====  ===============

Placement and global route repeat R8 and trial T1 to the figure (same
placement; at global route the same WNS, TNS, hold and cell count as T1),
so the flow repeats at a fixed thread count. Detailed routing took 2 h 8 min
in five passes (12,326, 1,184, 734, 15 and 0 violations); the whole run,
synthesis to the end of sign-off, about 4 h 15 min.

The verdict: ``SIGNOFF FAIL sge (not signed off): 16 passed; failed:
gatesim, equiv, rtl, structure, crossings, power, drc, electrical,
constrained; open: ir, slack, clocks``. Each failed check
failed only on its stale pending row: gatesim passes every test on the
final netlist from every start, equiv and rtl prove all 327 outputs and
9,647 registers, structure, crossings and constrained find nothing,
electrical has no pin over a slew or capacitance limit (worst 292.2 ps
against 320 ps at SS), power reads 64.17 mW at TT on the workload and
drc 0 markers on the windows checked. The open checks are the misses:

- slack: setup -25.1 ps at SS on 2 endpoints, to the tag pool's root clock
  gate enable from a slice's walk counter. The root gate is clocked 171 ps
  after the clock port at SS, the launching register 459 ps (behind its
  slice's root gate and five delay buffers that the tree added for
  balance), so the 452 ps of enable logic has 0.6 ns less than a period.
  Hold -4.4 ps at FF on 2 endpoints, from the input ``st_last[5]``. Hold at
  the response ports, R8's miss of -55.7 ps, is met.
- clocks: clock slew at TT 69.6 ps against 60 ps on 11 of 9,647 clock
  pins, at slice 0's product registers. Port skew passes at every corner
  (39.3 ps against 45.45 ps at SS), R7's miss.
- ir: VDD drops 3.63% (25.4 mV) at a waiter bank of slice 3, against 3%.
  The macros draw 49.0 mW of the 64.2 mW.

Own checks on the routed block: waiter path 429.9 ps worst (pass), SLVT
share 7.15% (pass), no unknown control output after reset (pass), all 16
scan chains shift (pass), floorplan and scan targets (pass); idle power
below.

Idle power on R9's routed block ended in an error: ``sta`` crashed with
signal 11 after reading the workload's activity (scripts/window_power.tcl).
Two diagnostic sessions on the same netlist and idle-window trace, outside
the flow: without the SPEF the script completed (1.76 mW in the idle
window, 66% of it the macros' leakage); with the SPEF and the pin count
left out it crashed again. The crash is in the power calculation with
parasitics loaded; the check stays an error in the pending list, and no
idle share on the routed block is claimed.
