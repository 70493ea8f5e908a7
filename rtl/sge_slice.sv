// ============================================================================
// sge_slice.sv : waiter pool, appender, walker and multiplier
// ============================================================================
module sge_slice
  import sge_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0  // Names the instance only, the logic is the same for every slice
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        phase,

  // Deal from the coalescer
  input  logic        deal_valid,
  input  logic        deal_due,
  input  logic [23:0] deal_row,
  input  logic [15:0] deal_value,
  output logic        accept,
  output logic        free_low,
  output logic [7:0]  prealloc,

  // Walk entries from the response unit
  input  logic        walk_push,
  input  logic [6:0]  walk_tag,
  input  logic [15:0] walk_value,
  input  logic [7:0]  walk_head,
  input  logic [7:0]  walk_tail,
  output logic        walk_done,
  output logic [6:0]  walk_done_tag,

  // Products to the crossbar
  output logic        product_valid,
  output logic [23:0] product_row,
  output logic [31:0] product_value,
  input  logic        product_grant,
  output logic        waiter_valid,
  output logic        idle
);

  localparam int APPEND_BITS = 2 * INDEX_BITS + VALUE_BITS + ROW_BITS;

  typedef logic [INDEX_BITS-1:0] index_t;

  typedef struct packed {
    logic [TAG_BITS-1:0]   tag;
    logic [VALUE_BITS-1:0] value;
    index_t                head;
    index_t                tail;
  } walk_entry_t;

  typedef struct packed {
    index_t                index;
    index_t                next;
    logic [VALUE_BITS-1:0] value;
    logic [ROW_BITS-1:0]   row;
  } append_entry_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                   gated_clk;
  logic                   busy;
  logic                   append_slot;

  walk_entry_t            walk_queue [WALK_DEPTH];
  walk_entry_t            walk_front;
  logic [1:0]             walk_read_pointer;
  logic [1:0]             walk_write_pointer;
  logic [2:0]             walk_count;
  logic                   walk_started;
  index_t                 walk_address;
  logic                   walk_last;
  logic                   walk_read;
  logic                   walk_pop;

  index_t                 recycle_queue [RECYCLE_DEPTH];
  index_t                 recycle_front;
  logic [4:0]             recycle_read_pointer;
  logic [4:0]             recycle_write_pointer;
  logic [5:0]             recycle_count;
  logic [5:0]             recycle_count_next;
  logic                   recycle_ready;
  logic                   recycle_room;
  logic                   free_recycle;
  logic                   free_suffix;

  logic [INDEX_BITS:0]    fill_pointer;
  logic [INDEX_BITS:0]    fill_pointer_next;
  logic                   fill_ready;
  logic                   take_recycle;
  logic                   take_fill;
  logic                   take_chain;
  index_t                 allocated;

  index_t                 chain_head;
  index_t                 chain_tail;
  index_t                 chain_length;
  index_t                 chain_length_next;
  index_t                 successor;
  logic                   successor_valid;
  logic                   successor_valid_next;
  logic                   chain_in_flight;
  logic                   chain_wanted;
  logic                   chain_read;

  index_t                 suffix_first;
  index_t                 suffix_last;
  index_t                 suffix_length;
  logic                   suffix_open;
  logic                   join_pending;
  logic                   join_direct;
  logic                   join_write;

  append_entry_t          append_front;
  logic [APPEND_BITS-1:0] append_front_bits;
  logic                   append_valid;
  logic                   append_room_next;
  logic                   append_ready;
  logic                   append_write;

  logic                   store_enable;
  logic                   store_write;
  index_t                 store_address;
  index_t                 store_address_early;
  logic [WORD_BITS-1:0]   store_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_BITS-1:0]   store_read_data;  // Bits 63:48 are written as zero and never read
  // verilator lint_on UNUSEDSIGNAL

  logic                   walk_in_flight;
  index_t                 read_index;
  logic                   read_last;
  logic [VALUE_BITS-1:0]  read_vector;
  index_t                 read_next;
  index_t                 next_link;

  logic [ROW_BITS-1:0]    waiter_row;
  logic                   waiter_move;
  logic [PROD_BITS-1:0]   product;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign idle = walk_count == 3'd0
             && !walk_in_flight
             && !chain_in_flight
             && !append_valid
             && !join_pending
             && !waiter_valid
             && !product_valid;

  // A chain read still to issue keeps the clock but does not hold off idle
  assign busy = !idle || (chain_length > 8'd1 && !successor_valid);

  sge_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || deal_due || walk_push || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Walk slot when phase is 0, append slot when 1
  assign append_slot = phase;

  // --------------------------------------------------------------------------
  // Walk queue
  // --------------------------------------------------------------------------

  assign walk_front = walk_queue[walk_read_pointer];

  always_ff @(posedge gated_clk) begin
    if (walk_push) begin
      walk_queue[walk_write_pointer] <= {walk_tag, walk_value, walk_head, walk_tail};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_read_pointer  <= 2'd0;
      walk_write_pointer <= 2'd0;
      walk_count         <= 3'd0;
    end else begin
      walk_read_pointer  <= walk_read_pointer + 2'(walk_pop);
      walk_write_pointer <= walk_write_pointer + 2'(walk_push);
      walk_count         <= walk_count + 3'(walk_push) - 3'(walk_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  assign walk_address = walk_started ? next_link : walk_front.head;
  assign walk_last    = walk_address == walk_front.tail;

  // W and X together may hold one entry when the read issues
  assign walk_read = !append_slot
                  && walk_count != 3'd0
                  && !join_pending
                  && !(waiter_valid && product_valid);

  assign walk_pop      = walk_read && walk_last;
  assign walk_done     = walk_pop;
  assign walk_done_tag = walk_front.tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_started <= 1'b0;
    end else if (walk_read) begin
      walk_started <= !walk_last;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation: recycle queue, fill pointer, chain head
  // --------------------------------------------------------------------------

  assign recycle_ready = recycle_count != 6'd0;
  assign fill_ready    = !fill_pointer[INDEX_BITS];

  assign take_recycle = deal_valid && recycle_ready;
  assign take_fill    = deal_valid && !recycle_ready && fill_ready;
  assign take_chain   = deal_valid && !recycle_ready && !fill_ready;

  always_comb begin
    if (recycle_ready) begin
      allocated = recycle_front;
    end else if (fill_ready) begin
      allocated = fill_pointer[INDEX_BITS-1:0];
    end else begin
      allocated = chain_head;
    end
  end

  // --------------------------------------------------------------------------
  // Store access by slot
  // --------------------------------------------------------------------------

  // Join without a write onto an empty chain, or onto its last entry as it is taken
  assign join_direct = join_pending && (chain_length == 8'd0 || (chain_length == 8'd1 && take_chain));
  assign join_write  = join_pending && append_slot && !append_valid && !join_direct;

  // A queued waiter takes the append slot ahead of a join, so every waiter is
  // written within two append slots of its deal, long before its walk can start
  assign append_ready = append_slot && append_valid;
  assign append_write = append_ready;

  assign chain_wanted = chain_length > 8'd1 && !successor_valid && !chain_in_flight;
  assign chain_read   = chain_wanted && !walk_read && !join_write && !append_ready;

  // The deal reaches the store pins only through join_write, in the last mux
  assign store_enable = join_write || append_ready || walk_read || chain_wanted;
  assign store_write  = join_write || append_ready;

  always_comb begin
    if (append_ready) begin
      store_address_early = append_front.index;
    end else if (walk_read) begin
      store_address_early = walk_address;
    end else begin
      store_address_early = chain_head;
    end
  end

  assign store_address = join_write ? chain_tail : store_address_early;

  always_comb begin
    store_write_data = '0;
    if (join_write) begin
      store_write_data[NEXT_LSB +: INDEX_BITS] = suffix_first;
    end else begin
      store_write_data[NEXT_LSB +: INDEX_BITS]   = append_front.next;
      store_write_data[VALUE_LSB +: VALUE_BITS] = append_front.value;
      store_write_data[ROW_LSB +: ROW_BITS]     = append_front.row;
    end
  end

  sge_waiter_store u_store (
    .clk          (clk),
    .enable       (store_enable),
    .write_enable (store_write),
    .addr         (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  // --------------------------------------------------------------------------
  // Reads in flight
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_in_flight  <= 1'b0;
      chain_in_flight <= 1'b0;
    end else begin
      walk_in_flight  <= walk_read;
      chain_in_flight <= chain_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_read) begin
      read_index  <= walk_address;
      read_last   <= walk_last;
      read_vector <= walk_front.value;
    end
  end

  assign read_next = store_read_data[NEXT_LSB +: INDEX_BITS];

  // Load straight from the bank select with no logic ahead of the enable,
  // because rd_out to next_link is the critical waiter path.
  always_ff @(posedge gated_clk) begin
    if (walk_in_flight) begin
      next_link <= read_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chain_in_flight) begin
      successor <= read_next;
    end
  end

  // --------------------------------------------------------------------------
  // Freeing walked entries
  // --------------------------------------------------------------------------

  assign recycle_room = recycle_count != 6'(RECYCLE_DEPTH);
  assign free_recycle = walk_in_flight && recycle_room && !suffix_open;
  assign free_suffix  = walk_in_flight && !(recycle_room && !suffix_open);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      suffix_open  <= 1'b0;
      join_pending <= 1'b0;
    end else begin
      if (free_suffix) begin
        suffix_open <= !read_last;
      end
      if (free_suffix && read_last) begin
        join_pending <= 1'b1;
      end else if (join_direct || join_write) begin
        join_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (free_suffix) begin
      suffix_last <= read_index;
      if (suffix_open) begin
        suffix_length <= suffix_length + 8'd1;
      end else begin
        suffix_first  <= read_index;
        suffix_length <= 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Recycle queue
  // --------------------------------------------------------------------------

  assign recycle_front      = recycle_queue[recycle_read_pointer];
  assign recycle_count_next = recycle_count + 6'(free_recycle) - 6'(take_recycle);

  always_ff @(posedge gated_clk) begin
    if (free_recycle) begin
      recycle_queue[recycle_write_pointer] <= read_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      recycle_read_pointer  <= 5'd0;
      recycle_write_pointer <= 5'd0;
      recycle_count         <= 6'd0;
    end else begin
      recycle_read_pointer  <= recycle_read_pointer + 5'(take_recycle);
      recycle_write_pointer <= recycle_write_pointer + 5'(free_recycle);
      recycle_count         <= recycle_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Chain
  // --------------------------------------------------------------------------

  always_comb begin
    if (join_direct) begin
      chain_length_next    = suffix_length;
      successor_valid_next = 1'b0;
    end else begin
      chain_length_next = chain_length - 8'(take_chain);
      if (join_write) begin
        chain_length_next = chain_length_next + suffix_length;
      end
      successor_valid_next = (successor_valid && !take_chain) || chain_in_flight;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      chain_length    <= 8'd0;
      successor_valid <= 1'b0;
    end else begin
      chain_length    <= chain_length_next;
      successor_valid <= successor_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (join_direct) begin
      chain_head <= suffix_first;
      chain_tail <= suffix_last;
    end else begin
      if (take_chain) begin
        chain_head <= successor;
      end
      if (join_write) begin
        chain_tail <= suffix_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill pointer and pre-allocated index
  // --------------------------------------------------------------------------

  assign fill_pointer_next = fill_pointer + 9'(take_fill);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill_pointer <= 9'd1;
      prealloc     <= 8'd0;
    end else begin
      fill_pointer <= fill_pointer_next;
      if (deal_valid) begin
        prealloc <= allocated;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Append queue
  // --------------------------------------------------------------------------

  sge_out_fifo #(
    .WIDTH (APPEND_BITS)
  ) u_append (
    .clk       (gated_clk),
    .rst       (rst),
    .push      (deal_valid),
    .push_data ({prealloc, allocated, deal_value, deal_row}),
    // verilator lint_off PINCONNECTEMPTY
    .room      (),  // Only the room after the edge feeds accept
    // verilator lint_on PINCONNECTEMPTY
    .room_next (append_room_next),
    .valid     (append_valid),
    .data      (append_front_bits),
    .pop       (append_write)
  );

  assign append_front = append_entry_t'(append_front_bits);

  // --------------------------------------------------------------------------
  // Coalescer outputs, from the state after the edge
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      accept   <= 1'b1;
      free_low <= 1'b0;
    end else begin
      accept   <= append_room_next
               && (recycle_count_next != 6'd0
               || !fill_pointer_next[INDEX_BITS]
               || chain_length_next == 8'd1
               || successor_valid_next);
      free_low <= recycle_count_next == 6'd0
               && fill_pointer_next[INDEX_BITS]
               && chain_length_next == 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Waiter register W and product register X
  // --------------------------------------------------------------------------

  assign waiter_move = waiter_valid && (!product_valid || product_grant);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      waiter_valid  <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      waiter_valid  <= walk_in_flight || (waiter_valid && !waiter_move);
      product_valid <= waiter_move || (product_valid && !product_grant);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_in_flight) begin
      waiter_row <= store_read_data[ROW_LSB +: ROW_BITS];
    end
  end

  // The multiplier's stage register is part of W, loaded with the row
  sge_bf16_mul u_mul (
    .clk     (gated_clk),
    .load    (walk_in_flight),
    .a       (store_read_data[VALUE_LSB +: VALUE_BITS]),
    .b       (read_vector),
    .product (product)
  );

  always_ff @(posedge gated_clk) begin
    if (waiter_move) begin
      product_row   <= waiter_row;
      product_value <= product;
    end
  end

endmodule
