# Timing-View Cases

The case in this folder is the smallest input found for a fault of OpenSTA's timing-model writer that made the block's Liberty views give every output's clock-to-output too late. It uses the one-flop netlist `sge_port.v`, a hand-written SPEF of its output net (`sge_port.spef`, 2 fF and 0.6 kohm) and the ASAP7 slow libraries.

## 1. Port Load Counted Twice

With parasitics read, OpenSTA keeps an output port's external load in the driver's delay after the load is removed, once a delay calculation has run with it. `write_timing_model` removes the port loads before it reads the clock-to-output of each port, and then builds a table over the load on top of that time. A model written while the constraints set a load therefore carries the load in its base time, and its user adds the load again. Without parasitics the removed load is not kept and the model is correct.

`port_load_model.tcl` times the block with a port load, takes the load off and times it again, writes the model, and reads the model back in a top with 8 fF on the port. It is run as follows, with `CASE_LOAD` the load in place when the model is written (8 fF if unset) and `CASE_NO_SPEF` set to leave the parasitics out.

```
CASE_LOAD=8 CASE_OUT=/tmp sta -no_init -no_splash -exit tests/cases/views/port_load_model.tcl
```

The table below gives the results with sta 3.1.0 on the project machine (ps, slow corner, times at the port).

| Parasitics | Load when written | Block at that load | Block with load removed | Model at 8 fF |
|------------|-------------------|--------------------|-------------------------|---------------|
| SPEF       | 8 fF              | 127.44             | 127.44                  | 154.08        |
| SPEF       | 0                 | 102.60             | 102.60                  | 125.48        |
| none       | 8 fF              | 118.56             | 95.71                   | 118.56        |
| none       | 0                 | 95.71              | 95.71                   | 118.56        |

The block with SPEF takes 127.44 ps at 8 fF. The model written with the load in place gives 154.08 ps (26.6 ps late), and the model written without it gives 125.48 ps (2.0 ps early, because the model leaves out the wire's resistance in front of the load). The same fault is reported upstream as "Output-port external load changes don't invalidate the driver delay (stale timing)" (parallaxsw/OpenSTA issue 455).

## 2. How the Block Reached It

The block's constraints set 4 fF or 8 fF on every output, and their port budgets time the clock tree while the constraints are read, so the first delay calculation ran with the loads. The views of releases up to 1.0 were written so and read back 10.1 to 21.9 ps late at SS (about 2.7 ps/fF), and 4.8 to 9.9 ps late at FF (about 1.2 ps/fF), at every output. Setting the loads to 0 before writing the model changed nothing, as the case shows.

## 3. Workaround

`constraints/sge.sdc` sets no port loads when `::sge_views` is set, as it sets no port drivers, and `flow/views.tcl` sets that variable before it reads the constraints. The models then hold each output's time at no external load, and their users add their own. On run R12's database the models written so agree with the block on all 128 judged values, within 2.26 ps at SS and 1.88 ps at FF, where the models written with the loads failed 40 of them.

## 4. Read-Back on a Model With an Output Missing

The read-back must fail when an output has a path in the block but none in a model. `drop_output_arcs.py` writes a copy of a model without one pin's arcs. Run R13's views were copied to a scratch folder with the FF model so edited, and the model step and the summary of `scripts/views_readback.tcl` were run on it with R13's block results, as follows.

```
python3 tests/cases/views/drop_output_arcs.py build/handoff/sge_fast.lib "st_ready[12]" VIEWS/sge_fast.lib
STEP=model READBACK_CORNER=fast READBACK_VIEWS=VIEWS READBACK_DIR=VIEWS/readback ... sta -no_init -no_splash -exit scripts/views_readback.tcl
STEP=summary READBACK_VIEWS=VIEWS READBACK_DIR=VIEWS/readback ... tclsh scripts/views_readback.tcl
```

The summary ended with exit status 1 and two failures, the arcs of `st_ready[12]` differing between the SS and FF models, and the check of the early clock-to-output table:

```
FAIL  spread  fast st_ready[12]                  not timed in both views
views-readback: 2 failures, see .../readback.txt
```
