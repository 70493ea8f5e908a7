.. ============================================================================
.. cts_gates.rst : clock tree of run R1, root gates and hold
.. ============================================================================

Clock tree of run R1
====================

Run R1 took the RTL of commit 0c74635 (two-stage multiplier, per-head mask
lookup, reset hold from synchronizer stage 2) through placement and the
clock tree stage of the scan flow, on 8 threads. It was stopped at the start
of routing, because its tree decided three changes.

Placement
---------

With the multiplier split across ``W`` and ``X``, the product register
left the list of failing endpoints. The placed block, timed again at the
slow corner with ideal clocks and without the ``scan_en`` setup paths, had
a worst slack of -33.5 ps and a total of -593 ps. The worst paths ran from
a response port's ``head_tag`` through a 105-load buffer tree to the
128-way mask lookup, and from there into the credits (-29.6 ps) and the
fine gates of the port FIFO entries (-33.5 ps).

===============================  ===========  ===========
Figure, slow corner              Trial        R1
===============================  ===========  ===========
Setup WNS, ideal clocks          -52.2 ps     -33.5 ps
Setup TNS, ideal clocks          -2,354 ps    -593 ps
Cells, taps excluded             \-           40,865
Utilization                      59.6%        54.8%
===============================  ===========  ===========

Clock tree
----------

Before repair the tree left 591 failing setup endpoints, with a worst
slack of -303 ps and a total of -101 ns. The worst endpoints were the
enables of the slice gates and of the tag pool's gate:

.. code-block:: text

   0* | ... | -303.446 | -100955.4 | ... | 591 | gen_slice\[3\].u_slice.u_clock_gate.u_icg/ENA
   30*| ... | -187.298 |  -79555.7 | ... | 591 | u_tag_pool.u_gate.u_icg/ENA

Those gates sit near the root and are clocked about 300 ps ahead of the
registers behind them, while their enables came from the coalescer's deal
and close decisions and the request transfer at the port. Setup repair
took 1,545 s and ended at -193 ps (RSZ-0062). Hold repair then found 3,799
endpoints and inserted 8,662 buffers, which raised the utilization from
54.8% to 63.5%. The hold endpoints were mostly the stream FIFO entries fed
straight from ``st_data`` (1,167 of them) and the memories' inputs.

=============================  ==========  ==========  ==========  ==========
Clock, slow corner             Sinks       Min (ps)    Mean (ps)   Max (ps)
=============================  ==========  ==========  ==========  ==========
``core_clk`` registers         9,537       418.3       457.0       513.8
``core_clk`` memories          9           427.7       449.1       480.9
``ctl_clk`` registers          62          472.3       475.0       483.2
=============================  ==========  ==========  ==========  ==========

After repair, the largest groups of failing endpoints (timed again with
the platform's clock wire model) were the waiter banks' write data and
addresses (271 endpoints, to -111 ps), the tag pool's pending and free
bits (165, to -37 ps) and ``u_core_reset.stage[1]`` (-106 ps). The write
data path starts at slice registers clocked about 100 ps after the mean
register and ends at a memory clocked with the mean. The reset path's
bound of one period included the input delay of 455 ps and the tree
latency to which that delay is referred.

Changes
-------

* RTL (commit 7340998): the slice gates open from the deal pointer and the
  root's head, and the tag pool's gate from registered wake terms, so each
  root gate's enable is a few gates after registers. The testbench passes
  with every gate held open, so wider enables change no result. The
  response unit decides issue from a per-tag credit test that is looked up
  one bit wide.
* Flow (commit 1084359): hold repair may use the HB delay cells, the tree
  builder balances levels across clock gates, and each memory is clocked
  with the mean arrival of the registers that feed it. The reset pins are
  bounded by two periods.

Not checked
-----------

R1 was not routed. Its figures come from the flow's own reports and from
timing sessions of the project's own (``estimate_parasitics -placement``),
not from sign-off.
