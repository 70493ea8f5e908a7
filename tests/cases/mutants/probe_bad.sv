// ============================================================================
// probe_bad.sv : forced bad states for the survivor probe
// ============================================================================
module probe_bad;

  string mode;
  int    applied = -1;
  int    quiet;

  task automatic wait_enabled();
    do @(negedge sge_tb.core_clk); while (!sge_tb.dut.core_rst);
    do @(negedge sge_tb.core_clk); while (sge_tb.dut.core_rst || !sge_tb.dut.en_q);
  endtask

  // Stray beat in node 6 after the block drained
  task automatic bad_drained();
    wait_enabled();
    do @(negedge sge_tb.core_clk); while (!sge_tb.dut.drained);

    force sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid = 1'b1;
    #0.1;
    applied = sge_tb.cycle;
    $display("PROBE_BAD drained: cycle %0d, node 6 valid %b under force, node_empty %015b, en_q %b, stopped %b",
             applied, sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid, sge_tb.dut.u_merge.node_empty,
             sge_tb.dut.en_q, sge_tb.dut.stopped);

    @(negedge sge_tb.core_clk);
    release sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid;
  endtask

  // Stray beat in node 6, then a pop with no move at node 11
  task automatic bad_moved();
    wait_enabled();
    quiet = 0;
    while (quiet < 20) begin
      @(negedge sge_tb.core_clk);
      if (sge_tb.dut.en_q && sge_tb.dut.u_merge.leaf_valid == '0 && sge_tb.dut.tree_empty) quiet++;
      else quiet = 0;
    end

    // The released register keeps its forced value, so the beat stays held
    force sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid = 1'b1;
    #0.1;
    applied = sge_tb.cycle;
    $display("PROBE_BAD moved: cycle %0d, node 6 valid %b under force, node_empty %015b",
             applied, sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid, sge_tb.dut.u_merge.node_empty);

    @(negedge sge_tb.core_clk);
    release sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid;
    #0.1;
    $display("PROBE_BAD moved: cycle %0d, node 6 valid %b after release, leaf_valid %04h, en_q %b",
             sge_tb.cycle, sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid, sge_tb.dut.u_merge.leaf_valid,
             sge_tb.dut.en_q);

    @(negedge sge_tb.core_clk);
    force sge_tb.dut.u_merge.gen_node[6].u_node.out_pop = 1'b1;
    #0.1;
    $display("PROBE_BAD moved: cycle %0d, node 6 out_pop %b under force, node 11 left_pop %b",
             sge_tb.cycle, sge_tb.dut.u_merge.gen_node[6].u_node.out_pop,
             sge_tb.dut.u_merge.gen_node[11].u_node.left_pop);

    @(negedge sge_tb.core_clk);
    release sge_tb.dut.u_merge.gen_node[6].u_node.out_pop;
    #0.1;
    $display("PROBE_BAD moved: cycle %0d, node 6 valid %b after the pop", sge_tb.cycle,
             sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid);
  endtask

  // Stream 9's clock gate open while its second entry waits
  task automatic bad_port();
    wait_enabled();
    do @(negedge sge_tb.core_clk);
    while (!(sge_tb.dut.gen_stream[9].u_stream.u_fifo.second_valid && !sge_tb.dut.gen_stream[9].u_stream.head_pop));

    force sge_tb.dut.gen_stream[9].u_stream.gate_enable = 1'b1;
    #0.1;
    applied = sge_tb.cycle;
    $display("PROBE_BAD port: cycle %0d, stream 9 gate_enable %b under force, second_valid %b, head_pop %b",
             applied, sge_tb.dut.gen_stream[9].u_stream.gate_enable,
             sge_tb.dut.gen_stream[9].u_stream.u_fifo.second_valid, sge_tb.dut.gen_stream[9].u_stream.head_pop);

    @(negedge sge_tb.core_clk);
    release sge_tb.dut.gen_stream[9].u_stream.gate_enable;
  endtask

  initial begin
    if (!$value$plusargs("probe_bad=%s", mode)) mode = "";
    case (mode)
      "":        ;
      "drained": bad_drained();
      "moved":   bad_moved();
      "port":    bad_port();
      default:   $fatal(1, "unknown probe_bad '%s'", mode);
    endcase
  end

  // A $fatal after $finish leaves the exit status at 0, so a miss is marked
  // by this line and by the missing probe $error
  final begin
    if (mode != "" && applied < 0) $display("PROBE_BAD %s: MISS, never applied", mode);
    if (mode != "" && applied >= 0) $display("PROBE_BAD %s: MISS, applied at cycle %0d and the probe stayed silent", mode, applied);
  end

endmodule

bind sge_tb probe_bad u_probe_bad();
