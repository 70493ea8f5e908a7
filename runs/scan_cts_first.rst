.. ============================================================================
.. scan_cts_first.rst : first scan placements and clock trees
.. ============================================================================

First scan placements and clock trees
=====================================

The flow gained scan (``flow/scan_replace.tcl`` after the floorplan,
``flow/scan_stitch.tcl`` after global placement) and a clock tree stage
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). The first run of the chain
placed the scan netlist and built the tree, and was stopped during hold
repair. Its scan order and its gate enable paths decided two changes.

Scan placement
--------------

``scan_replace.tcl`` swapped 9,519 of the 9,525 flops for ``SDFHx*``. The
six synchronizer stages (``u_core_reset.stage[1:3]``,
``u_ctl_reset.stage[1:3]``) stay plain flops outside every chain. Chains 0
to 14 hold 630 or 631 flops on ``core_clk``, and chain 15 holds the 58 flops
of ``ctl_clk``.

The placed block was timed again at the slow corner with ideal clocks.
``scan_en`` arrives 455 ps into the cycle and fans out to 9,519 scan
enables and 298 clock gates, so its setup paths fail by up to 92 ps in the
functional session. Sign-off holds ``scan_en`` low in functional mode, so
the flow cuts those setup paths after the tree (``cts_post.tcl``).

===============================  ===============  ===============
Figure, slow corner              With scan_en     Without scan_en
===============================  ===============  ===============
Setup WNS                        -81.8 ps         -53.8 ps
Setup TNS                        -27,939 ps       -508 ps
===============================  ===============  ===============

The remaining misses lie in the RTL. The worst path runs from
``u_response.gen_port[0].u_port.head_valid`` through the port arbitration,
a 94-load buffer and the 128-way pending lookup to the enable of
``gen_slice[3].u_slice.u_clock_gate.u_icg`` (-53.8 ps). The next ones end
at ``u_response.credit[*][*]`` (-45.5 ps) from the same cone. The scan-free
placement had +14.6 ps on the same path.

Clock tree
----------

The tree builder gave the clock gates a tree of their own and balanced the
gated branches with chains of ``delaybuf`` buffers, so the slice gates are
clocked about 180 ps after the edge and their registers 450 to 530 ps after
it. The gate enable path above then fails by the whole depth of its
branch:

.. code-block:: text

   u_response.gen_port[0].u_port.head_valid/CLK           531.6 ps
   gen_slice[3].u_slice.u_clock_gate.u_icg/ENA  arrival   1453.5 ps
   gen_slice[3].u_slice.u_clock_gate.u_icg/CLK  edge      1091.1 ps
   slack                                                  -458.6 ps

Setup repair after the tree ended at -313 ps with 537 failing endpoints
(RSZ-0062). Hold repair then found 9,166 failing endpoints, worst
-198.9 ps, almost all on scan inputs. The location order stepped between
flops of different gated branches at almost every link, so each step
carried the skew between branches.

``ctl_clk`` reached its registers at a mean of 146.6 ps against 484.5 ps
for ``core_clk``. Eleven root buffers (32.1 ps each) brought it to
420.1 ps.

Changes
-------

``scan_stitch.tcl`` now keeps flops that share a clock net together (298
groups), orders the groups in columns across the die and cuts the order
into equal chains. A test stitch of the scan-free placement had 298 steps
between groups out of 9,503, and 29.4 mm of scan wire. ``HOLD_SLACK_MARGIN`` went
from 15 to 10 ps.

The gate enable path needs an RTL change: the slice gate enable must not
depend on the pending lookup in the same cycle (register its terms, or
open the gate a cycle earlier), because no tree can clock a gate as late
as the registers behind it.

Second run
----------

The second run placed the same RTL with the grouped scan order and ran the
tree stage to its end. The placed block met as before apart from the same
RTL cone (slow corner, ideal clocks, ``scan_en`` setup cut):

.. code-block:: text

   gen_slice[3].u_slice.u_clock_gate.u_icg/ENA   -61.36 (VIOLATED)
   u_response.credit[3][2]$_SDFF_PN1_/D          -53.59 (VIOLATED)

After the tree, repair left 23 failing setup endpoints, all on the slice
gate enables and the response credits. Hold repair found 3,627 failing
endpoints (against 9,166), worst -152 ps at the waiter bank write data, and
inserted 3,804 hold buffers (8.8% of the cell area).

.. code-block:: text

   Took 1364 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   tns max -6753.44
   wns max -283.22
   worst slack min -1.55

The clock report of this tree follows (``4_cts_clock.txt``, in ps).

.. code-block:: text

   Clock         Corner Sinks   Min (ps) Mean (ps)  Max (ps) Skew (ps)
   core_clk      slow   9464       390.3     463.7     569.0     178.6
   core_clk      fast   9464       240.7     285.0     365.3     124.6
   core_clk mem  slow   9          554.1     583.5     608.3      54.2
   core_clk mem  fast   9          348.6     378.8     402.9      54.3
   ctl_clk       slow   61         398.0     400.4     408.6      10.6
   ctl_clk       fast   61         234.1     234.8     236.2       2.0

The memories hung on the nearest leaf were clocked 120 ps after the mean
register, which made the hold misses at their inputs, and the root buffers
left ``ctl_clk`` 63 ps early because each later buffer drives less than the
first. ``cts_post.tcl`` now gives each memory clock pin a buffer of its
own, driven from the tree net whose arrival matches the mean register
arrival less that buffer and its wire. The balance repeats its measurement
each round. On a scratch copy of the first tree, without repair, the two
changes gave the figures below, beside those of the second run.

===========================  ===============  ===============
Figure, slow corner          Second run       Scratch copy
===========================  ===============  ===============
Memory clock, mean           583.5 ps         558.0 ps
Register clock, mean         463.7 ps         483.0 ps
ctl_clk, mean                400.4 ps         492.2 ps
===========================  ===============  ===============

The scratch copy assumed 25 ps for the memory buffer and measured 75 ps
more, so the flow now assumes 95 ps. The RTL was then changed to open the
slice gates from the registered walk push, and the chain started again
from synthesis.

Not checked
-----------

Routing. The matched memory clocks and the 95 ps allowance are untested
in the flow.
