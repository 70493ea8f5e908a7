.. ============================================================================
.. clock_tree.rst : diagnosis of the clock tree, release 1.1 onwards
.. ============================================================================

Clock tree
==========

1. Diagnosis of release 1.1's tree
----------------------------------

1.1 What was run
~~~~~~~~~~~~~~~~

Every figure in this section comes from release 1.1 base, run R17's final
database, with its SPEF and its final netlist. ``make clock-diagnosis`` read
that database at SS and then at FF, one corner to a session, in functional
mode with propagated clocks and the SPEF. It then read the final netlist
twice at TT with the same SPEF and the full-load and idle windows that R17's
idle power check cut from the workload trace. No flow step was run, and the
database was not changed.

The sessions agree with the flow's own records. The walk of the tree from
the clock ports finds the 9,585 ``core_clk`` and 62 ``ctl_clk`` registers
of the final clock report, and gives its arrivals at both corners (353.2,
405.4 and 443.9 ps at SS, 222.2, 254.4 and 282.6 ps at FF). The worst
enable slack, 1.9 ps at a fine gate of the response unit, is the open
setup margin that the block's status lists. The standard-cell power of both windows equals
that of R17's idle power check. The SPEF leaves 825 drivers without
parasitics, as it did in that check. All arrivals below lie midway between
early and late, as in the clock report.

1.2 Insertion delay
~~~~~~~~~~~~~~~~~~~

The table below splits the insertion of the latest, the earliest and the
mean ``core_clk`` register at SS by part of the tree, in ps. Port is the SDC's
driving cell and the wire to the first buffer. Trunk is the tree above any
gate, subtree lies between a root gate and a fine gate, and leaf lies below
a fine gate. Delay buffers are counted apart wherever they sit.

==========  =====  ====  =====  =====  =====  =======  =====  ====  ====  =======
Register    Cells  Port  Trunk  Delay  Root   Subtree  Fine   Leaf  Wire  Arrival
                                       gate            gate
==========  =====  ====  =====  =====  =====  =======  =====  ====  ====  =======
Latest      15     27.1  93.4   199.6  22.8   75.3     \-     \-    25.5  443.9
Earliest    10     27.1  94.6   \-     24.0   84.2     34.2   63.2  25.7  353.2
Mean        13     27.1  93.6   100.0  22.2   51.9     30.4   64.1  16.1  405.4
==========  =====  ====  =====  =====  =====  =======  =====  ====  ====  =======

The latest register is ``u_coalesce.close_mask[2]``, the earliest
``gen_slice[0].u_slice.product_row[10]`` and the register nearest the mean
``gen_stream[7].u_stream.u_fifo.data[11]``. At FF the same
parts of the latest and the earliest register come to 282.6 and 222.2 ps,
with 120.4 ps of delay buffers in the latest. Every stage is a
BUFx24_ASAP7_75t_L of 23 to 39 ps, with a root gate (ICGx3) of 22 to 24 ps
and a fine gate (ICGx1) of 30 to 34 ps. The latest register lies behind
seven delay buffers, three above the coalescer's root gate and four behind
it:

.. code-block:: text

   Instance                  Cell                Fanout  Load (fF)  Slew in (ps)  Cell (ps)  Wire (ps)  Arrival (ps)
   clkbuf_leaf_4_core_clk    BUFx24_ASAP7_75t_L       2       10.8          20.6       28.0        3.6         154.7
   delaybuf_23_core_clk      BUFx24_ASAP7_75t_L       1        2.4          16.6       24.9        0.4         180.0
   delaybuf_25_core_clk      BUFx24_ASAP7_75t_L       4       18.8          12.8       26.9        0.3         231.2
   u_coalesce.u_gate.u_icg   ICGx3_ASAP7_75t_SL       2        5.2          28.4       22.8        5.8         259.8
   delaybuf_22_core_clk      BUFx24_ASAP7_75t_L       1        2.7          12.9       23.7        0.4         358.8
   clkbuf_regs_5_core_clk    BUFx24_ASAP7_75t_L       1        2.6          12.9       23.7        0.4         382.9

1.3 Branches
~~~~~~~~~~~~

The registers are grouped below by the root gate above them at SS. The
table gives the latest branches and the earliest, with cells counted from
the port.

=================================  =========  =========  ========  ========  =========
Branch                             Registers  Mean (ps)  Min (ps)  Max (ps)  Cells
=================================  =========  =========  ========  ========  =========
``core_clk`` without a root gate   217        422.3      416.3     433.2     14 to 15
``u_ctrl`` root gate               162        420.5      418.4     423.0     14
``u_response`` root gate           182        417.7      404.8     431.4     13 to 15
``u_coalesce`` root gate           112        417.5      410.0     443.9     13 to 15
``ctl_clk``                        62         417.1      413.8     425.7     16
``u_merge`` root gate              2,220      399.8      391.4     413.4     12 to 14
``gen_slice[1]`` root gate         787        396.5      371.2     422.9     11 to 14
=================================  =========  =========  ========  ========  =========

The deepest branch is the one without any gate. Its 217 registers hang
from the port behind a chain of ten delay buffers (254.8 ps), and their
mean arrival of 422.3 ps is the latest of all branches. The coalescer's
branch holds the latest single register. The ``ctl_clk`` registers sit 16
cells deep, behind the 11 balance buffers and two delay buffers. The slice
branches are the earliest (396.5 to 405.4 ps mean), and so are their
registers (down to 353.2 ps). One memory clock stands apart. Bank 0 of
slice 2 is clocked at 311.1 ps, 94 ps before the mean register, whereas the
other eight memory clock pins arrive between 387.7 and 411.6 ps.

1.4 Clock gates
~~~~~~~~~~~~~~~

The table below summarizes the 26 root gates and the 272 fine gates at SS.
Lead is the mean arrival of a gate's registers less the arrival at its
clock pin. The enable of a gate is launched by registers at about the mean
and captured at the gate's own, earlier clock, so the lead is time taken
from every enable path.

==========  =====  =============  ===========  ===============  =========  ==========  =================
Kind        Gates  Buffers above  Cells below  Arrival (ps)     Lead (ps)  Worst ENA   ENA slack
                                                                           slack (ps)  under 25 ps
==========  =====  =============  ===========  ===============  =========  ==========  =================
Root gates  26     3 to 11        2 to 10      131.6 to 333.8   184.7      33.0        0
Fine gates  272    6 to 13        2            250.4 to 337.6   92.6       1.9         4
==========  =====  =============  ===========  ===============  =========  ==========  =================

The slice gates sit three or four buffers below the port and are clocked
first (131.6 to 163.1 ps), 234 to 268 ps ahead of their registers. The
control unit's root gate comes last (333.8 ps), behind four delay buffers.
Of the fine gates, 269 sit under a root gate and three hang from the trunk.
Every fine gate drives its registers through two buffers. The four fine
gates with under 25 ps of enable slack are all in the response unit, and
so is the worst root gate (33.0 ps). At FF the leads are 110.8 ps (root)
and 52.4 ps (fine).

1.5 Delay buffers
~~~~~~~~~~~~~~~~~

The tree builder inserted 170 delay buffers (``delaybuf_N_core_clk`` and
``delaybuf_N_ctl_clk``, 168 and 2), all BUFx24_ASAP7_75t_L. They form 60
groups, each a chain hanging from one tree cell, some of them forked. The
table below sorts them by where they hang.

==========================  ======  =======  ===========  ===============
Place                       Groups  Buffers  Longest run  Cell delay (ps)
==========================  ======  =======  ===========  ===============
Trunk                       10      36       10           908.5
Behind a root gate          24      100      7            2,442.8
In a root gate's subtree    26      34       3            869.7
Total                       60      170      \-           4,221.0
==========================  ======  =======  ===========  ===============

Behind a root gate, a chain delays the small group of registers that the
gate clocks directly until it matches the gate's fine-gated branch. The
100 buffers there delay 342 registers. Each slice gate has a chain of six or
seven (146 to 171 ps) in front of 60 registers, and each stream gate a chain
of three or four (74 to 98 ps) in front of two registers. In the trunk, the
port's chain of ten (254.8 ps) delays the 139 registers of the ungated
register tree. The other nine trunk groups, of one to four buffers, set
root gates, memory clock buffers and the ``ctl_clk`` registers against each
other. At FF the 170 buffers give 2,549.9 ps. They draw
1.69 mW at full load and 0.58 mW idle (section 1.8).

1.6 Buffer sizing
~~~~~~~~~~~~~~~~~

Each buffer on the two trees is listed below by role at SS. A buffer counts
as oversized when it drives less than 1 fF for each unit of drive
strength. For BUFx24 that is 23 fF, the smallest load of its own Liberty
table.

===============  ==================  =====  =======  ============  ==============  =========
Role             Master              Count  Fanout   Load (fF)     Slew max (ps)   Oversized
===============  ==================  =====  =======  ============  ==============  =========
Tree buffer      BUFx24_ASAP7_75t_L  1,640  1 to 31  0.5 to 53.9   46.1            1,633
Delay buffer     BUFx24_ASAP7_75t_L  170    1 to 6   2.3 to 18.8   22.2            170
Balance buffer   BUFx4_ASAP7_75t_L   11     1 to 2   0.6 to 8.7    36.1            10
Memory buffer    BUFx4_ASAP7_75t_L   10     1        26.2 to 34.6  123.6           0
===============  ==================  =====  =======  ============  ==============  =========

The tree buffers drive 7.6 fF on average, 0.32 fF for each unit of drive.
Of the 1,831 driving buffers, 1,813 are oversized, and 1,622 drive less than
0.5 fF a unit. The memory clock buffers are the opposite case, since their
slew reaches 123.6 ps at the memories' clock pins. The tree builder also
left 657 dummy loads on the clock nets, 1,487 fF of input capacitance that
drives nothing. Most are inverters of x2 to x8, and 87 BUFx2 and BUFx4f, 76
CKINVDCx5p33, 10 BUFx24 and one CKINVDCx16 are among them.

1.7 Hold cells
~~~~~~~~~~~~~~

The table below counts the hold cells by the endpoint group that they
delay. Delay cells are the flow's ``hold_delay_N`` (HB2xp67). Repair
buffers are repair_timing's ``holdN``, of which 3,227 are HB4xp67, 124
BUFx2 and 6 BUFx4. An input endpoint has a timed hold path from a data
input port.

==============  ======  =========  ======  =========  =====  =====  =====  ======
Group           Delay   Delay      Repair  Repair     Total  At D   At SI  At
                input   internal   input   internal                        memory
==============  ======  =========  ======  =========  =====  =====  =====  ======
Streams         1,040   0          2,168   26         3,234  3,206  28     0
Memories        0       14         0       496        510    0      0      510
Response        85      0          108     26         219    215    4      0
Slices          1       0          3       212        216    94     120    1
Merge tree      0       0          2       201        203    191    12     0
Ctrl            18      0          22      6          46     44     2      0
Coalescer       1       0          0       38         39     31     8      0
Xbar            2       0          8       16         26     24     2      0
Tag pool        5       0          0       13         18     11     7      0
Others          5       0          11      1          17     16     1      0
Total           1,157   14         2,322   1,035      4,528  3,832  184    511
==============  ======  =========  ======  =========  =====  =====  =====  ======

Release 1.1 carries 4,528 hold cells, 1,171 delay cells and 3,357 repair
buffers. The streams hold 71% of them, nearly all in front of FIFO entries
that an input port reaches (2,025 at ``data`` and 1,167 at
``second_data``). The memories' inputs hold 510 and the slices
216, more than half of those at scan inputs. The others are the stream
stop logic (16) and the vector request FIFO (1). The flow's tree stage
logged ``[INFO RSZ-0032] Inserted 7 hold buffers`` for its hold repair,
yet its database already held 3,237 repair buffers. The count in that
line cannot be taken as the number of cells.

1.8 Clock network power
~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the power at TT of the clock network's cells in the
two windows. The clocks are made virtual, so every clock pin takes its
toggles from the trace and the gates keep their effect. The switching
power of a clock net, register pins and wire included, counts with its
driver. The register clock pin is the registers' internal power with every
other pin held still, since OpenSTA gives a register's power only as a
whole. The memories' clock pins stay in the memories' power.

========================  =====  ===============  =========  ===============  =========
Part                      Cells  Full load (mW)   Share      Idle (mW)        Share
========================  =====  ===============  =========  ===============  =========
Tree buffers              1,640  6.597            37.9%      0.920            39.8%
Delay buffers             170    1.687            9.7%       0.576            24.9%
Dummy loads               657    0.261            1.5%       0.046            2.0%
Memory clock buffers      10     0.187            1.1%       0.187            8.1%
Fine gates                272    0.155            0.9%       0.005            0.2%
Root gates                26     0.073            0.4%       0.019            0.8%
Balance buffers           11     0.017            0.1%       0.017            0.7%
Clock network             2,786  8.977            51.6%      1.769            76.5%
Register clock pins       9,647  3.105            17.8%      0.305            13.2%
Standard cells            \-     17.411           100.0%     2.311            100.0%
========================  =====  ===============  =========  ===============  =========

The shares are of the standard-cell power. With the register clock pins,
the clock takes 12.08 mW of 17.41 mW at full load (69.4%) and 2.07 mW of
2.31 mW idle (89.7%). The memories add 30.87 and 30.76 mW. The memory clock
buffers and the balance buffers hang above every gate and draw the same in
both windows. These figures rest on the idle power check's trace and
windows (48.28 mW in all at full load). Sign-off's power check annotates its
own activity and reports 64.09 mW with a clock group of 7.87 mW. Its
activity and its grouping differ from these, so the two are not compared
here.

1.9 What follows
~~~~~~~~~~~~~~~~

* Insertion. The mean register's 405 ps divide into 27 ps at the port, 94
  ps of trunk, 22 ps in its root gate, 52 ps of subtree, 30 ps in its fine
  gate and 64 ps of leaf, with 16 ps of wire and 100 ps of delay buffers.
  Delay buffers are the largest single part of the latest register
  (200 ps) and a quarter of the mean.
* Deepest branch. The ungated registers at the port (217, mean 422.3 ps,
  behind ten delay buffers) are the latest branch. The coalescer's gate
  holds the latest register (443.9 ps). The slices are the earliest.
* Delay buffers. The 170 BUFx24 delay buffers add 4,221 ps of cell delay at
  SS and draw 1.69 mW at full load, a quarter of the idle standard-cell
  power. Most of them (100) delay 342 registers that root gates clock
  directly.
* Gates. The root gates are clocked 185 ps before their registers and the
  fine gates 93 ps before theirs. The fine gates of the response unit hold
  the block's worst setup slack (1.9 ps).
* Buffer sizing. The tree builder had one buffer, BUFx24, and 99% of the
  driving buffers carry less than 1 fF for each unit of drive. Beside them
  sit 657 dummy loads of 1,487 fF in all.
* Hold cells. Release 1.1 carries 4,528 hold cells, 3,234 of them (71%) in
  the streams at endpoints that an input port reaches, 510 at the
  memories' inputs and 216 in the slices.
* Power. The clock network is 51.6% of the standard-cell power at full load
  and 76.5% idle, 69.4% and 89.7% with the register clock pins.

1.10 Not done
~~~~~~~~~~~~~

No synthesis, placement, tree or routing step was run, and no parasitics
were extracted again. The power was taken at TT only, on the netlist and
SPEF of the database, with the trace of R17's idle power check and not
with sign-off's activity. Hold cells were assigned to groups by the
endpoints that they reach, and a cell in front of several groups went to
the larger one. The memories' clock pin power was not split from the
memories.

2. Tree trials
--------------

2.1 Sessions on the placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages up to placement are unchanged since release 1.1, so every trial
starts from run R17's placed database (``3_place.odb``). The first trials
were sessions of their own on it: ``cts_pre.tcl``, the tree builder with
the arguments under trial, then any step of ``cts_post.tcl`` under trial,
and the register arrivals at SS with parasitics estimated from placement
(the clock wire model of M5). They stop before the memories are hung, the
repair and the legalization, so they compare trees with each other and not
with a finished stage. The table below gives each in the order run.

=====  ====================================================  ========  =========  ========  =========
Trial  Tree                                                  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=====  ====================================================  ========  =========  ========  =========
C1     Release 1.1's arguments (BUFx24 LVT throughout)       385.4     422.2      457.6     72.2
C2     BUFx4 to BUFx24 SLVT offered; BUFx24 SLVT taken       346.0     382.0      416.6     70.6
C3     BUFx16f SLVT tree, BUFx24 SLVT root                   345.0     373.3      403.9     58.9
C4     C2 with fine gates SLVT, sized x2 to x4 by fanout     305.3     337.3      365.2     59.9
C5     C3 with the fine gates of C4                          302.2     326.6      356.5     54.4
C6     C5 with a BUFx24 at the clock pin                     308.8     333.2      363.1     54.3
C7     C5 with every fine gate ICGx4 SLVT                    302.2     327.4      348.5     46.3
C8     C7, gate balance on the trunk, streams 20 ps ahead    302.2     323.8      348.5     46.3
C9     C7, balance in every gate domain and on the trunk     279.8     324.5      342.6     62.8
C10    C9 with the streams at the mean                       304.6     327.6      346.8     42.2
C11    C9 with the streams 10 ps ahead                       300.2     325.4      342.6     42.4
C12    C11 without the tree builder's dummy loads            299.3     323.0      342.6     43.3
=====  ====================================================  ========  =========  ========  =========

The tree builder takes one buffer from the list it is offered, the largest
(C2), so the buffer size is set by the list. The SLVT flavour alone took 40
ps from the mean (C2). The fine gates were the next cause. Each ICGx1 RVT
drives the first BUFx24 of its subtree and took 30 to 34 ps with a slow
edge (section 1.2). The x4 SLVT gate took 40 to 45 ps more from the mean
and, with the BUFx16f tree, cut the skew to 46 ps (C7). A buffer at the
clock pin added its own delay and gained nothing (C6), so the port net
stays as it is.

The balance moves the clock pin of each gate, and each load of a delay
buffer's net, to the net of its own domain whose arrival brings the
registers below it nearest the target. The first version moved every unit
of a round on the arrivals at the round's start, so several units moved to
one net, slowed it, and moved back in the next round. One new load a net
and round ended that. C9 aimed the streams' port gates 20 ps ahead of the
mean, and their directly clocked registers fell to 279.8 ps, because the
gate's whole domain moves with it. At 10 ps ahead (C11) the minimum stays
at 300 ps. The tag pool's gate stays 13 ps early because its nearest trunk
nets lie 1 ps and 23 ps away from its aim. A step finer than a tree level
is not available to the balance.

2.2 Trials T3 and T4 to global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T3 is the flow of C7 with the setup repair margin raised from 10 to 30 ps,
so that sign-off keeps the 20 ps goal. T4 adds the balance of C11, SLVT
balance buffers on ``ctl_clk`` and the clock nets that drive no register
or gate on M6 and M7 (``set_routing_layers -clock M6-M7`` before global
routing). Both ran the tree and global routing stages on 8 threads. The
figures below are the flow's, at SS, with the clock report after the tree
and the same measure on the global routes.

=============================  ==========  ==========  ==========
Figure                         R17         T3          T4
=============================  ==========  ==========  ==========
Mean after the tree (ps)       423.0       327.7       325.8
Skew after the tree (ps)       92.6        48.3        43.8
Mean at global route (ps)      \-          335.5       317.3
Skew at global route (ps)      \-          45.7        46.5
ctl_clk offset, SS (ps)        +3.4        +10.4       -2.6
ctl_clk offset, FF (ps)        -13.7       -17.7       -12.1
Setup at global route (ps)     \-          +28.1       +30.1
Hold at global route (ps)      \-          +10.0       +10.0
Delay buffers                  170         130         92
Hold delay cells               1,173       1,192       1,182
Repair hold buffers            3,357 (f)   2,263       1,936
Global route overflow          0           0           0
=============================  ==========  ==========  ==========

The offsets are ``ctl_clk``'s mean less ``core_clk``'s after the tree.
(f) is R17's final database. The trunk on M6 and M7 took 18 ps off the
mean at global route (T4 against T3), and M6 and M7 went from 3.9% and
9.4% to 5.9% and 10.6% of their capacity. The worst setup path of T3 ran
from a stream FIFO register clocked at 359.8 ps to a merge leaf at 310.9
ps, the case that the balance removes. In T4 the earliest groups at global
route are the tag pool (304.3 ps mean) and the streams' port registers
(317.3 ps mean, 292.7 ps minimum), and the latest a slice register at
339.3 ps. Every gate enable kept at least 26.8 ps of setup after T3's tree,
against 10.5 ps in R17, so no gate was split. T4 went on to detailed
routing; T3's detailed route was stopped after 13 minutes in favour of T4.

Trial T5 repeated T4 with the tree builder's dummy loads left out
(``-dont_use_dummy_load``), which C12 had shown to cost little skew at
placement. At global route it gave 315.5 ps of mean and 48.1 ps of skew
(T4: 317.3 and 46.5), setup +29.7 ps and hold +10.1 ps, with 658 cells
fewer, 1,171 hold delay cells and 2,198 repair hold buffers (T4: 1,182 and
1,936). Its skew margin to the 50 ps limit is smaller and its hold cells
more, so the flow keeps the dummy loads. Their power (0.26 mW at full load
in release 1.1, section 1.8) is small beside that.

3. Trial T4 to the final stage
------------------------------

T4 was routed on 8 threads (detailed routing 2 h 32 min, 0 violations at
the end) and taken through the final stage of the flow. Sign-off was not
run on it, and the ECO of revision 2 was not applied to it. The figures
below are the flow's final report (extracted, each corner read with its
own SPEF) and ``make check-clock``'s SS session on the final database.

============================  ===========  ===========
Figure                        R17 (1.1)    T4
============================  ===========  ===========
Mean register insertion, SS   405.4 ps     302.6 ps
Register skew, SS             90.7 ps      52.0 ps
Mean register insertion, FF   254.4 ps     203.8 ps
Register skew, FF             60.4 ps      39.9 ps
ctl_clk offset, SS            +11.7 ps     +14.2 ps
ctl_clk offset, FF            -8.8 ps      +1.8 ps
Setup, SS (flow)              +1.9 ps (s)  +34.3 ps
Hold, FF (flow)               +4.1 ps (s)  +0.7 ps
============================  ===========  ===========

(s) is sign-off's figure of R17. The mean insertion meets its limit of 330
ps with 27 ps to spare, and the check fails the skew (``CHECK
core_clk_skew_ps 52.0 50 FAIL``), 2 ps over the limit: the tree lost 6 ps
of its balance between global route (46.5 ps) and extraction. Hold at FF
is met by only 0.7 ps in the flow's report, on a ``core_clk`` path, so the
hold repair margin of the tree stage is not carried to the end. These are
the next work, on the tree stage: the balance against the extracted
arrivals, and hold at FF.

4. Sign-off of trial T4
-----------------------

``signoff run signoff/sge.toml`` ran on T4's final database (6 cores, 55
minutes, its own output folder). Every check passed but the goals: the
register skew (0.052008 ns against 0.050) and the power (64.70 mW against
64.08). Setup was +34.3 ps and hold +2.4 ps at FF, and sign-off's skew,
mean insertion and ``ctl_clk`` offset equal the own check's, so both
extractions agree. The clock slew at TT was 47.7 ps (limit 60) and the
largest port skew 25.7 ps at SS (limit 45.45), on a stream port register.

The power rose by 0.61 mW over release 1.1. Sign-off's instance table
(``power/instances.tsv``) gives the split of the clock network at TT on the
workload:

=================================  ===========  ==========  ==========
Cells                              R17 (1.1)    T4          Difference
=================================  ===========  ==========  ==========
Clock buffers (count)              1,831        1,747       -84
Clock buffers (mW)                 7.440        8.088       +0.648
Fine and root gates (mW)           0.198        0.279       +0.081
Dummy loads (mW)                   0.227        0.149       -0.078
Leakage, whole block (mW)          1.254        1.448       +0.194
Total (mW)                         64.091       64.700      +0.609
=================================  ===========  ==========  ==========

Of T4's clock buffers, 1,072 are the tree builder's leaf buffers
(``clkbuf_*__f_*``, all BUFx24 SLVT, 3.04 mW) and 327 the roots of the
gated nets (0.98 mW). The tree builder gives every gated net a root and
two leaf buffers, however few registers it clocks: 152 of the 272 fine
gates clock eight registers or fewer through three BUFx24 SLVT each, 456
buffers in all, and about 1.3 mW. The SLVT buffers also carry ten times the
leakage of the LVT ones. The first cause is removed in section 6.

5. Clock trim at global route
-----------------------------

The register arrivals of T4 at global route (parasitics from the global
routes) and on the final database (extracted) were compared register by
register. The extracted arrival is 14.7 ps lower on average, with 2.3 ps
of spread (6.5 to 20.1 ps lower), so the order of the registers holds but
a global-route skew of 46.5 ps grew to 52.0 ps. The outliers were the same
at both stages:

=====================================================  ===========  =========
Register                                               Global (ps)  Final (ps)
=====================================================  ===========  =========
``gen_stream[7].u_stream.u_fifo.valid`` (earliest)     292.7        277.0
``gen_stream[6].u_stream.u_fifo.second_valid``         294.2        278.5
``u_tag_pool.pending[98]``                             296.9        283.0
``u_response.credit[11]``                              335.9        325.2
``gen_slice[2].u_slice.u_store.bank_select`` (latest)  339.3        329.0
=====================================================  ===========  =========

The stream registers are the only registers of their gates and sat alone
on leaf buffers, and the bank select is the one ungated register among a
slice gate's, on a trunk leaf 55 um away with no other trunk net within
14 um. A trim of the clock tree was first run after detailed routing, on
extracted parasitics, but the detailed router took up the whole block
again (10% of its first pass in 7.6 minutes), as the revision 2 ECO had
found, and that run was stopped. The trim (``flow/clock_trim.tcl``) runs
instead at the end of the global route stage, from ``grt_post.tcl``, in
rounds on the global routes. It keeps the window of 40 ps that holds the
most registers, raised to the latest register that cannot move, and moves
each register outside it to a nearby net of its own clock domain, directly
or through a new BUFx2 SLVT at the pin (15 ps at SS). Hold is repaired
again to the flow's margin, and the changed nets are routed globally again.

On T4's tree (trial T7, global route stage run again from T4's tree
database):

=====  ========  =========  ========  =========  ========  =======  ===========
Round  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Setup SS  Hold FF  Pins edited
=====  ========  =========  ========  =========  ========  =======  ===========
0      292.7     317.3      339.3     46.5       +30.0     +10.0    \-
1      295.3     317.4      339.3     43.9       +27.3     +10.0    20
2      295.1     317.5      339.3     44.2       +30.2     +10.0    22
3      299.7     317.5      339.3     39.6       +30.3     +10.0    5
=====  ========  =========  ========  =========  ========  =======  ===========

The tag pool's registers need a second round, since the first moves
their neighbours off the leaf nets they could have joined, and a net takes
at most two new loads a round. From the comparison above, the same trim
would give about 45.5 ps on T4's extracted tree.

6. Trial T9: small gated trees and the trim
-------------------------------------------

T9 is the flow of this record's last commit: T4's tree with the small
gated trees on their root buffer (section 4) and the trim at global route
(section 5). It started from T4's placed database. Its tree stage ran on
8 threads and the later stages on 12, the thread count of the release
runs.

Trial T8 had removed the root buffer of the small trees as well, so that
each of the 153 gates drove its registers itself. The first timing update
of the gate balance then ran for 15 minutes in the static timer's
reconvergence pessimism removal (a stack sample showed
``CheckCrpr::findCrpr`` under ``wnsTnsPreamble``) and the run was stopped.
With the root buffer kept, the tree stage took its usual time.

=============================  ==========  ==========
After the tree, SS             T4          T9
=============================  ==========  ==========
Mean (ps)                      325.8       324.0
Skew (ps)                      43.8        43.8
ctl_clk offset, SS (ps)        -2.6        -0.8
ctl_clk offset, FF (ps)        -12.1       -10.8
Buffers and loads removed      \-          310
Gates balanced, first round    56          63
=============================  ==========  ==========

The trim's first versions met two faults of the incremental global
route. Edits inside ``global_route -start_incremental`` and
``-end_incremental`` stopped the stage with ``EST-0104`` (inconsistent
parasitics state) in the second round of T9, a round that only moved
pins, and did so again with placement parasitics during the edits. Arrivals
read after the switch to placement parasitics no longer matched the
window, and a round found no way for any register. The trim now chooses
every way on the global routes' arrivals, makes the edits on placement
parasitics, and routes every net globally again. That cost setup
(+29.2 to +5.6 ps at global route), so setup and hold are then repaired
as the stage repairs them, with an incremental route of the moved cells.

The trim of T9 at global route, with the figures of its report
(``5_1_grt_clock_trim.rpt``):

=====  ========  =========  ========  =========  ========  =======  ===========
Round  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Setup SS  Hold FF  Pins edited
=====  ========  =========  ========  =========  ========  =======  ===========
0      293.0     315.7      335.0     42.1       +29.2     +10.1    \-
1      294.7     315.8      337.3     42.6       +30.3     +10.0    13
2      297.5     315.9      336.9     39.4       +30.0     +10.1    30
=====  ========  =========  ========  =========  ========  =======  ===========

The latest registers are a stream FIFO's data registers (stream 15) on a
leaf with no earlier net in reach, and the earliest a slice's product
registers below a small gate. T9 was then routed on 12 threads (0
violations) and taken through the final stage. The figures below are the
flow's final report and ``make check-clock`` on the final database with
its SPEF. Sign-off was not run on T9, so its power is not measured.

============================  ===========  ===========  ===========
Figure                        R17 (1.1)    T4           T9
============================  ===========  ===========  ===========
Register skew, SS             90.7 ps      52.0 ps      41.0 ps
Mean register insertion, SS   405.4 ps     302.6 ps     301.2 ps
Register skew, FF             60.4 ps      39.9 ps      31.3 ps
Mean register insertion, FF   254.4 ps     203.8 ps     202.8 ps
ctl_clk offset, SS            +11.7 ps     +14.2 ps     +15.2 ps
ctl_clk offset, FF            -8.8 ps      +1.8 ps      +2.4 ps
Setup, SS (flow)              +1.9 ps (s)  +34.3 ps     +31.7 ps
Hold, FF (flow)               +4.1 ps (s)  +0.7 ps      +0.5 ps
============================  ===========  ===========  ===========

The check passes on T9 (``CHECK core_clk_skew_ps 41.0 50 PASS``), 9 ps
inside the limit, and the trim's global-route window of 40 ps ended 1.6 ps
wider once extracted. Hold at FF is again thin in the flow's report, on a
``core_clk`` path; on T4 sign-off read +2.4 ps where the flow read +0.7
ps.

``signoff run signoff/sge.toml --only power,goals`` on T9 gave 64.538 mW
at TT on the workload, still over the goal of 64.08 mW (T4 64.700 mW). The
clock group fell from 8.516 to 8.346 mW and the clock buffers from 1,747
(8.088 mW) to 1,470 (7.917 mW), with leakage 1.406 mW (T4 1.448). The 277
buffers taken out of the small trees drove a register or two each and
saved 0.17 mW, not the 0.9 mW that the average buffer's share had
suggested. The SLVT flavour and the size of the leaf buffers remain the
larger part of the rise over release 1.1. The rest of T9's sign-off, its
hold cell count and revision 2 on its database are the next work.
