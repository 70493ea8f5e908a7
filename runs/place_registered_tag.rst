.. ============================================================================
.. place_registered_tag.rst : placement after the registered-tag change
.. ============================================================================

Placement after the registered-tag change
=========================================

``make place`` ran the unchanged flow on the current RTL, in which a
response tests the pending bits from its registered tag. Synthesis,
floorplan and placement took 21.7 minutes on 8 threads. It is the last
placement without scan, and it meets the placement target at the slow
corner with ideal clocks.

Results
-------

The figures below come from the stage metrics and ``3_detailed_place.rpt``.

===============================  ===============  ===============
Figure                           Pending test     Registered tag
===============================  ===============  ===============
Cells after placement            42,281           42,780
Utilization after placement      54.8%            55.0%
Setup WNS, slow corner           -75.1 ps         +14.6 ps
Setup TNS, slow corner           -328 ps          0 ps
Hold WNS, fast corner (ideal)    not recorded     -15.3 ps
Placement overflow               not recorded     0.194
===============================  ===============  ===============

Worst paths
-----------

The worst setup path starts at
``u_response.gen_port[1].u_port.head_valid`` and runs through the port
arbitration, a 42-load buffer and the tag table read term (``table_read``)
to the enable of ``gen_slice[2].u_slice.u_clock_gate.u_icg``. It arrives
at 808 ps against 823 ps required, with 59 ps of gating setup.

.. code-block:: text

   core_clk period_min = 894.40 fmax = 1118.07
   ctl_clk period_min = 1495.81 fmax = 668.54

The gate is clocked ahead of its registers once the tree is built, so this
path loses about one tree level of slack at clock tree synthesis. The
worst hold paths (ideal clocks) end at the tag table's inputs (-15.3 ps)
and at the AXI address registers (-5.2 ps), and wait for hold repair.

Not checked
-----------

Scan, the clock tree and routing congestion. This run had no scan flops,
so its setup figures leave out the scan mux delay.
