.. ============================================================================
.. floorplan_grid.rst : power grid runs at floorplan
.. ============================================================================

Power grid at floorplan
=======================

Two grid runs on the synthesized block (38,530 cells and nine macros) set the
way the M8 straps are reached and the margin between core and die. Each was a
scratch OpenROAD session on the block's own databases with one setting of
``flow/pdn.tcl`` or ``flow/outline.tcl`` changed.

M8 straps joined to M6
----------------------

The first grid joined the M8 straps to the M6 straps. Both layers run east to
west and M7 carries no straps, so no via can be placed between them, and
pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (101.3040, 163.0890) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M8 straps are now reached by via stacks from the north-south M5 straps.
The M8 straps lie between the M6 straps, so the stacks pass M6 clear of them,
and the stacks use a cut pitch of 0.078 um for the V6 and V7 spacing rules.

Core equal to the die
---------------------

With the core equal to the die, the bottom rail and the foot of every strap
stack meet the south pins and the die edge, and pdngen removed their vias in
24 warnings such as these:

.. code-block:: text

   [WARNING PDN-0195] Removing 2784 via(s) between M1 and M2 at (50.1120 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (0.3000 um, 0.0010 um) for VSS

The core now sits 1.08 um (four rows) inside the die on every side. The
outline script solves for a 1.6:1 die whose core holds the synthesized area at
54%, which gave a die of 102.384 x 164.160 um (1.603:1) and 53.8% before taps.

The runs are compared below.

==========================  ==============  ==========================  ===================
Grid                        Core            pdngen                      Vias removed
==========================  ==============  ==========================  ===================
M6 to M8                    inset 1.08 um   stopped (PDN-0179)          no grid
M5 to M8                    equal to die    built, 24 PDN-0195          2,945
M5 to M8 (flow)             inset 1.08 um   built, no warning           0
==========================  ==============  ==========================  ===================

Not checked here: the cut rules of the stacks and the static drop, which
need the routed block and sign-off.
