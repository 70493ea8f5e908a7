.. ============================================================================
.. place_walk_push.rst : scan placement after the walk-push gate change
.. ============================================================================

Scan placement after the walk-push gate change
==============================================

The RTL now opens the slice clock gates from the registered walk push, so
the gate enables no longer follow the response arbitration. The chain was
started again from synthesis with the grouped scan order, and placement
ended with the figures below (slow corner, ideal clocks).

===============================  ===============  ===============
Figure                           Grouped order    Walk-push gate
===============================  ===============  ===============
Cells after placement            43,319           42,799
Utilization after placement      59.7%            59.6%
Setup WNS                        -61.4 ps         -52.2 ps
Setup TNS                        -819 ps          -2,354 ps
Hold WNS, fast corner (ideal)    -10.7 ps         -10.7 ps
===============================  ===============  ===============

The setup figures leave out the paths from ``scan_en``, as the flow does
after the tree. The gate enables have left the list of failing endpoints.
Two RTL cones now miss the placement target of -45 ps:

=============================================  ===========  ==============================================
Endpoints                                      Slack (ps)   Path
=============================================  ===========  ==============================================
``gen_slice[0].u_slice.product_value[*]``      -52.2        ``gen_slice[0].u_slice.waiter_value[3]``
                                                            (``SDFHx1``, 158 ps to QN under 15 loads),
                                                            the BF16 multiplier's XNOR and MAJ tree,
                                                            AO and OA carry terms, AND2 into the register
``u_response.credit[*][*]``                    -49.8        ``u_response.gen_port[0].u_port.second_valid``,
                                                            a 32-load buffer, 18 cells of arbitration
                                                            and credit logic
=============================================  ===========  ==============================================

The multiplier path starts at a scan flop that the resizer may not size,
because ``SDF*`` stays in ``DONT_USE_CELLS`` for every stage. Allowing the
``SDFH`` sizes after synthesis would give the resizer the 158 ps launch.

Not checked
-----------

The tree, routing and sign-off of this RTL were still running when this
record was written.
