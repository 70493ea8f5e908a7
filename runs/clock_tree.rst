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
