Views read-back of run R13
==========================

Run R13 (2a4d44e) built the views in its ``make signoff`` and read them
back there with ``make views-readback``, which found no failure. The
models were written without port loads, so that the model writer no
longer counts each output's load twice (tests/cases/views). The table
gives the checks and their results, as the read-back wrote them.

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
gds instances                  PASS, 99355 in the layout, 99355 in the database
gds memory instances           PASS, 9 in the layout, 9 in the database, 0 misplaced
netlist link at slow           PASS, 47844 cells
netlist scan chains            PASS, 9641 scan flops, 16 chains, unconnected: 0 
spef annotation at slow        PASS, 0 loaded drivers unannotated
sdc func at slow               PASS, 2 reference pins, 0 unknown
sdc scan_shift at slow         PASS, 2 reference pins, 0 unknown
liberty pins at slow           PASS, 1674 pins, 0 ports absent, 0 extra, supplies VDD VS
netlist link at fast           PASS, 47844 cells
netlist scan chains            PASS, 9641 scan flops, 16 chains, unconnected: 0 
spef annotation at fast        PASS, 0 loaded drivers unannotated
sdc func at fast               PASS, 2 reference pins, 0 unknown
sdc scan_shift at fast         PASS, 2 reference pins, 0 unknown
liberty pins at fast           PASS, 1674 pins, 0 ports absent, 0 extra, supplies VDD VS
liberty conditions at slow     PASS, model {nom_process 1.0 nom_temperature 100.0 nom_vo
liberty conditions at fast     PASS, model {nom_process 1.0 nom_temperature 0.0 nom_volt
liberty arcs slow against fas  PASS, 1598 pins with arcs (max_clock_tree_path 2 min_cloc
port timing                    128 of 128 within tolerance, worst slow 2.26 ps, fast 1.88 ps
early clock-to-output slow     NOTE, up to 46.37 ps before the model (product)
early clock-to-output fast     NOTE, up to 21.32 ps before the model (scan)
=============================  =========================================================

Clock-to-output of the compared outputs (block, model, difference in ps):

::

    PASS  slow  stream    st_ready[0]        output_max      585.54     584.93    -0.61
    PASS  slow  stream    st_ready[15]       output_max       585.0     584.09    -0.91
    PASS  slow  vector    vreq_valid         output_max      564.68     562.69    -1.99
    PASS  slow  vector    vreq_tag[6]        output_max       602.0     599.74    -2.26
    PASS  slow  vector    vreq_col[0]        output_max      551.33     550.39    -0.94
    PASS  slow  vector    vrsp_ready[0]      output_max      543.92     543.46    -0.46
    PASS  slow  product   prod_valid[0]      output_max      641.43     639.91    -1.52
    PASS  slow  product   prod_row[95]       output_max      506.32     505.95    -0.37
    PASS  slow  product   prod_value[8]      output_max      502.74     502.56    -0.18
    PASS  slow  product   prod_value[127]    output_max      506.69      506.5    -0.19
    PASS  slow  axi       s_axi_awready      output_max      540.44     539.99    -0.45
    PASS  slow  axi       s_axi_wready       output_max      540.51     540.12    -0.39
    PASS  slow  axi       s_axi_bvalid       output_max      540.35     540.12    -0.23
    PASS  slow  axi       s_axi_bresp[1]     output_max      536.79     536.34    -0.45
    PASS  slow  axi       s_axi_arready      output_max      535.46     535.05    -0.41
    PASS  slow  axi       s_axi_rvalid       output_max      530.37     530.18    -0.19
    PASS  slow  axi       s_axi_rdata[0]     output_max      533.04     532.84    -0.20
    PASS  slow  axi       s_axi_rdata[31]    output_max      534.62     534.39    -0.23
    PASS  slow  scan      scan_out[0]        output_max      596.19     595.92    -0.27
    PASS  slow  scan_ctl  scan_out[15]       output_max       553.1     552.79    -0.31
    PASS  fast  stream    st_ready[0]        output_max      351.43     350.87    -0.56
    PASS  fast  stream    st_ready[15]       output_max      350.72     349.86    -0.86
    PASS  fast  vector    vreq_valid         output_max      342.26     340.51    -1.75
    PASS  fast  vector    vreq_tag[6]        output_max      361.74     359.86    -1.88
    PASS  fast  vector    vreq_col[0]        output_max      330.59      329.7    -0.89
    PASS  fast  vector    vrsp_ready[0]      output_max      329.66     329.23    -0.43
    PASS  fast  product   prod_valid[0]      output_max      376.16     374.73    -1.43
    PASS  fast  product   prod_row[95]       output_max      310.71     310.38    -0.33
    PASS  fast  product   prod_value[8]      output_max      309.26      309.1    -0.16
    PASS  fast  product   prod_value[127]    output_max      310.93     310.75    -0.18
    PASS  fast  axi       s_axi_awready      output_max      309.61     309.22    -0.39
    PASS  fast  axi       s_axi_wready       output_max      310.51     310.17    -0.34
    PASS  fast  axi       s_axi_bvalid       output_max       309.2     308.99    -0.21
    PASS  fast  axi       s_axi_bresp[1]     output_max      307.91      307.5    -0.41
    PASS  fast  axi       s_axi_arready      output_max      308.93     308.55    -0.38
    PASS  fast  axi       s_axi_rvalid       output_max      304.16     303.99    -0.17
    PASS  fast  axi       s_axi_rdata[0]     output_max      305.98     305.81    -0.17
    PASS  fast  axi       s_axi_rdata[31]    output_max      306.27     306.06    -0.21
    PASS  fast  scan      scan_out[0]        output_max      359.02     358.75    -0.27
    PASS  fast  scan_ctl  scan_out[15]       output_max      316.31     316.02    -0.29

Early clock-to-output of every output with a path (ps). The model carries
one delay, the late one, so ``ahead`` is the most by which the block can
drive an output before the model's time. The read-back shows it and does
not judge it.

::

    corner interface  ports  block min  model min     spread      ahead  at port
    slow  stream        16     515.19     537.09      25.20      24.62  st_ready[12]
    slow  vector        42     508.23     532.99      44.31      41.59  vreq_tag[4]
    slow  product      196     472.15     498.91      46.70      46.37  prod_row[94]
    slow  axi           39     513.41     530.18      21.62      21.23  s_axi_wready
    slow  scan          15     469.74     497.45      42.51      42.26  scan_out[5]
    slow  scan_ctl       1     540.95     552.79      12.15      11.84  scan_out[15]
    fast  stream        16     317.73     326.26      11.36      10.85  st_ready[12]
    fast  vector        42     310.19     321.67      22.69      20.72  vreq_tag[1]
    fast  product      196     292.84     307.24      16.90      15.47  prod_valid[0]
    fast  axi           39     295.78     303.99       9.34       9.00  s_axi_wready
    fast  scan          15     290.22     305.79      21.55      21.32  scan_out[7]
    fast  scan_ctl       1     310.24     316.02       6.07       5.78  scan_out[15]

Before the fix, run R12's models read 10.1 to 21.9 ps later than the block
at SS and 4.8 to 9.9 ps at FF on all 40 compared outputs, in proportion to
the port load (about 2.7 ps/fF at SS and 1.2 ps/fF at FF). The same R12
database with models written without loads gives the figures above to
the digit, and R13's layout equals R12's.
