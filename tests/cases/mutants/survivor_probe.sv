// ============================================================================
// survivor_probe.sv : RTL probe for mutants 7 and 29 of seed 2
// ============================================================================
module survivor_probe;

  localparam int STREAMS = 16;

  int waiting_cycles [STREAMS];
  int waiting_edges [STREAMS];
  int alone_cycles   = 0;
  int alone_idle     = 0;
  int alone_drained  = 0;
  int alone_moved    = 0;

  // Stream port FIFOs: gated edges while the second entry waits
  for (genvar i = 0; i < STREAMS; i++) begin : gen_port
    initial begin
      waiting_cycles[i] = 0;
      waiting_edges[i]  = 0;
    end

    always @(posedge sge_tb.core_clk) begin
      if (!sge_tb.dut.core_rst && sge_tb.dut.gen_stream[i].u_stream.u_fifo.second_valid
          && !sge_tb.dut.gen_stream[i].u_stream.head_pop) begin
        waiting_cycles[i]++;
      end
    end

    always @(posedge sge_tb.dut.gen_stream[i].u_stream.gated_clk) begin
      if (!sge_tb.dut.core_rst && sge_tb.dut.gen_stream[i].u_stream.u_fifo.second_valid
          && !sge_tb.dut.gen_stream[i].u_stream.head_pop) begin
        waiting_edges[i]++;
        $error("stream %0d: port clock edge while the second entry waits", i);
      end
    end
  end

  // Merge node 6 holding the tree's only beats
  logic [14:0]  node_empty;
  logic         node6_alone;
  logic         others_empty;
  logic [147:0] node6_state;
  logic [147:0] node6_before;
  logic         watch = 1'b0;

  assign node_empty   = sge_tb.dut.u_merge.node_empty;
  assign node6_alone  = !node_empty[6] && ((node_empty | 15'h0040) == '1);
  assign others_empty = (&sge_tb.dut.stream_empty) && !sge_tb.dut.open_tag_present && !sge_tb.dut.vreq_valid
                     && sge_tb.dut.all_free && sge_tb.dut.response_empty && (&sge_tb.dut.slice_idle)
                     && sge_tb.dut.xbar_empty;
  assign node6_state  = {sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.valid,
                         sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.second_valid,
                         sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.data,
                         sge_tb.dut.u_merge.gen_node[6].u_node.u_fifo.second_data};

  always @(posedge sge_tb.core_clk) begin
    if (watch && (node6_state != node6_before || (node_empty | 15'h0040) != '1)) begin
      alone_moved++;
      $error("merge tree changed after a cycle with node 6 alone and no stream head");
    end
    watch = 1'b0;
    if (!sge_tb.dut.core_rst && node6_alone) begin
      alone_cycles++;
      if (sge_tb.dut.u_merge.leaf_valid == '0) begin
        alone_idle++;
        watch        = 1'b1;
        node6_before = node6_state;
      end
      if (!sge_tb.dut.en_q && sge_tb.dut.stopped && others_empty) begin
        alone_drained++;
        $error("node 6 holds the tree's only beats with every other DRAINED term true");
      end
    end
  end

  final begin
    int cycles;
    int edges;
    cycles = 0;
    edges  = 0;
    for (int i = 0; i < STREAMS; i++) begin
      cycles += waiting_cycles[i];
      edges  += waiting_edges[i];
    end
    $display("PROBE ports: second entry waiting %0d cycles (stream 9 %0d), port clock edges meanwhile %0d", cycles,
             waiting_cycles[9], edges);
    $display("PROBE node 6: alone %0d cycles, with no stream head %0d (tree changed after %0d), with DRAINED terms %0d",
             alone_cycles, alone_idle, alone_moved, alone_drained);
  end

endmodule

bind sge_tb survivor_probe u_survivor_probe();
