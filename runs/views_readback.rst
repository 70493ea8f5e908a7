.. ============================================================================
.. views_readback.rst : read-back of the hand-off views
.. ============================================================================

Views read-back of run R19E
===========================

Run R19E built the views of the revision 2 block with ``make eco-views``
and read them back there with ``make views-readback``, which found no
failure. The table gives the checks and their results, as the read-back
wrote them (readback_summary.rst of the run).

=============================  =========================================================
Check                          Result
=============================  =========================================================
lef size                       PASS, 106704 x 170640 against 106704 x 170640 dbu
lef signal pins                PASS, 1672 compared, 0 differ
lef supply pin VDD             PASS, 14 shapes on M9, 0 off its straps
lef supply pin VSS             PASS, 15 shapes on M9, 0 off its straps
lef blockages                  PASS, used M1 M2 M3 M4 M5 M6 M7 M8 M9, open
gds top cell                   PASS, top cells sge
gds extent                     PASS, 106.704 x 170.640 um in die 106.704 x 170.640 um
gds instances                  PASS, 99145 in the layout, 99145 in the database
gds memory instances           PASS, 9 in the layout, 9 in the database, 0 misplaced
netlist link at slow           PASS, 46707 cells
netlist scan chains            PASS, 9674 scan flops, 16 chains, unconnected: 0 
spef annotation at slow        PASS, 0 loaded drivers unannotated
sdc func at slow               PASS, 2 reference pins, 0 unknown
sdc scan_shift at slow         PASS, 2 reference pins, 0 unknown
liberty pins at slow           PASS, 1674 pins, 0 ports absent, 0 extra, supplies VDD VS
netlist link at fast           PASS, 46707 cells
netlist scan chains            PASS, 9674 scan flops, 16 chains, unconnected: 0 
spef annotation at fast        PASS, 0 loaded drivers unannotated
sdc func at fast               PASS, 2 reference pins, 0 unknown
sdc scan_shift at fast         PASS, 2 reference pins, 0 unknown
liberty pins at fast           PASS, 1674 pins, 0 ports absent, 0 extra, supplies VDD VS
liberty conditions at slow     PASS, model {nom_process 1.0 nom_temperature 100.0 nom_vo
liberty conditions at fast     PASS, model {nom_process 1.0 nom_temperature 0.0 nom_volt
liberty arcs slow against fas  PASS, 1598 pins with arcs (max_clock_tree_path 2 min_cloc
port timing                    128 of 128 within tolerance, worst slow 2.93 ps, fast 2.41 ps
early clock-to-output slow     NOTE, up to 38.73 ps before the model (scan)
early clock-to-output fast     NOTE, up to 19.18 ps before the model (scan)
=============================  =========================================================

Clock-to-output of the compared outputs (block, model, difference in ps):

::

    PASS  slow  stream    st_ready[0]        output_max      473.36     472.53    -0.83
    PASS  slow  stream    st_ready[15]       output_max      467.78      467.0    -0.78
    PASS  slow  vector    vreq_valid         output_max       549.2     548.06    -1.14
    PASS  slow  vector    vreq_tag[6]        output_max       469.4     466.47    -2.93
    PASS  slow  vector    vreq_col[0]        output_max      418.48     417.68    -0.80
    PASS  slow  vector    vrsp_ready[0]      output_max      442.23     441.78    -0.45
    PASS  slow  product   prod_valid[0]      output_max      522.86     521.44    -1.42
    PASS  slow  product   prod_row[95]       output_max      411.11     410.88    -0.23
    PASS  slow  product   prod_value[8]      output_max      405.29     405.08    -0.21
    PASS  slow  product   prod_value[127]    output_max      409.44     409.02    -0.42
    PASS  slow  axi       s_axi_awready      output_max      443.46     442.96    -0.50
    PASS  slow  axi       s_axi_wready       output_max      436.78     436.28    -0.50
    PASS  slow  axi       s_axi_bvalid       output_max      439.87     439.64    -0.23
    PASS  slow  axi       s_axi_bresp[1]     output_max      433.85     433.49    -0.36
    PASS  slow  axi       s_axi_arready      output_max       445.0     444.48    -0.52
    PASS  slow  axi       s_axi_rvalid       output_max      429.96     429.77    -0.19
    PASS  slow  axi       s_axi_rdata[0]     output_max      435.34     435.05    -0.29
    PASS  slow  axi       s_axi_rdata[31]    output_max      430.32     430.02    -0.30
    PASS  slow  scan      scan_out[0]        output_max      474.26     474.04    -0.22
    PASS  slow  scan_ctl  scan_out[15]       output_max       472.0     471.73    -0.27
    PASS  fast  stream    st_ready[0]        output_max      298.69     297.95    -0.74
    PASS  fast  stream    st_ready[15]       output_max      294.19     293.44    -0.75
    PASS  fast  vector    vreq_valid         output_max      340.92     339.71    -1.21
    PASS  fast  vector    vreq_tag[6]        output_max      298.24     295.83    -2.41
    PASS  fast  vector    vreq_col[0]        output_max      267.13     266.35    -0.78
    PASS  fast  vector    vrsp_ready[0]      output_max      281.61     281.19    -0.42
    PASS  fast  product   prod_valid[0]      output_max      316.67     315.13    -1.54
    PASS  fast  product   prod_row[95]       output_max       267.9     267.69    -0.21
    PASS  fast  product   prod_value[8]      output_max      263.03     262.84    -0.19
    PASS  fast  product   prod_value[127]    output_max      267.61     267.23    -0.38
    PASS  fast  axi       s_axi_awready      output_max      269.58     269.14    -0.44
    PASS  fast  axi       s_axi_wready       output_max      267.48     267.02    -0.46
    PASS  fast  axi       s_axi_bvalid       output_max      268.13     267.92    -0.21
    PASS  fast  axi       s_axi_bresp[1]     output_max      265.12     264.78    -0.34
    PASS  fast  axi       s_axi_arready      output_max      272.05     271.54    -0.51
    PASS  fast  axi       s_axi_rvalid       output_max      263.58     263.41    -0.17
    PASS  fast  axi       s_axi_rdata[0]     output_max      266.81     266.54    -0.27
    PASS  fast  axi       s_axi_rdata[31]    output_max      262.86     262.57    -0.29
    PASS  fast  scan      scan_out[0]        output_max      297.97     297.75    -0.22
    PASS  fast  scan_ctl  scan_out[15]       output_max      285.73     285.47    -0.26

Early clock-to-output of every output with a path (ps). The model carries
one delay, the late one, so ``ahead`` is the most by which the block can
drive an output before the model's time. The read-back shows it and does
not judge it.

::

    corner interface  ports  block min  model min     spread      ahead  at port
    slow  stream        16     402.53     421.53      22.32      20.25  st_ready[6]
    slow  vector        42     386.81     404.45      31.91      29.09  vreq_tag[4]
    slow  product      196     381.91     400.96      36.29      36.09  prod_valid[2]
    slow  axi           39     415.35     429.77      19.52      19.00  s_axi_arready
    slow  scan          15     405.53     425.72      38.97      38.73  scan_out[7]
    slow  scan_ctl       1     459.26     471.73      12.74      12.47  scan_out[15]
    fast  stream        16     262.96     271.52       9.49       8.75  st_ready[0]
    fast  vector        42     251.82     260.66      20.24      17.88  vreq_tag[4]
    fast  product      196     248.97     259.93      13.41      13.17  prod_valid[2]
    fast  axi           39     256.29     262.57       8.05       7.59  s_axi_wready
    fast  scan          15     255.58     266.33      19.42      19.18  scan_out[7]
    fast  scan_ctl       1     279.46     285.47       6.27       6.01  scan_out[15]

Run R13 (release 1.0.1) gave the same checks with 128 of 128 values within
tolerance (worst 2.26 ps at SS, 1.88 ps at FF), and so did run R17 (release
1.1). Against R13 the clock-to-output of the 40 compared outputs is 15 to
133 ps earlier at SS (101 ps on average) and 1 to 64 ps earlier at FF (45
ps), with the clock tree of block specification section 6.5.
