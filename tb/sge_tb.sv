// ============================================================================
// sge_tb.sv : self-checking top-level testbench
// ============================================================================
module sge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int STREAMS = 16;
  localparam int OUTPUTS = 4;
  localparam int PORTS   = 2;
  localparam int TAGS    = 128;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_CTRL          = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_ERROR         = 12'h010;
  localparam logic [11:0] ADDR_NZ_COUNT      = 12'h014;
  localparam logic [11:0] ADDR_PHASE_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_REQUEST_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_PRODUCT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_DROP_COUNT    = 12'h024;

  localparam logic [31:0] ID_VALUE        = 32'h5347_4501;
  localparam logic [31:0] CONFIG_FIXED    = 32'h0807_1000;
  localparam logic [31:0] STATUS_ENABLED  = 32'h2;
  localparam logic [31:0] STATUS_STOPPED  = 32'h4;
  localparam logic [31:0] STATUS_DRAINED  = 32'h5;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int STREAM_CAPACITY = 16384;
  localparam int TRACE_CAPACITY  = 131072;
  localparam int STEADY_START    = 256;
  localparam int STEADY_MINIMUM  = 8000;
  localparam int LATENCY_LIMIT   = 8;

  localparam string WORKLOAD_FOLDER = "tests/cases/workload";

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         core_clk      = 1'b0;
  logic         ctl_clk       = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         ctl_rst_n     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  logic [15:0]  st_valid      = '0;
  logic [15:0]  st_last       = '0;
  logic [511:0] st_col        = '0;
  logic [383:0] st_row        = '0;
  logic [255:0] st_value      = '0;
  logic [15:0]  st_ready;

  logic         vreq_valid;
  logic         vreq_ready    = 1'b0;
  logic [6:0]   vreq_tag;
  logic [31:0]  vreq_col;
  logic [1:0]   vrsp_valid    = '0;
  logic [1:0]   vrsp_ready;
  logic [13:0]  vrsp_tag      = '0;
  logic [31:0]  vrsp_value    = '0;

  logic [3:0]   prod_valid;
  logic [3:0]   prod_ready    = '0;
  logic [95:0]  prod_row;
  logic [127:0] prod_value;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic [2:0]   s_axi_awprot  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic [2:0]   s_axi_arprot  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  sge dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks change in one step of one process, so a control edge and its
  // core edge are one event for the design.
  real period_ns = 0.909;
  int  period_ps = 909;
  int  high_ps   = 454;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      ctl_clk  = !ctl_clk;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Random numbers and arithmetic
  // --------------------------------------------------------------------------
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] hash;
    hash = value ^ 32'h5BD1_E995;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    return hash;
  endfunction

  // BF16 by BF16 product in FP32, with the special cases taken in order.
  // A subnormal input counts as zero, also against an infinity.
  function automatic logic [31:0] bf16_product(logic [15:0] left, logic [15:0] right);
    logic        sign;
    logic [7:0]  left_exponent;
    logic [7:0]  right_exponent;
    logic [6:0]  left_fraction;
    logic [6:0]  right_fraction;
    logic        left_zero;
    logic        right_zero;
    logic [15:0] mantissa;
    logic [22:0] fraction;
    int          exponent;

    sign           = left[15] ^ right[15];
    left_exponent  = left[14:7];
    right_exponent = right[14:7];
    left_fraction  = left[6:0];
    right_fraction = right[6:0];
    left_zero      = left_exponent == 8'd0;
    right_zero     = right_exponent == 8'd0;

    if ((left_exponent == 8'hFF && left_fraction != 7'd0) || (right_exponent == 8'hFF && right_fraction != 7'd0)) begin
      return 32'h7FC0_0000;
    end
    if ((left_exponent == 8'hFF && right_zero) || (right_exponent == 8'hFF && left_zero)) begin
      return 32'h7FC0_0000;
    end
    if (left_exponent == 8'hFF || right_exponent == 8'hFF) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (left_exponent == 8'd0 || right_exponent == 8'd0) begin
      return {sign, 31'd0};
    end

    mantissa = {1'b1, left_fraction} * {1'b1, right_fraction};
    exponent = int'(left_exponent) + int'(right_exponent) - 127;
    if (mantissa[15]) begin
      exponent = exponent + 1;
      fraction = {mantissa[14:0], 8'd0};
    end else begin
      fraction = {mantissa[13:0], 9'd0};
    end

    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, exponent[7:0], fraction};
  endfunction

  // Vector element of a column
  logic [15:0] element_override [logic [31:0]];
  logic        element_workload = 1'b0;
  logic [31:0] element_salt     = 32'h0;

  function automatic logic [15:0] element_of(logic [31:0] column);
    logic [31:0] hash;
    if (element_override.exists(column)) begin
      return element_override[column];
    end
    if (element_workload) begin
      return {column[8], 8'd124 + {6'd0, column[1:0]}, column[15:9]};
    end
    hash = mix(column ^ element_salt);
    return {hash[15], 8'd112 + {3'd0, hash[12:8]}, hash[6:0]};
  endfunction

  // Nonzero value, mostly normal with a few special values
  function automatic logic [15:0] random_value();
    logic [31:0] word;
    word = random_word();
    case (word[5:0])
      6'd0:    return {word[15], 15'd0};
      6'd1:    return {word[15], 8'd0, 7'd1 + {1'b0, word[21:16]}};
      6'd2:    return {word[15], 8'hFF, 7'd0};
      6'd3:    return {word[15], 8'hFF, 7'd1 + {1'b0, word[21:16]}};
      default: return {word[15], 8'd100 + {2'd0, word[13:8]}, word[22:16]};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        last;
    logic [31:0] col;
    logic [23:0] row;
    logic [15:0] value;
  } beat_t;

  typedef struct packed {
    logic [6:0]  tag;
    logic [15:0] value;
    logic [31:0] ready_cycle;
    logic        held;
  } response_t;

  string test_name   = "";
  int    seed        = 1;
  int    cycle       = -1;
  int    cycle_limit = 100000;

  // Reset models from the pins
  logic [6:1] core_stage         = '1;
  logic [6:1] ctl_stage          = '1;
  logic       core_armed         = 1'b0;
  logic       ctl_armed          = 1'b0;
  logic       core_logic_reset   = 1'b1;
  logic       core_port_reset    = 1'b1;
  logic       core_handshake_reset = 1'b1;
  logic       ctl_logic_reset    = 1'b1;
  logic       ctl_port_reset     = 1'b1;
  logic       ctl_handshake_reset = 1'b1;
  logic [1:0] core_reset_history = '0;
  int         core_low_edges     = 0;
  int         ctl_low_edges      = 0;
  int         core_pulse_edges   = 0;
  int         ctl_pulse_edges    = 0;
  int         core_out_cycle     = -1;
  int         ctl_out_cycle      = -1;
  int         core_reset_count   = 0;
  int         ctl_reset_count    = 0;
  logic       core_pin_request   = 1'b0;
  logic       ctl_pin_request    = 1'b0;
  logic       environment_in_reset = 1'b1;
  logic       discarded_watch    = 1'b0;

  // Knobs
  int   stream_gap_percent [STREAMS];
  logic stream_paused [STREAMS];
  logic streams_go             = 1'b1;
  int   vreq_ready_percent     = 100;
  int   prod_ready_percent     = 100;
  logic [3:0] prod_blocked     = '0;
  int   response_gap_percent   = 0;
  int   response_delay_minimum = 24;
  int   response_delay_maximum = 24;
  logic response_random_port   = 1'b0;
  logic response_random_order  = 1'b0;
  logic responses_held         = 1'b0;
  logic duplicate_responses    = 1'b0;
  logic both_port_responses    = 1'b0;
  int   split_minimum          = 1024;

  // Streams
  beat_t stream_queue [STREAMS][$];
  logic  stream_presenting [STREAMS];
  int    stream_markers [STREAMS];
  logic  stream_open [STREAMS];
  int    stream_beats [STREAMS];
  int    stream_last_cycle [STREAMS];

  // Scoreboard
  int unsigned expect_count [logic [55:0]];
  int          expect_total        = 0;
  int unsigned phase_columns [logic [63:0]];
  int          request_phase       = 0;
  logic        request_started     = 1'b0;
  logic [31:0] request_last_col    = '0;
  int          request_last_count  = 0;
  logic        tag_outstanding [TAGS];
  logic [31:0] tag_column [TAGS];
  int          outstanding         = 0;
  int          nonzeros            = 0;
  int          requests            = 0;
  int          request_index       = 0;
  int          products            = 0;
  int          responses_taken     = 0;
  int          drops_expected      = 0;
  int          last_response_cycle = -1;
  int          last_drop_cycle     = -1;
  int          requests_of_column [logic [31:0]];
  int          last_beat_cycle     = -100;

  // Responder
  response_t response_queue [PORTS][$];
  logic      response_presenting [PORTS];
  response_t response_current [PORTS];

  // Previous cycle, for the hold checks
  logic        held_vreq      = 1'b0;
  logic [38:0] held_vreq_beat = '0;
  logic [3:0]  held_prod      = '0;
  logic [55:0] held_prod_beat [OUTPUTS];
  logic        held_bvalid    = 1'b0;
  logic [1:0]  held_bresp     = '0;
  logic        held_rvalid    = 1'b0;
  logic [33:0] held_rbeat     = '0;

  // Latency measurement
  logic latency_open  = 1'b0;
  int   latency_start = 0;
  int   latency_worst = 0;
  int   latency_count = 0;

  // Workload
  logic [75:0]  load_words [STREAM_CAPACITY];
  logic [287:0] trace_words [TRACE_CAPACITY];
  logic [31:0]  count_words [STREAMS];
  logic [31:0]  length_words [1];
  int           trace_length      = 0;
  logic         workload_waiting  = 1'b0;
  int           workload_start    = -1;
  real          workload_start_ns = 0.0;
  logic         workload_done     = 1'b0;
  int           nonzeros_by_cycle [$];

  // AXI master
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [7:0]  address_wait;
    logic [7:0]  data_wait;
    logic        after_reset;
    logic        check;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0]  response;
  } access_t;

  access_t     write_queue [$];
  access_t     read_queue [$];
  string       write_names [$];
  string       read_names [$];
  int          writes_queued      = 0;
  int          writes_finished    = 0;
  int          reads_queued       = 0;
  int          reads_finished     = 0;
  logic [2:0]  write_results [int];
  logic [34:0] read_results [int];

  logic        write_busy         = 1'b0;
  access_t     write_access       = '0;
  string       write_name         = "";
  logic        write_address_done = 1'b0;
  logic        write_data_done    = 1'b0;
  int          write_address_cycle = 0;
  int          write_data_cycle   = 0;
  logic        write_aborted      = 1'b0;
  int          bready_percent     = 100;

  logic        read_busy          = 1'b0;
  access_t     read_access        = '0;
  string       read_name          = "";
  logic        read_address_done  = 1'b0;
  int          read_missing_products = 0;
  int          read_open_requests    = 0;
  logic        read_streams_stopped  = 1'b0;
  int          read_beat_age         = 0;
  logic        read_enable_settled   = 1'b0;
  logic        read_enable           = 1'b0;
  int          read_address_cycle = 0;
  int          read_address_start = 0;
  int          read_returns       = 0;
  int          rready_percent     = 100;

  logic        axi_abort_window   = 1'b0;
  logic        axi_abort_now      = 1'b0;
  int          axi_idle           = 0;
  logic        enable_written     = 1'b0;
  int          enable_written_cycle = 0;

  initial begin
    for (int i = 0; i < STREAMS; i++) begin
      stream_gap_percent[i] = 0;
      stream_paused[i]      = 1'b0;
      stream_presenting[i]  = 1'b0;
      stream_markers[i]     = 0;
      stream_open[i]        = 1'b0;
      stream_beats[i]       = 0;
      stream_last_cycle[i]  = -1;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_outstanding[t] = 1'b0;
      tag_column[t]      = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      response_presenting[p] = 1'b0;
      response_current[p]    = '0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      held_prod_beat[o] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // The first failure ends the run with a non-zero exit status, which
  // $finish would leave at 0.
  logic failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    end
    failed = 1'b1;
    $fatal(1, "run failed");
  endfunction

  // --------------------------------------------------------------------------
  // Environment reset
  // --------------------------------------------------------------------------
  // The fetchers, the vector buffer and the row accumulators are reset with
  // the core. Beats presented until the core leaves reset are not counted.
  function automatic void reset_environment();
    environment_in_reset = 1'b1;
    for (int i = 0; i < STREAMS; i++) begin
      stream_queue[i].delete();
      stream_presenting[i] = 1'b0;
      stream_markers[i]    = 0;
      stream_open[i]       = 1'b0;
      stream_beats[i]      = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      response_queue[p].delete();
      response_presenting[p] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_outstanding[t] = 1'b0;
    end
    expect_count.delete();
    phase_columns.delete();
    requests_of_column.delete();
    expect_total       = 0;
    request_phase      = 0;
    request_started    = 1'b0;
    request_last_col   = '0;
    request_last_count = 0;
    outstanding        = 0;
    nonzeros           = 0;
    requests           = 0;
    request_index      = 0;
    products           = 0;
    responses_taken    = 0;
    drops_expected     = 0;
    latency_open       = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  function automatic void expect_product(logic [23:0] row, logic [31:0] value);
    logic [55:0] key;
    key = {row, value};
    if (expect_count.exists(key)) begin
      expect_count[key] = expect_count[key] + 1;
    end else begin
      expect_count[key] = 1;
    end
    expect_total = expect_total + 1;
  endfunction

  function automatic void accept_beat(int stream, beat_t beat);
    logic [63:0] key;
    stream_beats[stream]      = stream_beats[stream] + 1;
    stream_last_cycle[stream] = cycle;
    last_beat_cycle           = cycle;
    if (beat.last) begin
      stream_markers[stream] = stream_markers[stream] + 1;
      stream_open[stream]    = 1'b0;
      return;
    end
    key = {32'(stream_markers[stream]), beat.col};
    if (phase_columns.exists(key)) begin
      phase_columns[key] = phase_columns[key] + 1;
    end else begin
      phase_columns[key] = 1;
    end
    stream_open[stream] = 1'b1;
    nonzeros            = nonzeros + 1;
    if (workload_start >= 0 && cycle - workload_start < nonzeros_by_cycle.size()) begin
      nonzeros_by_cycle[cycle - workload_start] = nonzeros_by_cycle[cycle - workload_start] + 1;
    end
    expect_product(beat.row, bf16_product(beat.value, element_of(beat.col)));
  endfunction

  function automatic void take_product(int output_index, logic [23:0] row, logic [31:0] value);
    logic [55:0] key;
    string       hint;
    if (row[1:0] != 2'(output_index)) begin
      fail($sformatf("product of row %06h left on output %0d, expected output %0d", row, output_index, row[1:0]));
    end
    key = {row, value};
    if (!expect_count.exists(key)) begin
      hint = "";
      foreach (expect_count[probe]) begin
        if (probe[55:32] == row) begin
          hint = $sformatf(", expected value %08h for that row", probe[31:0]);
        end
      end
      fail($sformatf("product row %06h value %08h on output %0d matches no accepted nonzero%s", row, value, output_index, hint));
      return;
    end
    if (expect_count[key] == 1) begin
      expect_count.delete(key);
    end else begin
      expect_count[key] = expect_count[key] - 1;
    end
    expect_total = expect_total - 1;
    products     = products + 1;
    if (latency_open) begin
      latency_open  = 1'b0;
      latency_count = latency_count + 1;
      if (cycle - latency_start > latency_worst) begin
        latency_worst = cycle - latency_start;
      end
    end
  endfunction

  // Requests follow the merged order: the distinct columns of each phase,
  // ascending. A requested column leaves the table, so the first entry is
  // always the next one due. A column repeats only when it is long enough to
  // be split.
  function automatic void check_request_order(logic [31:0] column);
    logic [63:0] probe;
    logic        found;
    logic        complete;
    for (int guard = 0; guard < 100000; guard++) begin
      found = phase_columns.first(probe) != 0;
      found = found && probe[63:32] == 32'(request_phase);
      if (found && probe[31:0] == column) begin
        if (request_started && column == request_last_col) begin
          request_last_count = request_last_count + phase_columns[probe];
        end else begin
          request_last_count = phase_columns[probe];
        end
        phase_columns.delete(probe);
        request_started  = 1'b1;
        request_last_col = column;
        return;
      end
      if (request_started && column == request_last_col) begin
        if (request_last_count > split_minimum) begin
          return;
        end
        fail($sformatf("column %08h requested twice in phase %0d with %0d nonzeros", column, request_phase,
                       request_last_count));
        return;
      end
      complete = 1'b1;
      for (int i = 0; i < STREAMS; i++) begin
        if (stream_markers[i] <= request_phase) begin
          complete = 1'b0;
        end
      end
      if (found || !complete) begin
        fail($sformatf("request for column %08h in phase %0d, expected %s", column, request_phase,
                       found ? $sformatf("column %08h", probe[31:0]) : "no request yet"));
        return;
      end
      request_phase   = request_phase + 1;
      request_started = 1'b0;
    end
    fail("request order check did not settle");
  endfunction

  function automatic void take_request(logic [6:0] tag, logic [31:0] column);
    response_t response;
    int        port;
    if (tag_outstanding[tag]) begin
      fail($sformatf("tag %0d reused while outstanding (column %08h, new column %08h)", tag, tag_column[tag], column));
    end
    check_request_order(column);
    tag_outstanding[tag] = 1'b1;
    tag_column[tag]      = column;
    outstanding          = outstanding + 1;
    requests             = requests + 1;
    if (requests_of_column.exists(column)) begin
      requests_of_column[column] = requests_of_column[column] + 1;
    end else begin
      requests_of_column[column] = 1;
    end

    response.tag         = tag;
    response.value       = element_of(column);
    response.ready_cycle = 32'(cycle + response_delay_minimum + random_below(response_delay_maximum - response_delay_minimum + 1));
    response.held        = responses_held;
    port                 = response_random_port ? random_below(PORTS) : request_index % PORTS;
    request_index        = request_index + 1;
    response_queue[port].push_back(response);
    if (both_port_responses) begin
      response_queue[1 - port].push_back(response);
    end
  endfunction

  function automatic void take_response(int port, response_t response);
    response_t duplicate;
    if (tag_outstanding[response.tag]) begin
      tag_outstanding[response.tag] = 1'b0;
      outstanding                   = outstanding - 1;
      responses_taken               = responses_taken + 1;
      last_response_cycle           = cycle;
      latency_open                  = 1'b1;
      latency_start                 = cycle;
      if (duplicate_responses) begin
        duplicate             = response;
        duplicate.ready_cycle = 32'(cycle + 1);
        duplicate.held        = 1'b0;
        response_queue[1 - port].push_front(duplicate);
      end
    end else begin
      drops_expected  = drops_expected + 1;
      last_drop_cycle = cycle;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle process
  // --------------------------------------------------------------------------
  // Every input changes at the falling core edge and every output is read
  // there, so a handshake at the next rising edge is known half a cycle early.
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    update_reset_models();
    check_reset_outputs();
    check_output_holds();
    if (workload_waiting || workload_start >= 0) begin
      workload_cycle();
    end
    drive_streams();
    drive_responses();
    drive_readies();
    take_core_transfers();
    if (ctl_clk) begin
      drive_axi();
    end
    apply_reset_pins();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog, run still going after %0d cycles", cycle_limit));
    end
  end

  // The handshake registers take the port reset at the edge that ends its
  // cycle, so they hold their reset value one cycle behind it. A low pin is
  // counted in the rising edges that sample it.
  function automatic void update_reset_models();
    logic was_reset;
    was_reset            = core_logic_reset;
    core_handshake_reset = core_port_reset;
    core_stage           = {core_stage[5:1], core_rst_n};
    core_logic_reset     = !core_stage[4];
    core_port_reset      = !(core_stage[3] && core_stage[4] && core_stage[5]);
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
    end else if (core_low_edges > 0) begin
      core_pulse_edges = core_low_edges;
      core_low_edges   = 0;
    end
    if (core_stage == 6'd0) begin
      core_armed = 1'b1;
    end
    if (core_armed && was_reset && !core_logic_reset) begin
      core_out_cycle       = cycle;
      core_reset_count     = core_reset_count + 1;
      environment_in_reset = 1'b0;
    end
    core_reset_history = {core_reset_history[0], core_armed && core_logic_reset};

    if (ctl_clk) begin
      was_reset           = ctl_logic_reset;
      ctl_handshake_reset = ctl_port_reset;
      ctl_stage           = {ctl_stage[5:1], ctl_rst_n};
      ctl_logic_reset     = !ctl_stage[4];
      ctl_port_reset      = !(ctl_stage[3] && ctl_stage[4] && ctl_stage[5]);
      if (!ctl_rst_n) begin
        ctl_low_edges = ctl_low_edges + 1;
      end else if (ctl_low_edges > 0) begin
        ctl_pulse_edges = ctl_low_edges;
        ctl_low_edges   = 0;
      end
      if (ctl_stage == 6'd0) begin
        ctl_armed = 1'b1;
      end
      if (ctl_armed && was_reset && !ctl_logic_reset) begin
        ctl_out_cycle   = cycle;
        ctl_reset_count = ctl_reset_count + 1;
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    // Work that a core reset discarded
    if (discarded_watch && vreq_valid) begin
      fail($sformatf("request tag %0d column %08h of the work a core reset discarded", vreq_tag, vreq_col));
    end
    if (discarded_watch && prod_valid != '0) begin
      fail($sformatf("product on outputs %b of the work a core reset discarded", prod_valid));
    end

    // Readies and valids are low from the logic's first reset cycle to two
    // cycles after its last
    if (core_armed && core_handshake_reset) begin
      if (st_ready != '0) begin
        fail($sformatf("st_ready %04h while the core handshakes are in reset", st_ready));
      end
      if (vrsp_ready != '0) begin
        fail($sformatf("vrsp_ready %b while the core handshakes are in reset", vrsp_ready));
      end
      if (vreq_valid) begin
        fail("vreq_valid while the core handshakes are in reset");
      end
      if (prod_valid != '0) begin
        fail($sformatf("prod_valid %b while the core handshakes are in reset", prod_valid));
      end
    end
    if (ctl_clk && ctl_armed && ctl_handshake_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI ready or response valid while the control handshakes are in reset (aw %b w %b ar %b b %b r %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  endfunction

  // A beat offered by the block stays until it is taken
  function automatic void check_output_holds();
    if (!core_armed || core_port_reset || core_logic_reset) begin
      held_vreq = 1'b0;
      held_prod = '0;
      return;
    end
    if (held_vreq && (!vreq_valid || {vreq_tag, vreq_col} != held_vreq_beat)) begin
      fail($sformatf("vector request tag %0d column %08h withdrawn before it was taken", held_vreq_beat[38:32],
                     held_vreq_beat[31:0]));
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if (held_prod[o] && (!prod_valid[o] || {prod_row[24*o +: 24], prod_value[32*o +: 32]} != held_prod_beat[o])) begin
        fail($sformatf("product on output %0d changed before it was taken", o));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stream, response and product drivers
  // --------------------------------------------------------------------------
  function automatic void drive_streams();
    beat_t beat;
    for (int i = 0; i < STREAMS; i++) begin
      if (!stream_presenting[i] && core_armed && streams_go && !stream_paused[i] && stream_queue[i].size() > 0) begin
        if (!chance(stream_gap_percent[i])) begin
          stream_presenting[i] = 1'b1;
        end
      end
      beat                 = stream_presenting[i] ? stream_queue[i][0] : '0;
      st_valid[i]          = stream_presenting[i];
      st_last[i]           = beat.last;
      st_col[32*i +: 32]   = beat.col;
      st_row[24*i +: 24]   = beat.row;
      st_value[16*i +: 16] = beat.value;
    end
  endfunction

  function automatic void drive_responses();
    int candidates [$];
    int pick;
    for (int p = 0; p < PORTS; p++) begin
      if (environment_in_reset) begin
        response_presenting[p] = 1'b0;
        vrsp_valid[p]          = core_armed && core_logic_reset;
        vrsp_tag[7*p +: 7]     = 7'(random_word());
        vrsp_value[16*p +: 16] = 16'(random_word());
        continue;
      end
      if (!response_presenting[p]) begin
        candidates.delete();
        for (int n = 0; n < response_queue[p].size(); n++) begin
          if (response_queue[p][n].held) begin
            continue;
          end
          if (int'(response_queue[p][n].ready_cycle) <= cycle) begin
            candidates.push_back(n);
          end
          if (!response_random_order) begin
            break;
          end
        end
        if (candidates.size() > 0 && !chance(response_gap_percent)) begin
          pick                   = candidates[random_below(candidates.size())];
          response_current[p]    = response_queue[p][pick];
          response_presenting[p] = 1'b1;
          response_queue[p].delete(pick);
        end
      end
      vrsp_valid[p]          = response_presenting[p];
      vrsp_tag[7*p +: 7]     = response_presenting[p] ? response_current[p].tag : '0;
      vrsp_value[16*p +: 16] = response_presenting[p] ? response_current[p].value : '0;
    end
  endfunction

  // A reset environment takes nothing until the core is in reset too, so the
  // block enters reset with its queues full. In reset the readies are high,
  // and any valid from the block would be taken.
  function automatic void drive_readies();
    logic forced;
    forced     = environment_in_reset && core_logic_reset;
    vreq_ready = environment_in_reset ? forced : chance(vreq_ready_percent);
    for (int o = 0; o < OUTPUTS; o++) begin
      prod_ready[o] = environment_in_reset ? forced : chance(prod_ready_percent) && !prod_blocked[o];
    end
  endfunction

  function automatic void take_core_transfers();
    logic in_reset;
    logic any;
    in_reset = core_armed && core_logic_reset;
    any      = ((st_valid & st_ready) != '0) || (vreq_valid && vreq_ready) || ((vrsp_valid & vrsp_ready) != '0)
               || ((prod_valid & prod_ready) != '0);
    if (in_reset && any) begin
      fail($sformatf("handshake while the core is in reset (st %04h, vreq %b, vrsp %b, prod %b)", st_valid & st_ready,
                     vreq_valid && vreq_ready, vrsp_valid & vrsp_ready, prod_valid & prod_ready));
    end

    for (int i = 0; i < STREAMS; i++) begin
      if (st_valid[i] && st_ready[i] && !environment_in_reset) begin
        accept_beat(i, stream_queue[i].pop_front());
        stream_presenting[i] = 1'b0;
      end
    end

    held_vreq      = vreq_valid && !vreq_ready;
    held_vreq_beat = {vreq_tag, vreq_col};
    if (vreq_valid && vreq_ready && !environment_in_reset) begin
      take_request(vreq_tag, vreq_col);
    end

    for (int p = 0; p < PORTS; p++) begin
      if (vrsp_valid[p] && vrsp_ready[p] && !environment_in_reset) begin
        take_response(p, response_current[p]);
        response_presenting[p] = 1'b0;
      end
    end

    for (int o = 0; o < OUTPUTS; o++) begin
      held_prod[o]      = prod_valid[o] && !prod_ready[o];
      held_prod_beat[o] = {prod_row[24*o +: 24], prod_value[32*o +: 32]};
      if (prod_valid[o] && prod_ready[o] && !environment_in_reset) begin
        take_product(o, prod_row[24*o +: 24], prod_value[32*o +: 32]);
      end
    end
  endfunction

  function automatic void apply_reset_pins();
    if (core_pin_request != core_rst_n) begin
      core_rst_n = core_pin_request;
      if (!core_pin_request && core_armed) begin
        reset_environment();
      end
    end
    if (ctl_clk && ctl_pin_request != ctl_rst_n) begin
      ctl_rst_n = ctl_pin_request;
      if (!ctl_pin_request && ctl_armed) begin
        axi_abort_window = 1'b1;
        axi_abort_now    = 1'b1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------
  // Runs in the first core cycle of each control cycle, so its inputs change
  // with the control clock's phase.
  function automatic void finish_write(logic aborted);
    if (!aborted && write_access.check && s_axi_bresp !== write_access.response) begin
      fail($sformatf("%s: write of %03h answered %b, expected %b", write_name, write_access.address, s_axi_bresp,
                     write_access.response));
    end
    if (!aborted && write_access.address == ADDR_CTRL && write_access.strobe[0] && s_axi_bresp == RESP_OKAY) begin
      enable_written       = write_access.data[0];
      enable_written_cycle = cycle;
    end
    write_results[writes_finished] = {aborted, s_axi_bresp};
    writes_finished                = writes_finished + 1;
    write_busy                     = 1'b0;
  endfunction

  function automatic void finish_read(logic aborted);
    if (!aborted && read_access.check) begin
      if (s_axi_rresp !== read_access.response) begin
        fail($sformatf("%s: read of %03h answered %b, expected %b", read_name, read_access.address, s_axi_rresp,
                       read_access.response));
      end
      if ((s_axi_rdata & read_access.mask) !== (read_access.expected & read_access.mask)) begin
        fail($sformatf("%s: %03h reads %08h, expected %08h", read_name, read_access.address, s_axi_rdata,
                       read_access.expected));
      end
    end
    // STATUS against its definitions and against the bench at the sampling edge
    if (!aborted && read_access.address == ADDR_STATUS && s_axi_rresp == RESP_OKAY) begin
      if (s_axi_rdata[0] && (read_missing_products != 0 || read_open_requests != 0)) begin
        fail($sformatf("STATUS shows DRAINED with %0d products to come and %0d requests unanswered", read_missing_products,
                       read_open_requests));
      end
      if (s_axi_rdata[0] && !s_axi_rdata[2]) fail("STATUS shows DRAINED without STOPPED");

      // A beat taken at edge t is inside the block until edge t + 5 at least
      if (s_axi_rdata[0] && read_beat_age <= 4) begin
        fail($sformatf("STATUS shows DRAINED %0d edges after a beat was taken", read_beat_age));
      end
      if (s_axi_rdata[2] && s_axi_rdata[1]) fail("STATUS shows STOPPED with ENABLED");
      if (s_axi_rdata[2] && !read_streams_stopped) fail("STATUS shows STOPPED while a stream is inside a phase");
      if (read_enable_settled && s_axi_rdata[1] != read_enable) begin
        fail($sformatf("STATUS shows ENABLED %b, CTRL.ENABLE was written %b", s_axi_rdata[1], read_enable));
      end
      if (s_axi_rdata[31:3] != '0) fail($sformatf("STATUS reads %08h, with bits above 2 set", s_axi_rdata));
    end
    read_results[reads_finished] = {aborted, s_axi_rresp, s_axi_rdata};
    reads_finished               = reads_finished + 1;
    read_busy                    = 1'b0;
  endfunction

  function automatic void drive_axi();
    logic address_accept;
    logic data_accept;
    logic response_accept;
    logic read_accept;
    logic data_return;
    logic core_window;

    // A control reset cuts short what is under way
    if (axi_abort_now) begin
      axi_abort_now = 1'b0;
      write_aborted = write_busy;
      if (write_busy) begin
        finish_write(1'b1);
      end
      if (read_busy) begin
        finish_read(1'b1);
      end
    end
    if (axi_abort_window && ctl_logic_reset) begin
      axi_abort_window = 1'b0;
    end
    if (axi_abort_window) begin
      enable_written       = 1'b0;
      enable_written_cycle = cycle;
    end

    // An idle slave, well clear of any reset, is ready on every channel
    if (write_busy || read_busy || core_stage != '1 || ctl_stage != '1 || !ctl_armed) begin
      axi_idle = 0;
    end else begin
      axi_idle = axi_idle + 1;
    end
    if (axi_idle >= 3 && !(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      fail("an idle AXI slave is not ready");
    end

    // Response checks
    if (ctl_armed && !ctl_logic_reset) begin
      if (s_axi_bvalid && (s_axi_awready || s_axi_wready)) begin
        fail("awready or wready high while a write response waits");
      end
      if (s_axi_rvalid && s_axi_arready) begin
        fail("arready high while a read response waits");
      end
      if (held_bvalid && (!s_axi_bvalid || s_axi_bresp != held_bresp)) begin
        fail("write response withdrawn before it was taken");
      end
      if (held_rvalid && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_rbeat)) begin
        fail("read response changed before it was taken");
      end
      if (!axi_abort_window && s_axi_bvalid && !(write_busy && write_address_done && write_data_done)) begin
        fail("write response without an accepted write");
      end
      if (!axi_abort_window && s_axi_rvalid && !(read_busy && read_address_done)) begin
        fail("read response without an accepted read");
      end
    end

    // Next accesses
    if (!write_busy && !axi_abort_window && write_queue.size() > 0) begin
      write_access       = write_queue.pop_front();
      write_name         = write_names.pop_front();
      write_address_done = 1'b0;
      write_data_done    = 1'b0;
      write_busy         = 1'b1;
    end
    if (!read_busy && !axi_abort_window && read_queue.size() > 0) begin
      read_access       = read_queue.pop_front();
      read_name         = read_names.pop_front();
      read_address_done = 1'b0;
      read_busy         = 1'b1;
    end

    // Address, data and response channels
    if (!write_busy || write_address_done) begin
      s_axi_awvalid = 1'b0;
    end else if (!s_axi_awvalid) begin
      if (write_access.address_wait > 0) begin
        write_access.address_wait = write_access.address_wait - 1;
      end else if (!(write_access.after_reset && ctl_logic_reset)) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = write_access.address;
      end
    end
    if (!write_busy || write_data_done) begin
      s_axi_wvalid = 1'b0;
    end else if (!s_axi_wvalid) begin
      if (write_access.data_wait > 0) begin
        write_access.data_wait = write_access.data_wait - 1;
      end else if (!(write_access.after_reset && ctl_logic_reset)) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = write_access.data;
        s_axi_wstrb  = write_access.strobe;
      end
    end
    s_axi_bready = axi_abort_window || (write_busy && chance(bready_percent));

    if (!read_busy || read_address_done) begin
      s_axi_arvalid = 1'b0;
    end else if (!s_axi_arvalid) begin
      if (read_access.address_wait > 0) begin
        read_access.address_wait = read_access.address_wait - 1;
      end else if (!(read_access.after_reset && ctl_logic_reset)) begin
        s_axi_arvalid      = 1'b1;
        s_axi_araddr       = read_access.address;
        read_address_start = cycle;
      end
    end
    s_axi_rready = axi_abort_window || (read_busy && chance(rready_percent));

    // Handshakes at the next control edge
    address_accept  = s_axi_awvalid && s_axi_awready;
    data_accept     = s_axi_wvalid && s_axi_wready;
    response_accept = s_axi_bvalid && s_axi_bready;
    read_accept     = s_axi_arvalid && s_axi_arready;
    data_return     = s_axi_rvalid && s_axi_rready;

    if (ctl_armed && ctl_logic_reset && (address_accept || data_accept || response_accept || read_accept || data_return)) begin
      fail("AXI handshake while the control domain is in reset");
    end
    core_window = core_armed && (core_reset_history != '0 || !core_stage[2]);
    if (core_window && (address_accept || data_accept || read_accept)) begin
      fail("AXI address or write data accepted during a core reset or within one control cycle after it");
    end

    held_bvalid = s_axi_bvalid && !s_axi_bready && !ctl_logic_reset;
    held_bresp  = s_axi_bresp;
    held_rvalid = s_axi_rvalid && !s_axi_rready && !ctl_logic_reset;
    held_rbeat  = {s_axi_rresp, s_axi_rdata};

    if (response_accept && write_busy && !axi_abort_window) begin
      finish_write(1'b0);
    end
    if (data_return) begin
      read_returns = read_returns + 1;
    end
    if (data_return && read_busy && !axi_abort_window) begin
      finish_read(1'b0);
    end
    if (address_accept) begin
      write_address_done  = 1'b1;
      write_address_cycle = cycle;
    end
    if (data_accept) begin
      write_data_done  = 1'b1;
      write_data_cycle = cycle;
    end
    if (read_accept) begin
      read_address_done    = 1'b1;
      read_address_cycle   = cycle;
      read_missing_products = expect_total;
      read_open_requests    = outstanding;
      read_streams_stopped  = streams_at_boundary();
      read_beat_age         = cycle + 1 - last_beat_cycle;
      read_enable_settled   = cycle - enable_written_cycle > 16 && !axi_abort_window && ctl_stage == '1 && core_stage == '1;
      read_enable           = enable_written;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Accesses are queued and carried out in order, one write and one read at
  // a time. The queue functions return a ticket to wait on.
  function automatic int queue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                     logic [1:0] response = RESP_OKAY, string name = "register write",
                                     int address_wait = 0, int data_wait = 0, logic after_reset = 1'b0);
    access_t access;
    access              = '0;
    access.address      = address;
    access.data         = data;
    access.strobe       = strobe;
    access.address_wait = 8'(address_wait);
    access.data_wait    = 8'(data_wait);
    access.after_reset  = after_reset;
    access.check        = 1'b1;
    access.response     = response;
    write_queue.push_back(access);
    write_names.push_back(name);
    writes_queued = writes_queued + 1;
    return writes_queued - 1;
  endfunction

  function automatic int queue_read(logic [11:0] address, logic [31:0] expected = '0, logic [31:0] mask = '0,
                                    logic [1:0] response = RESP_OKAY, string name = "register read",
                                    int address_wait = 0, logic after_reset = 1'b0);
    access_t access;
    access              = '0;
    access.address      = address;
    access.address_wait = 8'(address_wait);
    access.after_reset  = after_reset;
    access.check        = 1'b1;
    access.expected     = expected;
    access.mask         = mask;
    access.response     = response;
    read_queue.push_back(access);
    read_names.push_back(name);
    reads_queued = reads_queued + 1;
    return reads_queued - 1;
  endfunction

  task automatic wait_write(int ticket);
    int start;
    start = cycle;
    while (writes_finished <= ticket) begin
      @(posedge core_clk);
      if (cycle - start > 4000) fail("AXI write got no response");
    end
  endtask

  task automatic wait_read(int ticket);
    int start;
    start = cycle;
    while (reads_finished <= ticket) begin
      @(posedge core_clk);
      if (cycle - start > 4000) fail("AXI read got no data");
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    wait_write(queue_write(address, data));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    wait_read(queue_read(address, expected, '1, RESP_OKAY, name));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = queue_read(address);
    wait_read(ticket);
    data = read_results[ticket][31:0];
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  // From here on loops are kept rolled. Verilator inlines every task and
  // function into its caller, and unrolled loops there multiply the
  // generated code of each run many times over.
  task automatic bring_up(logic enable);
    int guard;
    core_pin_request = 1'b0;
    ctl_pin_request  = 1'b0;
    wait_cycles(12);
    core_pin_request = 1'b1;
    ctl_pin_request  = 1'b1;
    guard            = 0;
    while (core_out_cycle < 0 || ctl_out_cycle < 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100) fail("the bench's reset model never left reset");
    end
    wait_cycles(4);
    if (enable) begin
      reg_write(ADDR_CTRL, 32'h1);
    end
  endtask

  function automatic logic streams_empty();
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      if (stream_queue[i].size() > 0 || stream_presenting[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int pending_responses();
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      count = count + response_queue[p].size() + int'(response_presenting[p]);
    end
    return count;
  endfunction

  // Every queued beat taken, every request answered, every product out
  task automatic wait_quiet(int limit, string what);
    int guard;
    int calm;
    guard = 0;
    calm  = 0;
    while (calm < 20) begin
      @(posedge core_clk);
      if (streams_empty() && expect_total == 0 && outstanding == 0 && pending_responses() == 0 && !vreq_valid
          && prod_valid == '0) begin
        calm++;
      end else begin
        calm = 0;
      end
      guard++;
      if (guard > limit) begin
        fail($sformatf("%s did not complete: %0d products missing, %0d requests unanswered, %0d responses queued, streams %s",
                       what, expect_total, outstanding, pending_responses(), streams_empty() ? "empty" : "still sending"));
      end
    end
    if (vrsp_ready != '1) fail($sformatf("%s: vrsp_ready %b in a quiet block", what, vrsp_ready));
    if (enable_written && st_ready != '1) fail($sformatf("%s: st_ready %04h in a quiet enabled block", what, st_ready));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    int          start;
    start = cycle;
    reg_read(ADDR_STATUS, data);
    while ((data & mask) != value) begin
      if (cycle - start > limit) begin
        fail($sformatf("STATUS stays %08h waiting for %s", data, what));
      end
      reg_read(ADDR_STATUS, data);
    end
  endtask

  function automatic int phases_done();
    int least;
    least = stream_markers[0];
    /*verilator unroll_disable*/
    for (int i = 1; i < STREAMS; i++) begin
      if (stream_markers[i] < least) begin
        least = stream_markers[i];
      end
    end
    return least;
  endfunction

  task automatic check_counters(string what);
    reg_expect(ADDR_NZ_COUNT, 32'(nonzeros), {what, ": NZ_COUNT"});
    reg_expect(ADDR_PHASE_COUNT, 32'(phases_done()), {what, ": PHASE_COUNT"});
    reg_expect(ADDR_REQUEST_COUNT, 32'(requests), {what, ": REQUEST_COUNT"});
    reg_expect(ADDR_PRODUCT_COUNT, 32'(products), {what, ": PRODUCT_COUNT"});
    reg_expect(ADDR_DROP_COUNT, 32'(drops_expected), {what, ": DROP_COUNT"});
  endtask

  // Responses held back settle once no request has left for a while
  task automatic wait_requests_settle(int at_least, int limit, string what);
    int guard;
    int quiet;
    int last;
    guard = 0;
    quiet = 0;
    last  = requests;
    while (quiet < 150 || requests < at_least) begin
      @(posedge core_clk);
      quiet = requests == last ? quiet + 1 : 0;
      last  = requests;
      guard++;
      if (guard > limit) fail($sformatf("%s: requests did not settle with the responses held back", what));
    end
  endtask

  function automatic void release_held(int spread);
    responses_held = 1'b0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < response_queue[p].size(); n++) begin
        response_queue[p][n].held        = 1'b0;
        response_queue[p][n].ready_cycle = 32'(cycle + random_below(spread));
      end
    end
  endfunction

  // In a quiet block every waiter index and every tag is free. A column
  // longer than the pool then fills each slice up to its last free pair of
  // entries, so its first tag holds exactly SLICES x 255 waiters. After that
  // every one of the 128 tags must be handed out with the responses held.
  int          census_count = 0;
  logic [31:0] census_base  = 32'h7000_0000;

  task automatic census(string what);
    logic [31:0] data;
    int          slices;
    int          saved_split;
    int          first_products;
    int          first_requests;
    int          stable;
    int          last;
    reg_read(ADDR_CONFIG, data);
    slices         = int'(data[7:0]);
    saved_split    = split_minimum;
    split_minimum  = 900;
    responses_held = 1'b1;
    first_products = products;
    first_requests = requests;
    census_count   = census_count + 1;
    add_column(census_base + 32'(census_count), 1300);
    add_markers();
    wait_requests_settle(first_requests + 1, 6000, what);
    if (requests != first_requests + 1) begin
      fail($sformatf("%s: %0d requests for a column longer than the pool, expected 1 before its first response",
                     what, requests - first_requests));
    end
    release_held(1);
    responses_held = 1'b1;
    stable = 0;
    last   = products;
    while (stable < 100) begin
      @(posedge core_clk);
      stable = products == last ? stable + 1 : 0;
      last   = products;
    end
    if (products - first_products != slices * 255) begin
      fail($sformatf("%s: the first tag of a column longer than the pool gave %0d products, expected %0d", what,
                     products - first_products, slices * 255));
    end
    release_held(8);
    wait_quiet(20000, {what, ": rest of the long column"});

    responses_held = 1'b1;
    census_count   = census_count + 1;
    /*verilator unroll_disable*/
    for (int c = 0; c < TAGS + 6; c++) begin
      add_beat(c % STREAMS, 1'b0, census_base + 32'h100 * 32'(census_count) + 32'(c), 24'(random_word()), random_value());
    end
    add_markers();
    wait_requests_settle(requests + TAGS, 6000, what);
    if (outstanding != TAGS) fail($sformatf("%s: %0d tags handed out with the responses held, expected %0d", what, outstanding, TAGS));
    release_held(16);
    wait_quiet(20000, {what, ": release of every tag"});
    split_minimum = saved_split;
  endtask

  // In a quiet block every index of every slice is free. A column of
  // SLICES x 255 nonzeros takes all of them but prealloc, and its walk leaves
  // 32 in the recycle queue and 223 on the chain. A column of SLICES x 254
  // then drains the chain to exactly one entry, which is handed out without
  // a chain read, and its walk joins 222 entries onto that one. The census
  // that follows takes the whole chain again.
  task automatic chain_single_entry(string what);
    logic [31:0] data;
    int          slices;
    int          saved_split;
    int          first_requests;
    reg_read(ADDR_CONFIG, data);
    slices         = int'(data[7:0]);
    saved_split    = split_minimum;
    split_minimum  = 2000;
    responses_held = 1'b1;

    // Every index but prealloc in one list
    first_requests = requests;
    add_column(32'h8C00_0000, slices * 255);
    add_markers();
    wait_requests_settle(first_requests + 1, 6000, what);
    if (requests != first_requests + 1) begin
      fail($sformatf("%s: a column of %0d nonzeros took %0d tags", what, slices * 255, requests - first_requests));
    end
    release_held(1);
    wait_quiet(6000, {what, ": walk of a list holding the whole pool"});

    // The chain down to one entry, then a long join onto it
    responses_held = 1'b1;
    first_requests = requests;
    add_column(32'h8C00_0001, slices * 254);
    add_markers();
    wait_requests_settle(first_requests + 1, 6000, what);
    if (requests != first_requests + 1) begin
      fail($sformatf("%s: a column of %0d nonzeros took %0d tags", what, slices * 254, requests - first_requests));
    end
    release_held(1);
    wait_quiet(6000, {what, ": walk onto a chain of one entry"});
    split_minimum = saved_split;
    census({what, " after a chain of one entry"});
  endtask

  // Clear ENABLE, wait for DRAINED and check the counters
  task automatic stop_and_check(string what);
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h7, STATUS_DRAINED, 3000, "DRAINED after ENABLE was cleared");
    if (st_ready != '0) fail($sformatf("%s: st_ready %04h with every stream stopped", what, st_ready));
    check_counters(what);
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  function automatic void add_beat(int stream, logic last, logic [31:0] column, logic [23:0] row, logic [15:0] value);
    beat_t beat;
    beat.last  = last;
    beat.col   = column;
    beat.row   = row;
    beat.value = value;
    stream_queue[stream].push_back(beat);
  endfunction

  // Marker fields carry junk, which the block must ignore
  function automatic void add_marker(int stream);
    add_beat(stream, 1'b1, random_word(), 24'(random_word()), 16'(random_word()));
  endfunction

  function automatic void add_markers();
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      add_marker(i);
    end
  endfunction

  // One phase on every stream, columns shared between streams. A hot column
  // in the middle of the span takes up to hot_most nonzeros from each stream.
  // Most phases sit high in the column range, and a few streams start far
  // above the others, so every column bit is seen set and clear.
  function automatic void add_random_phase(int most, int span, int empty_percent, int hot_most = 0);
    logic [31:0] base;
    logic [31:0] hot;
    logic [31:0] column;
    logic        hot_done;
    int          count;
    base = random_word() % 32'(4 * span);
    if (chance(75)) begin
      base = base + (random_word() & 32'hFFFF_F000);
      if (base[31:28] == 4'hF) base[28] = 1'b0;
    end
    hot = base + 32'(span);
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      count    = chance(empty_percent) ? 0 : random_below(most + 1);
      column   = base + random_word() % 8;
      hot_done = hot_most == 0;
      if (chance(25)) column = column + (random_word() & 32'h0FFF_F000);
      /*verilator unroll_disable*/
      for (int n = 0; n < count; n++) begin
        if (chance(70)) begin
          column = column + 1 + random_word() % 32'(span / 4 + 1);
        end
        if (!hot_done && column >= hot) begin
          /*verilator unroll_disable*/
          for (int k = random_below(hot_most + 1); k > 0; k--) begin
            add_beat(i, 1'b0, hot, 24'(random_word()), random_value());
          end
          hot_done = 1'b1;
        end
        add_beat(i, 1'b0, column, 24'(random_word()), random_value());
      end
      add_marker(i);
    end
  endfunction

  function automatic void add_column(logic [31:0] column, int count);
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      add_beat(n % STREAMS, 1'b0, column, 24'(random_word()), random_value());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------
  function automatic logic file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // A missing file fails the run before anything is read
  task automatic load_workload(output logic loaded);
    string names [$];
    string name;
    int    total;
    loaded = 1'b0;
    names.push_back({WORKLOAD_FOLDER, "/counts.hex"});
    names.push_back({WORKLOAD_FOLDER, "/length.hex"});
    names.push_back({WORKLOAD_FOLDER, "/trace.hex"});
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      names.push_back($sformatf("%s/stream_%02d.hex", WORKLOAD_FOLDER, i));
    end
    foreach (names[n]) begin
      if (!file_exists(names[n])) begin
        fail({"workload file ", names[n], " is missing"});
        return;
      end
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      count_words[i] = '1;
    end
    length_words[0] = '1;
    $readmemh({WORKLOAD_FOLDER, "/counts.hex"}, count_words);
    $readmemh({WORKLOAD_FOLDER, "/length.hex"}, length_words);
    trace_length = int'(length_words[0]);
    if (length_words[0] == '1 || trace_length <= 0 || trace_length > TRACE_CAPACITY) begin
      fail($sformatf("workload length %08h is unreadable or over %0d", length_words[0], TRACE_CAPACITY));
      return;
    end
    $readmemh({WORKLOAD_FOLDER, "/trace.hex"}, trace_words, 0, trace_length - 1);

    total = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      if (count_words[i] == '1 || count_words[i] > 32'(STREAM_CAPACITY)) begin
        fail($sformatf("beat count %08h of stream %0d is unreadable or over %0d", count_words[i], i, STREAM_CAPACITY));
        return;
      end
      if (count_words[i] == 0) begin
        continue;
      end
      name = $sformatf("%s/stream_%02d.hex", WORKLOAD_FOLDER, i);
      $readmemh(name, load_words, 0, int'(count_words[i]) - 1);
      /*verilator unroll_disable*/
      for (int n = 0; n < int'(count_words[i]); n++) begin
        add_beat(i, load_words[n][72], load_words[n][71:40], load_words[n][39:16], load_words[n][15:0]);
      end
      total = total + int'(count_words[i]);
    end
    $display("workload: %0d beats on %0d streams, %0d trace cycles", total, STREAMS, trace_length);
    loaded = 1'b1;
  endtask

  function automatic void compare_field(string field, int index, logic [127:0] expected, logic [127:0] seen);
    if (expected != seen) begin
      fail($sformatf("workload cycle %0d field %s%s expected %0h seen %0h", cycle - workload_start, field,
                     index >= 0 ? $sformatf("[%0d]", index) : "", expected, seen));
    end
  endfunction

  // Cycle 0 is the first cycle with every stream ready, an even number of
  // cycles after the core left reset.
  function automatic void workload_cycle();
    logic [287:0] word;
    int           offset;
    if (workload_waiting) begin
      if (core_armed && !core_logic_reset && st_ready == '1 && ((cycle - core_out_cycle) % 2 == 0)) begin
        workload_waiting  = 1'b0;
        workload_start    = cycle;
        workload_start_ns = $realtime - real'(high_ps) / 1000.0;
        streams_go        = 1'b1;
      end else begin
        return;
      end
    end
    offset = cycle - workload_start;
    if (offset >= trace_length) begin
      return;
    end
    nonzeros_by_cycle.push_back(0);
    word = trace_words[offset];
    compare_field("st_ready", -1, 128'(word[285:270]), 128'(st_ready));
    compare_field("vrsp_ready", -1, 128'(word[269:268]), 128'(vrsp_ready));
    compare_field("vreq_valid", -1, 128'(word[267]), 128'(vreq_valid));
    if (word[267]) begin
      compare_field("vreq_tag", -1, 128'(word[266:260]), 128'(vreq_tag));
      compare_field("vreq_col", -1, 128'(word[259:228]), 128'(vreq_col));
    end
    compare_field("prod_valid", -1, 128'(word[227:224]), 128'(prod_valid));
    for (int o = 0; o < OUTPUTS; o++) begin
      if (word[224 + o]) begin
        compare_field("prod_row", o, 128'(word[128 + 24*o +: 24]), 128'(prod_row[24*o +: 24]));
        compare_field("prod_value", o, 128'(word[32*o +: 32]), 128'(prod_value[32*o +: 32]));
      end
    end
    if (offset == trace_length - 1) begin
      workload_done = 1'b1;
    end
  endfunction

  task automatic run_workload();
    int   steady_end;
    int   idle_start;
    int   window;
    int   accepted;
    real  rate;
    logic loaded;
    cycle_limit            = 200000;
    element_workload       = 1'b1;
    response_delay_minimum = 24;
    response_delay_maximum = 24;
    streams_go             = 1'b0;
    load_workload(loaded);
    if (!loaded) return;
    bring_up(1'b0);
    workload_waiting = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    while (!workload_done) begin
      @(posedge core_clk);
      if (workload_waiting && cycle > 5000) fail("the streams never became ready after ENABLE was set");
    end

    if (!streams_empty()) fail("workload beats left over at the end of the trace");
    if (expect_total != 0) fail($sformatf("%0d products missing at the end of the trace", expect_total));
    if (outstanding != 0) fail($sformatf("%0d requests unanswered at the end of the trace", outstanding));

    steady_end = trace_length;
    idle_start = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      if (count_words[i] != 0 && stream_last_cycle[i] - workload_start < steady_end) begin
        steady_end = stream_last_cycle[i] - workload_start;
      end
      if (count_words[i] != 0 && stream_last_cycle[i] - workload_start + 1 > idle_start) begin
        idle_start = stream_last_cycle[i] - workload_start + 1;
      end
    end
    window   = steady_end - STEADY_START;
    accepted = 0;
    /*verilator unroll_disable*/
    for (int t = STEADY_START; t < steady_end; t++) begin
      accepted = accepted + nonzeros_by_cycle[t];
    end
    rate = window > 0 ? 1000.0 * real'(accepted) / real'(window) : 0.0;
    $display("FIGURE sustained_nz_per_kcycle %0.1f", rate);
    $display("FIGURE cycles %0d", trace_length);
    $display("FIGURE steady_start_ns %0.3f", workload_start_ns + period_ns * real'(STEADY_START));
    $display("FIGURE steady_end_ns %0.3f", workload_start_ns + period_ns * real'(steady_end));
    $display("FIGURE idle_start_ns %0.3f", workload_start_ns + period_ns * real'(idle_start));
    $display("FIGURE idle_end_ns %0.3f", workload_start_ns + period_ns * real'(trace_length));
    $display("workload: %0d nonzeros in the steady window of cycles %0d to %0d", accepted, STEADY_START, steady_end);
    if (window < STEADY_MINIMUM) begin
      fail($sformatf("steady window of %0d cycles is shorter than %0d", window, STEADY_MINIMUM));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: latency
  // --------------------------------------------------------------------------
  // Find the held response of a tag and present it alone on a given port,
  // in a cycle of a given slot phase.
  task automatic release_response(logic [6:0] tag, int port, int phase);
    response_t response;
    int        target;
    logic      found;
    found = 1'b0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS && !found; p++) begin
      for (int n = 0; n < response_queue[p].size(); n++) begin
        if (response_queue[p][n].tag == tag) begin
          response = response_queue[p][n];
          response_queue[p].delete(n);
          found = 1'b1;
          break;
        end
      end
    end
    if (!found) fail($sformatf("no held response for tag %0d", tag));
    target = cycle + 2;
    if (((target - core_out_cycle) % 2) != phase) begin
      target = target + 1;
    end
    response.held        = 1'b0;
    response.ready_cycle = 32'(target);
    response_queue[port].push_back(response);
    while (cycle < target) begin
      @(posedge core_clk);
    end
    if (last_response_cycle != target) begin
      fail($sformatf("response of tag %0d was not taken in cycle %0d as presented", tag, target));
    end
  endtask

  task automatic run_latency();
    logic [6:0] tags [$];
    int         phase;
    int         port;
    int         count;
    int         guard;
    cycle_limit    = 20000;
    responses_held = 1'b1;
    bring_up(1'b1);

    // Eight columns: single nonzeros on every output and slice, and one column
    // with waiters in every slice
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++) begin
      add_beat(n, 1'b0, 32'h100 + 32'(n), 24'h1000 + 24'(n), 16'h3F80 + 16'(n));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      add_beat(i, 1'b0, 32'h200, 24'h2000 + 24'(i), 16'h4000 + 16'(i));
    end
    /*verilator unroll_disable*/
    for (int n = 8; n < 12; n++) begin
      add_beat(n, 1'b0, 32'h300 + 32'(n), 24'h3000 + 24'(n), 16'hBF80 + 16'(n));
    end
    add_markers();

    guard = 0;
    while (outstanding < 13 || !streams_empty()) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) fail($sformatf("only %0d of 13 requests arrived", outstanding));
    end
    /*verilator unroll_disable*/
    for (int t = 0; t < TAGS; t++) begin
      if (tag_outstanding[t]) tags.push_back(7'(t));
    end
    reg_expect(ADDR_STATUS, STATUS_ENABLED, "STATUS with requests outstanding");
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h7, STATUS_STOPPED, 500, "STOPPED without DRAINED while requests are outstanding");
    reg_write(ADDR_CTRL, 32'h1);
    wait_status(32'h7, STATUS_ENABLED, 500, "ENABLED");

    count = 0;
    foreach (tags[n]) begin
      wait_cycles(60);
      port  = n % 2;
      phase = (n / 2) % 2;
      release_response(tags[n], port, phase);
      count++;
    end
    wait_cycles(60);
    wait_quiet(2000, "latency run");
    if (latency_count != count) fail($sformatf("%0d latencies measured for %0d responses", latency_count, count));
    $display("FIGURE response_latency_cycles %0d", latency_worst);
    if (latency_worst > LATENCY_LIMIT) begin
      fail($sformatf("first-product latency %0d cycles exceeds %0d", latency_worst, LATENCY_LIMIT));
    end
    stop_and_check("latency run");
  endtask

  // --------------------------------------------------------------------------
  // Run: random traffic with back-pressure
  // --------------------------------------------------------------------------
  logic polling = 1'b0;

  // Counters only grow and never pass what the bench has seen
  task automatic poll_registers();
    logic [31:0] data;
    logic [31:0] last [5];
    logic [11:0] address;
    int          index;
    int          limit;
    /*verilator unroll_disable*/
    for (int n = 0; n < 5; n++) last[n] = '0;
    while (polling) begin
      index   = random_below(6);
      address = index == 5 ? ADDR_STATUS : ADDR_NZ_COUNT + 12'(4 * index);
      reg_read(address, data);
      if (index == 5) begin
        if ((data & STATUS_ENABLED) == '0) fail($sformatf("STATUS %08h shows ENABLE low while enabled", data));
        continue;
      end
      case (index)
        0:       limit = nonzeros;
        1:       limit = phases_done();
        2:       limit = requests;
        3:       limit = products;
        default: limit = drops_expected;
      endcase
      if (data < last[index] || data > 32'(limit)) begin
        fail($sformatf("counter at %03h reads %0d after %0d, bench has seen %0d", address, data, last[index], limit));
      end
      last[index] = data;
      wait_cycles(random_below(40));
    end
  endtask

  task automatic run_random();
    int phases;
    random_state          = {32'(seed) * 32'h9E37_79B9, 32'hC2B2_AE35} ^ 64'h1;
    element_salt          = random_word();
    cycle_limit           = 60000;
    response_random_port  = 1'b1;
    response_random_order = 1'b1;
    split_minimum         = 256;
    if (seed % 2 == 1) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < STREAMS; i++) stream_gap_percent[i] = random_below(60);
      vreq_ready_percent     = 60;
      prod_ready_percent     = 55;
      response_gap_percent   = 25;
      response_delay_minimum = 1;
      response_delay_maximum = 80;
      phases                 = 14;
    end else begin
      /*verilator unroll_disable*/
      for (int i = 0; i < STREAMS; i++) stream_gap_percent[i] = random_below(15);
      vreq_ready_percent     = 90;
      prod_ready_percent     = 85;
      response_gap_percent   = 5;
      response_delay_minimum = 4;
      response_delay_maximum = 40;
      phases                 = 16;
    end
    bring_up(1'b1);

    /*verilator unroll_disable*/
    for (int n = 0; n < phases; n++) begin
      add_random_phase(n % 3 == 2 ? 4 : 28, n % 4 == 1 ? 8 : 96, 15, n % 3 == 0 ? 24 : 0);
    end
    polling = 1'b1;
    fork
      poll_registers();
    join_none

    // One stop in the middle of the traffic
    while (requests < 300) @(posedge core_clk);
    polling = 1'b0;
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h7, STATUS_DRAINED, 8000, "DRAINED in the middle of random traffic");
    check_stopped("random traffic");
    reg_write(ADDR_CTRL, 32'h1);
    polling = 1'b1;
    fork
      poll_registers();
    join_none

    wait_quiet(40000, "random traffic");
    polling = 1'b0;
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after random traffic");
    census("random traffic");
    stop_and_check("random traffic");
  endtask

  // --------------------------------------------------------------------------
  // Run: each reset alone in mid-traffic
  // --------------------------------------------------------------------------
  function automatic logic streams_at_boundary();
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      if (stream_markers[i] != stream_markers[0] || stream_open[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_stopped(string what);
    int beats;
    if (!streams_at_boundary()) begin
      fail($sformatf("%s: streams did not stop at one phase boundary (stream 0 at %0d markers)", what, stream_markers[0]));
    end
    if (expect_total != 0) fail($sformatf("%s: drained with %0d products missing", what, expect_total));
    if (outstanding != 0) fail($sformatf("%s: drained with %0d requests unanswered", what, outstanding));
    beats = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) beats = beats + stream_beats[i];
    wait_cycles(100);
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) beats = beats - stream_beats[i];
    if (beats != 0) fail($sformatf("%s: beats accepted after DRAINED", what));
  endtask

  // A pulse that one control edge samples, with a read of CONFIG held on AR
  // from the logic's reset cycle until it is accepted. The block is idle
  // with ENABLE clear.
  task automatic one_edge_control_reset();
    logic [31:0] config_value;
    int          returns;
    int          ticket;
    reg_read(ADDR_CONFIG, config_value);
    wait_cycles(8);
    returns = read_returns;

    // The pin moves half a core cycle after a control edge, so raising it
    // at the first control edge after its fall leaves that edge the only one
    // that samples it low
    ctl_pin_request = 1'b0;
    while (ctl_rst_n) @(posedge core_clk);
    @(posedge ctl_clk);
    ctl_pin_request = 1'b1;

    // The driver starts no access after a control reset until the logic is
    // in reset, so the read goes on AR in the logic's reset cycle
    ticket = queue_read(ADDR_CONFIG, config_value, '1, RESP_OKAY, "CONFIG read held through a one-edge control reset");

    wait_cycles(60);
    if (ctl_pulse_edges != 1) fail($sformatf("a control reset pulse sampled by %0d edges, expected one", ctl_pulse_edges));
    if (read_address_start >= ctl_out_cycle) fail("the CONFIG read was not on AR while the control logic was in reset");
    if (reads_finished <= ticket || read_returns - returns != 1) begin
      fail($sformatf("%0d responses to the CONFIG read held through a one-edge control reset, expected one",
                     read_returns - returns));
    end
  endtask

  // A pulse that one core edge samples, with a request waiting at vreq_ready
  // low and products waiting at prod_ready low. Nothing of that work may
  // leave the block once its handshakes have been in reset.
  task automatic one_edge_core_reset();
    int guard;

    // ENABLE set, 40 nonzeros of distinct columns
    reg_write(ADDR_CTRL, 32'h1);
    vreq_ready_percent = 100;
    prod_ready_percent = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 40; c++) begin
      add_beat(c % STREAMS, 1'b0, 32'h5100_0000 + 32'(3 * c), {22'(random_word()), 2'(c)}, random_value());
    end
    add_markers();

    // Requests stall once the first products are out
    guard = 0;
    while (requests < 16 || held_prod == '0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 3000) fail("no products waiting for the one-edge core reset");
    end

    // A request and all four outputs held
    vreq_ready_percent = 0;
    guard              = 0;
    while (!held_vreq || held_prod != '1) begin
      @(posedge core_clk);
      guard++;
      if (guard > 3000) fail($sformatf("no request and products waiting for the one-edge core reset (outputs %b)", held_prod));
    end
    wait_cycles(40);

    // One rising edge samples the pin low
    core_pin_request = 1'b0;
    wait_cycles(1);
    core_pin_request   = 1'b1;
    vreq_ready_percent = 100;
    prod_ready_percent = 100;

    // The outputs may hold the old work until the port reset acts at the
    // third edge after the pulse
    wait_cycles(3);
    discarded_watch = 1'b1;
    wait_cycles(60);
    discarded_watch = 1'b0;
    if (core_pulse_edges != 1) fail($sformatf("a core reset pulse sampled by %0d edges, expected one", core_pulse_edges));
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after a one-edge core reset");
    check_counters("after a one-edge core reset");

    // New traffic
    vreq_ready_percent = 85;
    prod_ready_percent = 80;
    /*verilator unroll_disable*/
    for (int n = 0; n < 3; n++) add_random_phase(24, 64, 10);
    wait_quiet(20000, "traffic after a one-edge core reset");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after traffic that followed a one-edge core reset");
    stop_and_check("after a one-edge core reset");
  endtask

  task automatic run_reset();
    int guard;
    int ticket;
    cycle_limit            = 60000;
    random_state           = 64'h0123_4567_89AB_CDEF;
    response_random_port   = 1'b1;
    response_random_order  = 1'b1;
    response_delay_minimum = 8;
    response_delay_maximum = 40;
    vreq_ready_percent     = 85;
    prod_ready_percent     = 80;
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) stream_gap_percent[i] = 10;
    bring_up(1'b1);

    // A stale response first, so the core reset has an error to clear
    inject_response(0, 7'd99, 16'h3F80, cycle);
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) add_random_phase(24, 64, 10);

    // Core reset alone
    guard = 0;
    while (requests < 40 || expect_total < 20 || outstanding < 2) begin
      @(posedge core_clk);
      guard++;
      if (guard > 5000) fail("no traffic in flight for the core reset");
    end
    // Products and requests back up first, so every queue of the block is
    // full when the reset arrives
    vreq_ready_percent = 0;
    prod_ready_percent = 0;
    wait_cycles(40);

    // Back-to-back accesses of CTRL, which keeps ENABLE, span the reset
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      ticket = queue_write(ADDR_CTRL, 32'h1, 4'hF, RESP_OKAY, "CTRL write around a core reset");
      ticket = queue_read(ADDR_CTRL, 32'h1, '1, RESP_OKAY, "CTRL around a core reset");
    end
    core_pin_request = 1'b0;
    wait_cycles(1);
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) add_random_phase(24, 64, 10);
    wait_cycles(9);
    core_pin_request = 1'b1;
    guard            = 0;
    while (environment_in_reset) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100) fail("the core never left reset");
    end
    vreq_ready_percent = 85;
    prod_ready_percent = 80;
    wait_read(ticket);
    wait_write(writes_queued - 1);
    if (read_address_cycle < core_out_cycle) fail("the AXI accesses did not span the core reset");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after a core reset");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a core reset");
    wait_quiet(20000, "traffic after a core reset");
    check_counters("after a core reset");

    // DRAINED before every tag has been handed out again
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h7, STATUS_DRAINED, 3000, "DRAINED after a core reset alone");
    check_stopped("core reset");
    reg_write(ADDR_CTRL, 32'h1);
    census("after a core reset");

    // Control reset alone, with a write cut short
    /*verilator unroll_disable*/
    for (int n = 0; n < 5; n++) add_random_phase(24, 64, 10);
    guard = 0;
    while (requests < 60 || expect_total < 20) begin
      @(posedge core_clk);
      guard++;
      if (guard > 5000) fail("no traffic in flight for the control reset");
    end
    ticket = queue_write(ADDR_ERROR, 32'h0, 4'hF, RESP_OKAY, "write cut short", 0, 200);
    wait_cycles(6);
    ctl_pin_request = 1'b0;
    guard           = 0;
    while (!write_aborted) begin
      @(posedge core_clk);
      guard++;
      if (guard > 20) fail("the bench did not abort the AXI write");
    end
    ticket = queue_read(ADDR_CTRL, 32'h0, '1, RESP_OKAY, "CTRL read across a control reset");
    ticket = queue_write(ADDR_ERROR, 32'h0, 4'hF, RESP_OKAY, "first write after a control reset", 0, 0, 1'b1);
    wait_cycles(20);
    ctl_pin_request = 1'b1;
    wait_write(ticket);
    wait_read(reads_queued - 1);
    if (read_address_cycle < ctl_out_cycle) fail("the read held across the control reset was accepted in reset");
    wait_status(32'h7, STATUS_DRAINED, 4000, "DRAINED after a control reset");
    check_stopped("control reset");
    reg_write(ADDR_CTRL, 32'h1);
    wait_quiet(20000, "traffic after a control reset");
    census("after a control reset");
    stop_and_check("after a control reset");

    // Pulses that one edge samples, each domain alone
    one_edge_control_reset();
    one_edge_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Run: duplicate, stale and open-tag responses
  // --------------------------------------------------------------------------
  function automatic void inject_response(int port, logic [6:0] tag, logic [15:0] value, int ready_cycle);
    response_t response;
    response.tag         = tag;
    response.value       = value;
    response.ready_cycle = 32'(ready_cycle);
    response.held        = 1'b0;
    response_queue[port].push_back(response);
  endfunction

  // Move the held response of a tag to the back of a port's queue
  function automatic void present_held(logic [6:0] tag, int port, int ready_cycle);
    response_t response;
    logic      found;
    found = 1'b0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS && !found; p++) begin
      for (int n = 0; n < response_queue[p].size(); n++) begin
        if (response_queue[p][n].tag == tag && response_queue[p][n].held) begin
          response = response_queue[p][n];
          response_queue[p].delete(n);
          found = 1'b1;
          break;
        end
      end
    end
    if (!found) fail($sformatf("no held response for tag %0d", tag));
    response.held        = 1'b0;
    response.ready_cycle = 32'(ready_cycle);
    response_queue[port].push_back(response);
  endfunction

  function automatic int tag_of_column(logic [31:0] column);
    /*verilator unroll_disable*/
    for (int t = 0; t < TAGS; t++) begin
      if (tag_outstanding[t] && tag_column[t] == column) return t;
    end
    return -1;
  endfunction

  function automatic int rows_waiting(logic [23:0] first, logic [23:0] last);
    int count;
    count = 0;
    foreach (expect_count[key]) begin
      if (key[55:32] >= first && key[55:32] <= last) count = count + int'(expect_count[key]);
    end
    return count;
  endfunction

  // A tag has closed, but vreq_ready is held low, so its request waits at
  // the pins. A response for that tag arrives a given number of cycles
  // before the request transfers. It must be dropped, and the real response
  // that follows the request must be taken.
  task automatic early_response(int port, int lead, logic [31:0] column);
    logic [6:0] tag;
    int         first_products;
    int         first_drops;
    int         target;
    int         guard;
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR before an early response");
    element_override[column] = 16'h3F80;
    vreq_ready_percent       = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++) add_beat(n, 1'b0, column, 24'h0E_0000 + 24'(n), 16'h3FC0 + 16'(n));
    add_markers();

    guard = 0;
    while (!vreq_valid || !streams_empty()) begin
      @(posedge core_clk);
      guard++;
      if (guard > 500) fail("no request waits at the pins with vreq_ready low");
    end
    wait_cycles(10);
    if (!vreq_valid || vreq_col != column) fail($sformatf("request for column %08h not waiting at the pins", column));
    tag            = vreq_tag;
    first_products = products;
    first_drops    = drops_expected;
    target         = cycle + 2;
    inject_response(port, tag, 16'h4000, target);
    while (cycle < target + lead - 1) @(posedge core_clk);
    if (last_drop_cycle != target) fail($sformatf("early response of tag %0d not taken in cycle %0d", tag, target));
    if (products != first_products) fail($sformatf("early response of tag %0d produced a product", tag));

    // Request transfers now, and the real response follows it
    vreq_ready_percent = 100;
    wait_quiet(2000, $sformatf("column %08h after an early response", column));
    if (requests_of_column[column] != 1) fail($sformatf("column %08h requested more than once", column));
    if (products - first_products != 8) fail($sformatf("%0d products after an early response", products - first_products));
    if (drops_expected != first_drops + 1) fail("early response not dropped");
    reg_expect(ADDR_DROP_COUNT, 32'(drops_expected), $sformatf("DROP_COUNT after a response %0d cycles ahead", lead));
    reg_expect(ADDR_ERROR, 32'h1, $sformatf("ERROR after a response %0d cycles ahead", lead));
  endtask

  // A duplicate response waits in port 1 while port 0's head lacks walk
  // credits. Meanwhile its tag is walked, freed, handed out again and
  // requested again. The duplicate must be dropped, and the tag's new use
  // must take the new element.
  //
  // Waiters are dealt round-robin over the slices in arrival order, so the
  // bench knows each waiter's slice from the nonzeros taken so far. The last
  // slice takes one waiter of every filler column, with rows on output 0,
  // which is held back. Its walker stalls and its walk queue fills, and the
  // next filler response stalls port 0. Every other waiter goes to outputs
  // 1 to 3, which keep running.
  task automatic duplicate_behind_stalled_port();
    logic [31:0] data;
    logic [31:0] base;
    logic [31:0] column;
    int          slices;
    int          pad;
    int          fillers;
    int          first_drops;
    int          first_requests;
    int          reused;
    int          tag;
    int          pad_tag;
    int          guard;
    int          stalled;
    reg_read(ADDR_CONFIG, data);
    slices  = int'(data[7:0]);
    fillers = 14;
    base    = 32'hC3A0_0000;
    pad     = (slices - nonzeros % slices) % slices;
    reg_write(ADDR_ERROR, 32'h1);
    first_drops    = drops_expected;
    first_requests = requests;
    responses_held = 1'b1;

    // Pad to slice 0, tag T on every slice but the last, then the fillers
    /*verilator unroll_disable*/
    for (int n = 0; n < pad; n++) add_beat(0, 1'b0, base, 24'h0D_0001 + 24'(4 * n), 16'h3F80);
    element_override[base + 1] = 16'h4100;
    /*verilator unroll_disable*/
    for (int n = 0; n < slices - 1; n++) begin
      add_beat(0, 1'b0, base + 1, 24'h0D_1000 + 24'(4 * n + 1 + n % 3), 16'h3FA0 + 16'(n));
    end
    /*verilator unroll_disable*/
    for (int f = 0; f < fillers; f++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < slices; n++) begin
        add_beat(0, 1'b0, base + 2 + 32'(f), 24'h0D_2000 + 24'(16 * f + 4 * n + (n == 0 ? 0 : 1 + n % 3)), 16'h3F90 + 16'(n));
      end
    end
    add_markers();

    guard = 0;
    while (requests < first_requests + fillers + 1 + int'(pad > 0)) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) fail("duplicate behind a stalled port: requests of the fillers did not all arrive");
    end
    tag = tag_of_column(base + 1);
    if (pad > 0) begin
      pad_tag = tag_of_column(base);
      present_held(7'(pad_tag), 0, cycle + 1);
    end
    wait_cycles(60);

    // Output 0 held back, fillers on port 0 until it stalls
    prod_blocked[0] = 1'b1;
    /*verilator unroll_disable*/
    for (int f = 0; f < fillers; f++) present_held(7'(tag_of_column(base + 2 + 32'(f))), 0, cycle + 1);
    guard   = 0;
    stalled = 0;
    while (stalled < 40) begin
      @(posedge core_clk);
      stalled = vrsp_ready[0] ? 0 : stalled + 1;
      guard++;
      if (guard > 2000) fail("duplicate behind a stalled port: port 0 never stalled for walk credits");
    end

    // The answer of T on port 1 goes past the stalled head, and T is walked
    present_held(7'(tag), 1, cycle + 1);
    guard = 0;
    while (tag_outstanding[tag] || rows_waiting(24'h0D_1000, 24'h0D_1FFF) != 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 300) fail($sformatf("duplicate behind a stalled port: tag %0d on port 1 not taken and walked", tag));
    end

    // The duplicate of T waits in port 1 behind the stalled head of port 0
    inject_response(1, 7'(tag), 16'h4100, cycle + 1);
    guard = 0;
    while (drops_expected == first_drops) begin
      @(posedge core_clk);
      guard++;
      if (guard > 50) fail($sformatf("duplicate behind a stalled port: duplicate of tag %0d not taken", tag));
    end
    wait_cycles(20);

    // Single columns until T is handed out again, on the new element
    reused = -1;
    /*verilator unroll_disable*/
    for (int k = 0; k < TAGS - fillers - 2 && reused < 0; k++) begin
      column                   = base + 32'h100 + 32'(k);
      element_override[column] = 16'h3F80;
      add_beat(0, 1'b0, column, 24'h0D_3001 + 24'(4 * k), 16'h3FB0 + 16'(k % 8));
      add_markers();
      guard = 0;
      while (tag_of_column(column) < 0) begin
        @(posedge core_clk);
        guard++;
        if (guard > 300) fail($sformatf("duplicate behind a stalled port: column %08h not requested", column));
      end
      if (tag_of_column(column) == tag) reused = k;
    end
    if (reused < 0) fail($sformatf("duplicate behind a stalled port: tag %0d was not handed out again", tag));
    if (vrsp_ready[0]) fail($sformatf("duplicate behind a stalled port: port 0 ran before tag %0d was reused", tag));
    present_held(7'(tag), 1, cycle + 1);

    // DROP_COUNT shows whether the duplicate is still queued
    reg_read(ADDR_DROP_COUNT, data);
    $display("response: tag %0d requested again %0d columns after its duplicate, DROP_COUNT %0d with %0d drops sent", tag,
             reused + 1, data, drops_expected);

    // Release everything
    wait_cycles(20);
    prod_blocked[0] = 1'b0;
    release_held(16);
    wait_quiet(5000, "duplicate behind a stalled port");
    if (drops_expected != first_drops + 1) fail($sformatf("%0d drops for one duplicate", drops_expected - first_drops));
    reg_expect(ADDR_DROP_COUNT, 32'(drops_expected), "DROP_COUNT after a duplicate behind a stalled port");
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after a duplicate behind a stalled port");
  endtask

  // Drop a stale response in a cycle with ctl_clk at a given level, then see
  // ERROR and DROP_COUNT and clear the error
  task automatic drop_on_phase(logic ctl_level);
    int target;
    target = cycle + 2;
    if (((target % 2) == 0) != ctl_level) begin
      target = target + 1;
    end
    inject_response(target % 2, 7'd120 + 7'(target % 4), 16'h3F80, target);
    while (cycle < target + 1) @(posedge core_clk);
    if (last_drop_cycle != target) fail($sformatf("stale response not taken in cycle %0d", target));
    wait_cycles(6);
    reg_expect(ADDR_ERROR, 32'h1, $sformatf("ERROR after a drop with ctl_clk %b", ctl_level));
    reg_expect(ADDR_DROP_COUNT, 32'(drops_expected), "DROP_COUNT after a drop");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after its clear");
  endtask

  task automatic run_response();
    cycle_limit            = 40000;
    random_state           = 64'h5555_AAAA_1234_8765;
    response_delay_minimum = 10;
    response_delay_maximum = 10;
    bring_up(1'b1);

    // Open tag: stream 1 holds back its marker, so the tag of column 5 stays open
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) add_beat(i, 1'b0, 32'h5, 24'h500 + 24'(i), 16'h4040);
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) if (i != 1) add_marker(i);
    wait_cycles(80);
    if (requests != 0) fail("request sent before its tag closed");
    inject_response(0, 7'd0, 16'h3F80, cycle + 2);
    inject_response(1, 7'd3, 16'h3F80, cycle + 2);
    inject_response(1, 7'd77, 16'h3F80, cycle + 6);
    wait_cycles(40);
    if (products != 0) fail("a dropped response produced a product");
    if (drops_expected != 3) fail($sformatf("%0d of 3 injected responses were taken", drops_expected));
    reg_expect(ADDR_DROP_COUNT, 32'd3, "DROP_COUNT after open-tag and stale responses");
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after open-tag and stale responses");
    add_marker(1);
    wait_quiet(2000, "column after an open-tag response");
    if (products != 16) fail($sformatf("%0d products for 16 nonzeros", products));

    // W1C: a zero, then a one
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after writing 0");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing 1");

    // Duplicate after the walk, for the tag just used
    inject_response(1, 7'd0, 16'h3F80, cycle + 2);
    wait_cycles(30);
    if (drops_expected != 4 || products != 16) fail("a duplicate response after the walk was not dropped");

    // Duplicate during the walk of a long list, on the other port
    duplicate_responses = 1'b1;
    add_column(32'h9, 96);
    add_markers();
    wait_quiet(3000, "column with a duplicate response");
    duplicate_responses = 1'b0;
    if (drops_expected != 5) fail("a duplicate response during the walk was not dropped");

    // The same tag on both ports in one cycle
    both_port_responses = 1'b1;
    add_column(32'hB, 24);
    add_markers();
    wait_quiet(3000, "column answered on both ports");
    both_port_responses = 1'b0;
    if (drops_expected != 6) fail("of two responses of one tag, one was not dropped");

    // Every tag outstanding, then each response followed by a duplicate on
    // the other port. No column follows, so no tag is handed out again. Six
    // waiters a tag keep the 128 lists inside the pool.
    responses_held = 1'b1;
    /*verilator unroll_disable*/
    for (int c = 0; c < TAGS; c++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 6; n++) add_beat((c + n) % STREAMS, 1'b0, 32'h400 + 32'(c), 24'(random_word()), random_value());
    end
    add_markers();
    wait_requests_settle(requests + TAGS, 8000, "every tag outstanding");
    if (outstanding != TAGS) fail($sformatf("%0d tags outstanding, expected %0d", outstanding, TAGS));
    duplicate_responses = 1'b1;
    responses_held      = 1'b0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < response_queue[p].size(); n++) begin
        response_queue[p][n].held        = 1'b0;
        response_queue[p][n].ready_cycle = 32'(cycle + 4 * random_below(TAGS));
      end
    end
    wait_quiet(8000, "duplicates of every tag");
    duplicate_responses = 1'b0;
    if (drops_expected != 6 + TAGS) fail($sformatf("%0d drops after a duplicate for every tag, expected %0d", drops_expected, 6 + TAGS));

    // Responses ahead of their requests
    early_response(0, 40, 32'hE000_0011);
    early_response(1, 1, 32'hE000_0012);

    // The tag model's counterexample
    duplicate_behind_stalled_port();

    // Two drops on each core phase
    drop_on_phase(1'b1);
    drop_on_phase(1'b0);
    drop_on_phase(1'b1);
    drop_on_phase(1'b0);

    // A steady run of stale responses across a clear leaves the error set
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++) inject_response(n % 2, 7'd100 + 7'(n % 8), 16'h3F80, cycle + 2 + n);
    wait_cycles(20);
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR while drops continue across its clear");
    wait_cycles(60);
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the drops ended");
    stop_and_check("response run");
  endtask

  // --------------------------------------------------------------------------
  // Run: pool, chain and tags
  // --------------------------------------------------------------------------
  task automatic run_pool();
    int guard;
    int columns;
    int quiet;
    int last;
    cycle_limit            = 60000;
    random_state           = 64'hFEED_0000_BEEF_0001;
    response_random_port   = 1'b1;
    response_random_order  = 1'b1;
    response_delay_minimum = 20;
    response_delay_maximum = 40;
    split_minimum          = 200;
    bring_up(1'b1);

    // One column longer than the pool
    add_column(32'h42, 1100);
    add_markers();
    wait_quiet(20000, "column of 1,100 nonzeros");
    if (requests_of_column[32'h42] < 2) fail("a column longer than the pool was not split");
    census("pool after one long column");
    chain_single_entry("pool");

    // Two long columns back to back, then short ones, all through the chain
    add_column(32'h43, 900);
    add_column(32'h44, 600);
    add_markers();
    /*verilator unroll_disable*/
    for (int n = 0; n < 6; n++) add_random_phase(20, 48, 5);
    wait_quiet(30000, "long columns after the pool was used up");

    // Long columns back to back keep the recycle queue full and the chain busy
    /*verilator unroll_disable*/
    for (int n = 0; n < 12; n++) begin
      add_column(32'h5000 + 32'(64 * n), 150 + random_below(400));
      /*verilator unroll_disable*/
      for (int c = 1; c < 12; c++) begin
        add_beat(random_below(STREAMS), 1'b0, 32'h5000 + 32'(64 * n + c), 24'(random_word()), random_value());
      end
      add_markers();
    end
    wait_quiet(30000, "long columns back to back");

    // Every tag outstanding
    responses_held = 1'b1;
    columns        = 140;
    /*verilator unroll_disable*/
    for (int c = 0; c < columns; c++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n <= c % 3; n++) begin
        add_beat((c + 5 * n) % STREAMS, 1'b0, 32'h1000 + 32'(c), 24'(random_word()), random_value());
      end
    end
    add_markers();

    // Behind them, distinct columns at full rate and one long column, which
    // append while the released lists are walked and joined to the chain
    /*verilator unroll_disable*/
    for (int c = 0; c < 640; c++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < (c % 4 == 3 ? 3 : 1); n++) begin
        add_beat((c + 7 * n) % STREAMS, 1'b0, 32'h9000 + 32'(c), 24'(random_word()), random_value());
      end
    end
    add_markers();
    add_column(32'hA000, 700);
    add_markers();
    wait_requests_settle(requests + TAGS, 5000, "pool run");
    if (outstanding != TAGS) fail($sformatf("%0d requests outstanding with the responses held back, expected %0d", outstanding, TAGS));
    release_held(16);
    wait_quiet(20000, "release of 128 held responses");
    census("pool run");
    stop_and_check("pool run");
  endtask

  // --------------------------------------------------------------------------
  // Run: phases and ENABLE
  // --------------------------------------------------------------------------
  task automatic run_phase();
    int   beats;
    int   base;
    int   bound;
    int   guard;
    int   leader;
    logic empty;
    cycle_limit            = 40000;
    random_state           = 64'h0F0F_1234_5678_9ABC;
    response_delay_minimum = 6;
    response_delay_maximum = 30;
    response_random_port   = 1'b1;
    bring_up(1'b0);

    // Out of reset with ENABLE low, nothing is taken
    add_random_phase(6, 32, 0);
    wait_cycles(200);
    beats = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) beats = beats + stream_beats[i];
    if (beats != 0) fail("beats accepted with ENABLE low after reset");
    reg_expect(ADDR_STATUS, STATUS_DRAINED, "STATUS out of reset with ENABLE low");

    // Empty phases and sparse phases
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after it was set");
    add_markers();
    add_markers();
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      if (i == 3 || i == 12) add_beat(i, 1'b0, 32'h77, 24'h700 + 24'(i), 16'h3FC0);
      add_marker(i);
    end
    add_markers();
    add_random_phase(8, 16, 70);
    add_markers();

    // Columns 2^b and 2^(b+1) - 1 for every bit, shared by four streams each
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      /*verilator unroll_disable*/
      for (int k = i % 4; k < 64; k += 4) begin
        add_beat(i, 1'b0, k % 2 == 0 ? 32'h1 << (k / 2) : (32'h2 << (k / 2)) - 32'h1, 24'(random_word()), random_value());
      end
      add_marker(i);
    end
    add_random_phase(10, 64, 0);
    wait_quiet(5000, "empty and sparse phases");
    reg_expect(ADDR_STATUS, STATUS_ENABLED, "STATUS while enabled and idle");
    check_counters("empty phases");

    // ENABLE cleared with stream 0 past its marker and stream 1 before it.
    // Three phases follow: stream 1 is slow in the first and empty in the
    // second, and stream 0 is short in the first.
    base                  = stream_markers[0];
    stream_gap_percent[1] = 92;
    add_beat(0, 1'b0, 32'h10, 24'h10, 16'h3F80);
    add_beat(0, 1'b0, 32'h11, 24'h11, 16'h3F80);
    add_marker(0);
    /*verilator unroll_disable*/
    for (int n = 0; n < 10; n++) add_beat(0, 1'b0, 32'h20 + 32'(n), 24'h20 + 24'(n), 16'h3F80);
    add_marker(0);
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++) add_beat(1, 1'b0, 32'h12 + 32'(n / 4), 24'h100 + 24'(n), 16'h4000);
    add_marker(1);
    add_marker(1);
    /*verilator unroll_disable*/
    for (int i = 2; i < STREAMS; i++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 6; n++) add_beat(i, 1'b0, 32'h10 + 32'(2 * n), 24'(random_word()), random_value());
      add_marker(i);
      /*verilator unroll_disable*/
      for (int n = 0; n < 6; n++) add_beat(i, 1'b0, 32'h20 + 32'(n), 24'(random_word()), random_value());
      add_marker(i);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 4; n++) add_beat(i, 1'b0, 32'h40 + 32'(n), 24'(random_word()), random_value());
      add_marker(i);
    end
    guard = 0;
    while (!(stream_markers[0] > base && stream_markers[1] == base)) begin
      @(posedge core_clk);
      guard++;
      if (guard > 4000) fail("stream 0 never got ahead of stream 1");
    end
    bound = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      if (stream_markers[i] + int'(stream_open[i]) > bound) bound = stream_markers[i] + int'(stream_open[i]);
    end
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h7, STATUS_DRAINED, 4000, "DRAINED after ENABLE was cleared in mid-phase");
    check_stopped("ENABLE cleared in mid-phase");
    if (stream_markers[0] < bound) begin
      fail($sformatf("streams stopped at %0d markers, below the %0d already started", stream_markers[0], bound));
    end
    if (stream_markers[0] >= base + 3) fail("streams ran through every phase, so ENABLE had no effect");
    reg_write(ADDR_CTRL, 32'h1);
    stream_gap_percent[1] = 0;
    wait_quiet(5000, "phases after ENABLE was set again");

    // ENABLE cleared while one stream alone is ahead, for each stream in turn.
    // The rest are slow, so the bound comes from the leader and every stream
    // must finish the leader's phase. In the first pattern the leader has
    // started its second phase with a nonzero, in the second it has passed
    // two empty phases.
    /*verilator unroll_disable*/
    for (int turn = 0; turn < 2 * STREAMS; turn++) begin
      leader = turn % STREAMS;
      empty  = turn >= STREAMS;
      base   = stream_markers[0];
      /*verilator unroll_disable*/
      for (int i = 0; i < STREAMS; i++) begin
        stream_gap_percent[i] = i == leader ? 0 : 80;
        if (i != leader) begin
          /*verilator unroll_disable*/
          for (int n = 0; n < 10; n++) add_beat(i, 1'b0, 32'h11 + 32'(n), 24'(random_word()), random_value());
          add_marker(i);
          add_beat(i, 1'b0, 32'h20 + 32'(i), 24'(random_word()), random_value());
        end else if (!empty) begin
          add_beat(i, 1'b0, 32'h10, 24'(random_word()), random_value());
          add_marker(i);
          /*verilator unroll_disable*/
          for (int n = 0; n < 6; n++) add_beat(i, 1'b0, 32'h20 + 32'(n), 24'(random_word()), random_value());
        end else begin
          add_marker(i);
        end
        add_marker(i);
        add_beat(i, 1'b0, 32'h40, 24'(random_word()), random_value());
        add_marker(i);
      end
      guard = 0;
      while (!(empty ? stream_markers[leader] == base + 2 : stream_markers[leader] > base && stream_open[leader])) begin
        @(posedge core_clk);
        guard++;
        if (guard > 2000) fail($sformatf("stream %0d never got ahead", leader));
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < STREAMS; i++) begin
        if (i != leader && stream_markers[i] != base) fail("a slow stream finished its phase too early");
      end
      reg_write(ADDR_CTRL, 32'h0);
      wait_status(32'h7, STATUS_DRAINED, 4000, "DRAINED with one stream ahead");
      check_stopped($sformatf("ENABLE cleared with stream %0d ahead", leader));
      if (stream_markers[0] != base + 2) begin
        fail($sformatf("ENABLE cleared with stream %0d ahead: streams stopped after %0d phases, expected 2", leader,
                       stream_markers[0] - base));
      end
      reg_write(ADDR_CTRL, 32'h1);
      wait_quiet(3000, "phases after one stream was ahead");
    end
    // Half of the streams run ahead through empty phases while the other half
    // is slow in its first phase, so the lead is as deep as the FIFOs allow
    /*verilator unroll_disable*/
    for (int half = 0; half < 2; half++) begin
      base = stream_markers[0];
      /*verilator unroll_disable*/
      for (int i = 0; i < STREAMS; i++) begin
        stream_gap_percent[i] = i / 8 == half ? 0 : 85;
        if (i / 8 != half) begin
          /*verilator unroll_disable*/
          for (int n = 0; n < 10; n++) add_beat(i, 1'b0, 32'h11 + 32'(n), 24'(random_word()), random_value());
        end
        /*verilator unroll_disable*/
        for (int n = 0; n < 14; n++) add_marker(i);
        add_beat(i, 1'b0, 32'h40, 24'(random_word()), random_value());
        add_marker(i);
      end
      guard  = 0;
      beats  = 0;
      bound  = 0;
      while (beats < 40) begin
        @(posedge core_clk);
        leader = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < STREAMS; i++) begin
          if (stream_markers[i] + int'(stream_open[i]) > leader) leader = stream_markers[i] + int'(stream_open[i]);
        end
        beats = leader == bound ? beats + 1 : 0;
        bound = leader;
        guard++;
        if (guard > 3000) fail("the fast streams did not settle");
      end
      if (bound < base + 4) fail($sformatf("the fast streams got only %0d phases ahead", bound - base));
      $display("phase: streams %0d to %0d ran %0d phases ahead", 8 * half, 8 * half + 7, bound - base);
      reg_write(ADDR_CTRL, 32'h0);
      wait_status(32'h7, STATUS_DRAINED, 6000, "DRAINED with half of the streams ahead");
      check_stopped("ENABLE cleared with half of the streams ahead");
      if (stream_markers[0] != bound) begin
        fail($sformatf("ENABLE cleared with half of the streams %0d phases ahead: streams stopped after %0d", bound - base,
                       stream_markers[0] - base));
      end
      reg_write(ADDR_CTRL, 32'h1);
      wait_quiet(6000, "phases after half of the streams were ahead");
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) stream_gap_percent[i] = 0;
    stop_and_check("phase run");
  endtask

  // --------------------------------------------------------------------------
  // Run: AXI slave
  // --------------------------------------------------------------------------
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [11:0] unmapped [6];
    int          ticket;
    cycle_limit = 20000;
    unmapped    = '{12'h028, 12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};

    // STATUS is the first access after reset. It is queued once the control
    // domain is in reset, since nothing is judged before reset has acted.
    fork
      bring_up(1'b0);
    join_none
    while (!(ctl_armed && ctl_logic_reset)) @(posedge core_clk);
    ticket = queue_read(ADDR_STATUS, STATUS_DRAINED, '1, RESP_OKAY, "STATUS as the first access after reset", 0, 1'b1);
    wait_read(ticket);
    if (read_address_cycle <= core_out_cycle) fail("STATUS read after reset was accepted before the core left reset");
    $display("axi: first STATUS read sampled %0d cycles after the core left reset", read_address_cycle - core_out_cycle + 1);
    wait_cycles(10);

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, data);
    if ((data & 32'hFFFF_FF00) != CONFIG_FIXED || (data[7:0] != 8'd3 && data[7:0] != 8'd4)) begin
      fail($sformatf("CONFIG reads %08h", data));
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_expect(ADDR_STATUS, STATUS_DRAINED, "STATUS after reset");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after reset");
    /*verilator unroll_disable*/
    for (logic [11:0] address = ADDR_NZ_COUNT; address <= ADDR_DROP_COUNT; address += 4) begin
      ticket = queue_read(address, 32'h0, '1, RESP_OKAY, "counter after reset");
    end
    wait_read(ticket);

    // Unmapped addresses
    foreach (unmapped[n]) begin
      ticket = queue_read(unmapped[n], 32'h0, '1, RESP_SLVERR, "read of an unmapped address");
      ticket = queue_write(unmapped[n], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write of an unmapped address");
    end
    ticket = queue_write(12'h040, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write with data first", 3, 0);
    wait_write(ticket);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");

    // Write data ahead of the address, and the address ahead of the data
    wait_write(queue_write(ADDR_CTRL, 32'h1, 4'hF, RESP_OKAY, "write with data first", 4, 0));
    if (write_data_cycle >= write_address_cycle) fail("write data was not accepted ahead of its address");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a write with data first");
    wait_status(32'h7, STATUS_ENABLED, 200, "ENABLED");
    wait_write(queue_write(ADDR_CTRL, 32'h0, 4'hF, RESP_OKAY, "write with the address first", 0, 5));
    if (write_address_cycle >= write_data_cycle) fail("write address was not accepted ahead of its data");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a write with the address first");

    // Byte strobes
    wait_write(queue_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110));
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a write without byte 0");
    wait_write(queue_write(ADDR_CTRL, 32'h0000_0001, 4'b0001));
    wait_read(queue_read(ADDR_CTRL, 32'h1, 32'h1, RESP_OKAY, "CTRL after a write of byte 0"));
    wait_write(queue_write(ADDR_CTRL, 32'hFFFF_FF00, 4'b0001));
    wait_read(queue_read(ADDR_CTRL, 32'h0, 32'h1, RESP_OKAY, "CTRL after a write of zero to byte 0"));

    // Error bit and its strobes
    inject_response(0, 7'd42, 16'h3F80, cycle + 2);
    wait_cycles(10);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after a stale response");
    wait_write(queue_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b0000));
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after a write with no strobes");
    wait_write(queue_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1110));
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after a write without byte 0");
    wait_write(queue_write(ADDR_ERROR, 32'hFFFF_FFFE, 4'b1111));
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after writing 0 to bit 0");
    wait_write(queue_write(ADDR_ERROR, 32'h0000_0001, 4'b0001));
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after its clear");

    // Read-only registers ignore writes
    /*verilator unroll_disable*/
    for (logic [11:0] address = ADDR_ID; address <= ADDR_DROP_COUNT; address += 4) begin
      if (address != ADDR_CTRL && address != ADDR_ERROR) begin
        ticket = queue_write(address, 32'hA5A5_A5A5, 4'hF, RESP_OKAY, "write of a read-only register");
      end
    end
    wait_write(ticket);
    ticket = queue_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID after a write");
    ticket = queue_read(ADDR_CONFIG, CONFIG_FIXED, 32'hFFFF_FF00, RESP_OKAY, "CONFIG after a write");
    ticket = queue_read(ADDR_STATUS, STATUS_DRAINED, '1, RESP_OKAY, "STATUS after a write");
    ticket = queue_read(ADDR_NZ_COUNT, 32'h0, '1, RESP_OKAY, "NZ_COUNT after a write");
    ticket = queue_read(ADDR_PHASE_COUNT, 32'h0, '1, RESP_OKAY, "PHASE_COUNT after a write");
    ticket = queue_read(ADDR_REQUEST_COUNT, 32'h0, '1, RESP_OKAY, "REQUEST_COUNT after a write");
    ticket = queue_read(ADDR_PRODUCT_COUNT, 32'h0, '1, RESP_OKAY, "PRODUCT_COUNT after a write");
    ticket = queue_read(ADDR_DROP_COUNT, 32'h1, '1, RESP_OKAY, "DROP_COUNT after a write");
    wait_read(ticket);

    // A read and a write of CTRL at the same edge return the old value
    /*verilator unroll_disable*/
    for (int n = 0; n < 2; n++) begin
      reg_read(ADDR_CTRL, old_data);
      ticket = queue_write(ADDR_CTRL, {31'd0, !old_data[0]});
      ticket = queue_read(ADDR_CTRL, old_data, 32'h1, RESP_OKAY, "CTRL read at the edge of its write");
      wait_read(ticket);
      wait_write(writes_queued - 1);
      if (read_address_cycle != write_address_cycle || read_address_cycle != write_data_cycle) begin
        fail("the read and the write were not accepted at one edge");
      end
      wait_read(queue_read(ADDR_CTRL, {31'd0, !old_data[0]}, 32'h1, RESP_OKAY, "CTRL after a write at the edge of a read"));
    end

    // Slow response channels
    bready_percent = 15;
    rready_percent = 15;
    /*verilator unroll_disable*/
    for (int n = 0; n < 6; n++) begin
      ticket = queue_write(ADDR_CTRL, 32'(n % 2), 4'hF, RESP_OKAY, "CTRL write under back-pressure", n % 3, (n + 1) % 3);
      ticket = queue_read(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID under back-pressure");
    end
    wait_read(ticket);
    wait_write(writes_queued - 1);
    bready_percent = 100;
    rready_percent = 100;
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writes under back-pressure");
    reg_write(ADDR_CTRL, 32'h0);

    // Core reset alone with ENABLE low, STATUS the first access after it
    wait_cycles(10);
    core_pin_request = 1'b0;
    while (!core_logic_reset) @(posedge core_clk);
    ticket = queue_read(ADDR_STATUS, STATUS_DRAINED, '1, RESP_OKAY, "STATUS as the first access after a core reset");
    wait_cycles(8);
    core_pin_request = 1'b1;
    wait_read(ticket);
    if (read_address_cycle <= core_out_cycle) fail("STATUS read after a core reset was accepted before the core left it");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a core reset with ENABLE low");
  endtask

  // --------------------------------------------------------------------------
  // Run: product format
  // --------------------------------------------------------------------------
  task automatic run_product();
    logic [15:0] cases [$];
    logic [31:0] column;
    int          count;
    cycle_limit            = 30000;
    random_state           = 64'hABCD_EF01_2345_6789;
    response_delay_minimum = 4;
    response_delay_maximum = 30;
    response_random_port   = 1'b1;
    response_random_order  = 1'b1;

    // The bench's own multiplier against the cases written out in full
    if (bf16_product(16'h7F00, 16'h4080) != 32'h7F80_0000) fail("bench multiplier: 7F00 x 4080");
    if (bf16_product(16'h0080, 16'h3F00) != 32'h0000_0000) fail("bench multiplier: 0080 x 3F00");
    if (bf16_product(16'h7FC1, 16'h3F80) != 32'h7FC0_0000) fail("bench multiplier: NaN");
    if (bf16_product(16'hFF80, 16'h0000) != 32'h7FC0_0000) fail("bench multiplier: infinity x zero");
    if (bf16_product(16'h7F80, 16'h8001) != 32'h7FC0_0000) fail("bench multiplier: infinity x subnormal");
    if (bf16_product(16'hFF80, 16'h4000) != 32'hFF80_0000) fail("bench multiplier: infinity x 2");
    if (bf16_product(16'h3FC0, 16'hC020) != 32'hC070_0000) fail("bench multiplier: 1.5 x -2.5");
    if (bf16_product(16'h3F81, 16'h3F81) != 32'h3F82_0200) fail("bench multiplier: exact 16-bit product");

    // Pairs of (value, element)
    cases = '{16'h7F00, 16'h4080,   16'h0080, 16'h3F00,   16'h7FC1, 16'h3F80,   16'h3F80, 16'h7FC1,
              16'hFFC0, 16'h0000,   16'h7F80, 16'h0000,   16'h0000, 16'h7F80,   16'hFF80, 16'h8000,
              16'h7F80, 16'h3F80,   16'h7F80, 16'hBF80,   16'hFF80, 16'hC000,   16'h7FFF, 16'h0000,
              16'h0001, 16'h4000,   16'h0000, 16'h4000,   16'h8000, 16'h4000,   16'h0040, 16'h4000,
              16'h807F, 16'hC000,   16'h7F7F, 16'h7F7F,   16'hFF7F, 16'h7F7F,   16'h0080, 16'h0080,
              16'h0100, 16'h3F00,   16'h0080, 16'h3F80,   16'h3F80, 16'h3F80,   16'h3FC0, 16'hC020,
              16'h3F81, 16'h3F81,   16'h3FFF, 16'h3FFF,   16'h7F00, 16'h3FFF,   16'h7F00, 16'h4000,
              16'h4300, 16'h7E80,   16'h2000, 16'h1F80,   16'h2000, 16'h1F00,   16'h1F80, 16'h1FFF,
              16'h0080, 16'h3FFF,   16'h00FF, 16'h3F00,   16'hBF00, 16'h0100,   16'h7EFF, 16'h4000,
              16'h7F80, 16'h0001,   16'h0001, 16'h7F80,   16'hFF80, 16'h007F,   16'h8040, 16'h7F80,
              16'h4000, 16'h0000,   16'hC000, 16'h8000,   16'h4000, 16'h0001,   16'h4000, 16'h7F81,
              16'h7F81, 16'h4000,   16'hC000, 16'hFFC0,   16'h3F80, 16'hFF80,   16'h8000, 16'hFF80};
    /*verilator unroll_disable*/
    for (int n = 0; n < 400; n++) begin
      cases.push_back(16'(random_word()));
      cases.push_back(16'(random_word()));
    end
    count = cases.size() / 2;

    // Each case four times over, on consecutive columns, reaches every slice
    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * count; n++) begin
      column                   = 32'h2000 + 32'(n);
      element_override[column] = cases[2 * (n / 4) + 1];
      add_beat(n % STREAMS, 1'b0, column, 24'(n), cases[2 * (n / 4)]);
    end
    bring_up(1'b1);
    add_markers();
    wait_quiet(20000, "product cases");
    if (products != 4 * count) fail($sformatf("%0d products for %0d cases", products, 4 * count));

    // The same cases with the outputs mostly stalled. A product then waits
    // in the multiplier's stage register while the store moves on to other
    // words, and its result must not follow them.
    prod_ready_percent = 20;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4 * count; n++) begin
      column                   = 32'h4000 + 32'(n);
      element_override[column] = cases[2 * (n / 4) + 1];
      add_beat(n % STREAMS, 1'b0, column, 24'(n), cases[2 * (n / 4)]);
    end
    add_markers();
    wait_quiet(40000, "product cases with the outputs stalled");
    prod_ready_percent = 100;
    if (products != 8 * count) fail($sformatf("%0d products for %0d cases, twice", products, 4 * count));

    stop_and_check("product run");
  endtask

  // --------------------------------------------------------------------------
  // Run: first beats after idle and one request a cycle
  // --------------------------------------------------------------------------
  task automatic run_first_beat();
    int first;
    int last;
    int count;
    cycle_limit            = 40000;
    random_state           = 64'h1357_9BDF_2468_ACE0;
    response_delay_minimum = 24;
    response_delay_maximum = 24;
    bring_up(1'b1);

    // A lone beat on each stream after a quiet spell, then lone markers
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      wait_cycles(40);
      add_beat(i, 1'b0, 32'h300 + 32'(i), 24'h300 + 24'(i), 16'h3F80 + 16'(i));
      wait_cycles(3);
      if (stream_beats[i] != 1) fail($sformatf("first beat on stream %0d after idle not taken", i));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAMS; i++) begin
      wait_cycles(40);
      add_marker(i);
    end
    wait_quiet(3000, "first beats after idle");
    if (products != STREAMS) fail($sformatf("%0d products for %0d first beats", products, STREAMS));

    // Distinct columns at one nonzero a cycle, one request a cycle
    /*verilator unroll_disable*/
    for (int n = 0; n < 1024; n++) begin
      add_beat(n % STREAMS, 1'b0, 32'h1_0000 + 32'(n), 24'(n), random_value());
    end
    add_markers();
    count = requests;
    first = -1;
    while (requests < count + 1024) begin
      @(posedge core_clk);
      if (requests > count && first < 0) first = cycle;
      if (cycle - first > 4000 && first >= 0) fail("distinct columns did not all get requests");
    end
    last = cycle;
    $display("firstbeat: 1024 requests in %0d cycles", last - first);
    if (last - first > 1024 + 1024 / 10) fail($sformatf("1024 distinct columns took %0d cycles of requests", last - first));
    wait_quiet(5000, "distinct columns");
    stop_and_check("first-beat run");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  // Each run is its own process, which keeps the generated code of each small.
  function automatic void pass();
    if (failed) begin
      return;
    end
    $display("%s: %0d cycles, %0d nonzeros, %0d requests, %0d products, %0d drops", test_name, cycle, nonzeros, requests,
             products, drops_expected);
    $display("BENCH PASS");
    $finish;
  endfunction

  initial begin
    string known [10];
    logic  found;
    known = '{"workload", "latency", "random", "reset", "response", "pool", "phase", "axi", "product", "firstbeat"};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    found = 1'b0;
    foreach (known[n]) begin
      if (test_name == known[n]) found = 1'b1;
    end
    if (!found) fail($sformatf("unknown run '%s'", test_name));
  end

  initial if ($test$plusargs("test=workload")) begin
    wait_cycles(1);
    run_workload();
    pass();
  end

  initial if ($test$plusargs("test=latency")) begin
    wait_cycles(1);
    run_latency();
    pass();
  end

  initial if ($test$plusargs("test=random")) begin
    wait_cycles(1);
    run_random();
    pass();
  end

  initial if ($test$plusargs("test=reset")) begin
    wait_cycles(1);
    run_reset();
    pass();
  end

  initial if ($test$plusargs("test=response")) begin
    wait_cycles(1);
    run_response();
    pass();
  end

  initial if ($test$plusargs("test=pool")) begin
    wait_cycles(1);
    run_pool();
    pass();
  end

  initial if ($test$plusargs("test=phase")) begin
    wait_cycles(1);
    run_phase();
    pass();
  end

  initial if ($test$plusargs("test=axi")) begin
    wait_cycles(1);
    run_axi();
    pass();
  end

  initial if ($test$plusargs("test=product")) begin
    wait_cycles(1);
    run_product();
    pass();
  end

  initial if ($test$plusargs("test=firstbeat")) begin
    wait_cycles(1);
    run_first_beat();
    pass();
  end

endmodule
