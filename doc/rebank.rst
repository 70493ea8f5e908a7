.. ============================================================================
.. rebank.rst : logical memories, their macros and the waiter path
.. ============================================================================

==============================
Gilleleje-SGE rebank record
==============================

1. Memory map
=============

The memory release in use withdraws the 256x64 single-port shape. Each
slice's 256-word waiter store is therefore built from two 128x64
single-port banks split by depth, and the tag table keeps its 128x64 1R1W
register file. The build-time macro set links every macro view of the
installed kit except ``fakeram_256x64``, and the flow takes its two shapes
from there.

The nine macros and their instances are listed below. Slice ``s`` runs from
0 to 3.

=========================  ============  ========================  ==================================================  ===============================
Logical memory             Organisation  Macro                     Instance                                            Placement
=========================  ============  ========================  ==================================================  ===============================
Waiter store of slice s,   128x64,       ``fakeram7_128x64``       ``gen_slice[s].u_slice.u_store.u_bank0.u_macro``    West column (slices 0, 1, R0)
indices 0 to 127           1 port                                                                                      or east column (slices 2, 3, MY)
Waiter store of slice s,   128x64,       ``fakeram7_128x64``       ``gen_slice[s].u_slice.u_store.u_bank1.u_macro``    Below bank 0 of the same slice
indices 128 to 255         1 port
Tag table                  128x64, 1R1W  ``fakeregfile_128x64``    ``u_tag_table.u_macro``                             North of centre, MY
=========================  ============  ========================  ==================================================  ===============================

The wrappers are ``sge_sram_sp_128x64`` (instances ``u_bank0`` and
``u_bank1`` of ``sge_waiter_store``, instance ``u_store`` of each slice) and
``sge_sram_1r1w_128x64`` (instance ``u_tag_table`` of ``sge``). The bank
columns from north to south hold slice 0 bank 0, slice 0 bank 1, slice 1
bank 0 and slice 1 bank 1 in the west column, and slices 2 and 3 in the
same order in the east column.

2. Index bits and bank select
=============================

A waiter index is 8 bits wide. The connection of its bits to the two banks
is given below.

================  ============================================================
Signal            Connection
================  ============================================================
Index ``[7]``     Bank select. Bank 0 takes indices 0 to 127, bank 1 indices
                  128 to 255
Index ``[6:0]``   ``addr_in`` of both banks
Store enable      ``ce_in`` of bank 0 when index ``[7]`` is 0, of bank 1 when
                  it is 1, so only the addressed bank is enabled
Write enable      ``we_in`` of both banks, qualified by ``ce_in``
Write data        ``wd_in`` of both banks
Read data         2:1 mux of the two ``rd_out`` buses, selected by index
                  ``[7]`` registered at the access edge (``bank_select``)
================  ============================================================

The tag table is addressed by the 7-bit tag. The read port takes the tag of
the response that arbitration picks, and the write port the tag that
closes, with the write mask held at all ones. Both ports are clocked by
``core_clk``.

3. Latency and rate
===================

The read latency and the link rate are unchanged by the split. A bank
returns its word in the cycle after the address edge, as the 256-word macro
did, and the registered bank select steers the mux in that same read cycle,
so no stage is added. A slice still follows one link every two cycles (one
walk slot and one append slot).

The evidence is the cycle-for-cycle match with the pre-release reference
model, which keeps a single 256-entry store per slice. In the sign-off bench
of run R12 (commit c3e639a, test ``workload``) the testbench compares every
port of the trace that the model wrote with the RTL in each of its 12,979
cycles, and the match was exact. The same run gave 1000 nonzeros per 1000
cycles and a first-product latency of 8 cycles (test ``latency``), and its
gate-level simulation passed every test on the final netlist. Runs B5 and
B7 gave the same figures on the frozen RTL, and the sign-off runs of R19
and R19E on the mended RTL (12,979 cycles, 1000 nonzeros per 1000 cycles,
latency 8, gate-level simulation passed on both final netlists).

4. Waiter path
==============

The path runs from a bank's ``rd_out`` through the bank select to the
slice's next-link register in one core cycle. Its budget is the 909 ps
period less 27 ps of setup uncertainty. The waiter-path check times it for
every slice and both banks at the slow corner (SS, 0.63 V, 100 C).

The macro views are typical-only, so the SDC derates the macro delays by
10% (218 ps access becomes about 240 ps late). Every figure below is
therefore an estimate until slow-corner macro views are available.

The slack of run R19E (revision 2 on the mended base) for each slice and
bank is given below, timed on the routed block with the flow's extracted
parasitics. The arrival is that of the slice's worst bank at the next-link
register.

=====  ==============  ==============  ==============  ==============
Slice  Bank 0 (ps)     Bank 1 (ps)     Worst (ps)      Arrival (ps)
=====  ==============  ==============  ==============  ==============
0      499.9           500.9           499.9           612.2
1      477.9           517.4           477.9           632.4
2      539.7           560.6           539.7           591.7
3      457.2           483.9           457.2           641.7
=====  ==============  ==============  ==============  ==============

The worst slack, 457.2 ps at bank 0 of slice 3, leaves 50% of the period.
The base block of run R19 gives 457.3 ps worst. Release 1.1 gave 396.3 ps
(R12 to R17, base) and 396.0 ps (revision 2), with another clock tree and
placement; which of the two gives the 61 ps was not traced. The check
passed in every slice of every run on record.
