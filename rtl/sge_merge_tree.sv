// ============================================================================
// sge_merge_tree.sv : sixteen-input merge tree of fifteen nodes
// ============================================================================
module sge_merge_tree
  import sge_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Stream FIFO heads
  input  logic [STREAMS-1:0] leaf_valid,
  input  beat_t              leaf_head [STREAMS],
  output logic [STREAMS-1:0] leaf_pop,

  // Root output FIFO
  output logic               root_valid,
  output beat_t              root_head,
  input  logic               root_pop,
  output logic               empty
);

  // Sources 0 to 15 are the streams, source 16 + n is the output of node n,
  // and node n merges sources 2n and 2n + 1, so node 14 is the root.
  localparam int NODES   = STREAMS - 1;
  localparam int SOURCES = STREAMS + NODES;

  logic               gate_enable;
  logic               gated_clk;
  logic [SOURCES-1:0] source_valid;
  beat_t              source_head [SOURCES];
  logic [SOURCES-1:0] source_pop;
  logic [NODES-1:0]   node_empty;

  // Tree clock gate
  assign gate_enable = rst || (|leaf_valid) || !(&node_empty);

  sge_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Leaves
  assign source_valid[STREAMS-1:0] = leaf_valid;
  assign leaf_pop                  = source_pop[STREAMS-1:0];

  for (genvar i = 0; i < STREAMS; i++) begin : gen_leaf
    assign source_head[i] = leaf_head[i];
  end

  // Nodes
  for (genvar n = 0; n < NODES; n++) begin : gen_node
    sge_merge_node u_node (
      .clk         (gated_clk),
      .rst         (rst),
      .left_valid  (source_valid[2*n]),
      .left_head   (source_head[2*n]),
      .left_pop    (source_pop[2*n]),
      .right_valid (source_valid[2*n+1]),
      .right_head  (source_head[2*n+1]),
      .right_pop   (source_pop[2*n+1]),
      .out_valid   (source_valid[STREAMS+n]),
      .out_head    (source_head[STREAMS+n]),
      .out_pop     (source_pop[STREAMS+n]),
      .empty       (node_empty[n])
    );
  end

  // Root
  assign root_valid            = source_valid[SOURCES-1];
  assign root_head             = source_head[SOURCES-1];
  assign source_pop[SOURCES-1] = root_pop;
  assign empty                 = &node_empty;

endmodule
