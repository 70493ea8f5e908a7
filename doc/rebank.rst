.. ============================================================================
.. rebank.rst : logical memories, their macros and the waiter path
.. ============================================================================

==============================
Gilleleje-SGE rebank record
==============================

1. Memory map
=============

The memory release in use withdraws the 256x64 single-port shape. The
build-time script ``scripts/macro_set.tcl`` links every macro view of the
installed kit except ``fakeram_256x64`` into ``build/macros``, and the flow
takes its two shapes from there. Each logical memory is mapped to its macros
as given below.

=========================  =======  ============================  ========================  =====================================================
Logical memory             Words    Macro                         Instance                  Index bits
=========================  =======  ============================  ========================  =====================================================
Waiter store of slice s    256x64   2 x ``fakeram7_128x64``       ``gen_slice[s].u_slice``  [7] selects the bank, [6:0] address both banks
                                                                  ``.u_store.u_bank0``      indices 0 to 127
                                                                  ``.u_store.u_bank1``      indices 128 to 255
Tag table                  128x64   1 x ``fakeregfile_128x64``    ``u_tag_table.u_macro``   [6:0], one read and one write port
=========================  =======  ============================  ========================  =====================================================

Only the addressed bank is enabled. Index bit 7 is registered beside the
access and drives the 2:1 output mux in the read cycle, so the read latency
and the rate of one link every two cycles per slice are those of the single
256-word store. The reference model keeps that single store and the RTL
matches it cycle for cycle on the sustained workload.

2. Waiter path
==============

The measured path of the release runs from a bank's ``rd_out`` through the
bank select to the slice's next-link register, within one core cycle and with
no added stage. ``scripts/waiter_path.tcl`` times it for every slice and both
banks. The figures below are from the database of run R5 after global routing
(commit d2200d2), at the slow corner with parasitics estimated from
placement. The macro views are typical-only, so their
218 ps access is derated by 10%, and the figures are estimates until the
routed, extracted run.

=====  ==============  ==============  ==============
Slice  Bank 0 (ps)     Bank 1 (ps)     Worst (ps)
=====  ==============  ==============  ==============
0      489.0           540.3           489.0
1      523.8           553.8           523.8
2      487.7           507.5           487.7
3      509.6           539.2           509.6
=====  ==============  ==============  ==============

The path arrives 320 to 352 ps after the clock edge, so about 490 ps of the
909 ps period remain after the 27 ps of uncertainty.
