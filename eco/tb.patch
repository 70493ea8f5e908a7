# ============================================================================
# tb.patch : revision 2, tag-stall run and register map
# ============================================================================
diff -ruN a/tb/sge_tb.sv b/tb/sge_tb.sv
--- a/tb/sge_tb.sv
+++ b/tb/sge_tb.sv
@@ -23,8 +23,9 @@
   localparam logic [11:0] ADDR_REQUEST_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_PRODUCT_COUNT = 12'h020;
   localparam logic [11:0] ADDR_DROP_COUNT    = 12'h024;
+  localparam logic [11:0] ADDR_TAG_STALL     = 12'h028;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5347_4501;
+  localparam logic [31:0] ID_VALUE        = 32'h5347_4502;
   localparam logic [31:0] CONFIG_FIXED    = 32'h0807_1000;
   localparam logic [31:0] STATUS_ENABLED  = 32'h2;
   localparam logic [31:0] STATUS_STOPPED  = 32'h4;
@@ -40,6 +41,8 @@
   localparam int LATENCY_LIMIT   = 8;
 
   localparam string WORKLOAD_FOLDER = "tests/cases/workload";
+  localparam string STALL_FOLDER    = "tests/cases/tag_stall";
+  localparam int    CASE_CAPACITY   = 4096;
 
   // --------------------------------------------------------------------------
   // Design under test
@@ -355,6 +358,23 @@
   logic         workload_done     = 1'b0;
   int           nonzeros_by_cycle [$];
 
+  // Directed case from the model: beats with start cycles, response times
+  // and TAG_STALL_COUNT in every cycle
+  logic [115:0] case_beats [CASE_CAPACITY];
+  logic [31:0]  case_ready [CASE_CAPACITY];
+  logic [31:0]  case_counts [TRACE_CAPACITY];
+  logic [31:0]  case_words [1];
+  logic         case_active       = 1'b0;
+  int           case_beat_total   = 0;
+  int           case_beat_index   = 0;
+  int           case_ready_total  = 0;
+  int           case_requests     = 0;
+  int           case_control      = -1;
+  logic         case_enable_lost  = 1'b0;
+  logic         stall_checked     = 1'b0;
+  int           stall_reads       = 0;
+  int           stall_reads_moving = 0;
+
   // AXI master
   typedef struct packed {
     logic [11:0] address;
@@ -625,6 +645,11 @@
     response.value       = element_of(column);
     response.ready_cycle = 32'(cycle + response_delay_minimum + random_below(response_delay_maximum - response_delay_minimum + 1));
     response.held        = responses_held;
+    if (case_active) begin
+      if (case_requests >= case_ready_total) fail($sformatf("request %0d of the case was not made by the model", case_requests));
+      response.ready_cycle = 32'(workload_start) + case_ready[case_requests];
+      case_requests        = case_requests + 1;
+    end
     port                 = response_random_port ? random_below(PORTS) : request_index % PORTS;
     request_index        = request_index + 1;
     response_queue[port].push_back(response);
@@ -905,6 +930,16 @@
                        read_access.expected));
       end
     end
+    // The address is accepted at the control edge that ends the next core cycle
+    if (!aborted && stall_checked && read_access.address == ADDR_TAG_STALL) begin
+      if (s_axi_rresp !== RESP_OKAY || s_axi_rdata !== stall_expected(read_address_cycle + 1)) begin
+        fail($sformatf("%s: TAG_STALL_COUNT read %08h (%b), the model gives %08h for case cycle %0d", read_name, s_axi_rdata,
+                       s_axi_rresp, stall_expected(read_address_cycle + 1), read_address_cycle + 1 - workload_start));
+      end
+      stall_reads = stall_reads + 1;
+      if (s_axi_rdata != stall_expected(read_address_cycle - 7)) stall_reads_moving = stall_reads_moving + 1;
+    end
+
     // STATUS against its definitions and against the bench at the sampling edge
     if (!aborted && read_access.address == ADDR_STATUS && s_axi_rresp == RESP_OKAY) begin
       if (s_axi_rdata[0] && (read_missing_products != 0 || read_open_requests != 0)) begin
@@ -1565,12 +1600,15 @@
       end
     end
     offset = cycle - workload_start;
+    if (case_active) begin
+      present_case_beats(offset);
+    end
     if (offset >= trace_length) begin
       return;
     end
     nonzeros_by_cycle.push_back(0);
     word = trace_words[offset];
-    compare_field("st_ready", -1, 128'(word[285:270]), 128'(st_ready));
+    compare_field("st_ready", -1, 128'(word[285:270] & ready_compared()), 128'(st_ready & ready_compared()));
     compare_field("vrsp_ready", -1, 128'(word[269:268]), 128'(vrsp_ready));
     compare_field("vreq_valid", -1, 128'(word[267]), 128'(vreq_valid));
     if (word[267]) begin
@@ -1589,6 +1627,18 @@
     end
   endfunction
 
+  task automatic run_workload_tail();
+    logic [31:0] count;
+    if (!file_exists({STALL_FOLDER, "/workload_count.hex"})) begin
+      fail({"case file ", STALL_FOLDER, "/workload_count.hex is missing"});
+      return;
+    end
+    case_words[0] = '1;
+    $readmemh({STALL_FOLDER, "/workload_count.hex"}, case_words);
+    count = case_words[0];
+    reg_expect(ADDR_TAG_STALL, count, "TAG_STALL_COUNT after the workload");
+  endtask
+
   task automatic run_workload();
     int   steady_end;
     int   idle_start;
@@ -1643,6 +1693,281 @@
     if (window < STEADY_MINIMUM) begin
       fail($sformatf("steady window of %0d cycles is shorter than %0d", window, STEADY_MINIMUM));
     end
+    run_workload_tail();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run: tag stalls against the model
+  // --------------------------------------------------------------------------
+  // The case is the workload's environment with start cycles for the beats
+  // and a response time for each request. Every read of TAG_STALL_COUNT is
+  // judged against the model's count in the cycle of its sampling edge.
+  logic stall_polling = 1'b0;
+
+  function automatic void present_case_beats(int offset);
+    logic [115:0] word;
+    while (case_beat_index < case_beat_total && int'(case_beats[case_beat_index][115:84]) <= offset) begin
+      word = case_beats[case_beat_index];
+      add_beat(int'(word[83:80]), word[72], word[71:40], word[39:16], word[15:0]);
+      case_beat_index = case_beat_index + 1;
+    end
+  endfunction
+
+  // A control reset clears ENABLE, which the model keeps, so a stream that
+  // has nothing left to send may stop early
+  function automatic logic [15:0] ready_compared();
+    logic [15:0] mask;
+    if (!case_enable_lost) begin
+      return '1;
+    end
+    mask = '0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < STREAMS; i++) begin
+      mask[i] = stream_queue[i].size() > 0 || stream_presenting[i];
+    end
+    return mask;
+  endfunction
+
+  function automatic logic [31:0] stall_expected(int sample_cycle);
+    int offset;
+    if (workload_start < 0 || sample_cycle < workload_start) begin
+      return 32'h0;
+    end
+    offset = sample_cycle - workload_start;
+    if (offset >= trace_length) begin
+      offset = trace_length - 1;
+    end
+    return case_counts[offset];
+  endfunction
+
+  function automatic int case_first_stall(int from);
+    /*verilator unroll_disable*/
+    for (int n = from; n + 1 < trace_length; n++) begin
+      if (case_counts[n + 1] != case_counts[n]) return n;
+    end
+    return -1;
+  endfunction
+
+  task automatic load_case(string part, output logic loaded);
+    string folder;
+    string names [$];
+    folder = {STALL_FOLDER, "/", part};
+    loaded = 1'b0;
+    names.push_back({folder, "/counts.hex"});
+    names.push_back({folder, "/beats.hex"});
+    names.push_back({folder, "/ready.hex"});
+    names.push_back({folder, "/length.hex"});
+    names.push_back({folder, "/trace.hex"});
+    names.push_back({folder, "/stall_count.hex"});
+    foreach (names[n]) begin
+      if (!file_exists(names[n])) begin
+        fail({"case file ", names[n], " is missing"});
+        return;
+      end
+    end
+
+    load_words[0] = '1;
+    load_words[1] = '1;
+    $readmemh({folder, "/counts.hex"}, load_words, 0, 1);
+    case_beat_total  = int'(load_words[0]);
+    case_ready_total = int'(load_words[1]);
+    if (load_words[0] == '1 || load_words[1] == '1 || case_beat_total > CASE_CAPACITY || case_ready_total > CASE_CAPACITY) begin
+      fail($sformatf("case %s has an unreadable count or more than %0d beats or requests", part, CASE_CAPACITY));
+      return;
+    end
+    $readmemh({folder, "/beats.hex"}, case_beats, 0, case_beat_total - 1);
+    $readmemh({folder, "/ready.hex"}, case_ready, 0, case_ready_total - 1);
+
+    length_words[0] = '1;
+    $readmemh({folder, "/length.hex"}, length_words);
+    trace_length = int'(length_words[0]);
+    if (length_words[0] == '1 || trace_length <= 0 || trace_length > TRACE_CAPACITY) begin
+      fail($sformatf("case %s length %08h is unreadable or over %0d", part, length_words[0], TRACE_CAPACITY));
+      return;
+    end
+    case_counts[trace_length - 1] = '1;
+    $readmemh({folder, "/trace.hex"}, trace_words, 0, trace_length - 1);
+    $readmemh({folder, "/stall_count.hex"}, case_counts, 0, trace_length - 1);
+    if (case_counts[trace_length - 1] == '1) begin
+      fail($sformatf("case %s has fewer counts than trace cycles", part));
+      return;
+    end
+
+    case_control = -1;
+    if (file_exists({folder, "/control_reset.hex"})) begin
+      case_words[0] = '1;
+      $readmemh({folder, "/control_reset.hex"}, case_words);
+      case_control = int'(case_words[0]);
+    end
+    case_beat_index   = 0;
+    case_requests     = 0;
+    case_enable_lost  = 1'b0;
+    workload_start    = -1;
+    workload_done     = 1'b0;
+    nonzeros_by_cycle.delete();
+    $display("stall: case %s, %0d beats, %0d requests, %0d cycles, TAG_STALL_COUNT %0d at the end", part, case_beat_total,
+             case_ready_total, trace_length, case_counts[trace_length - 1]);
+    loaded = 1'b1;
+  endtask
+
+  task automatic wait_case(int offset);
+    while (workload_start < 0 || cycle - workload_start < offset) @(posedge core_clk);
+  endtask
+
+  task automatic poll_stall_count();
+    logic [31:0] data;
+    while (stall_polling) begin
+      reg_read(ADDR_TAG_STALL, data);
+      wait_cycles(random_below(16));
+    end
+  endtask
+
+  task automatic start_polling();
+    stall_polling = 1'b1;
+    fork
+      poll_stall_count();
+    join_none
+  endtask
+
+  task automatic stop_polling();
+    stall_polling = 1'b0;
+    wait_read(reads_queued - 1);
+  endtask
+
+  task automatic finish_case(string what);
+    int guard;
+    guard = 0;
+    while (!workload_done) begin
+      @(posedge core_clk);
+      guard++;
+      if (guard > TRACE_CAPACITY) fail($sformatf("%s: the case never reached its last trace cycle", what));
+    end
+    stop_polling();
+    if (!streams_empty()) fail($sformatf("%s: beats left over at the end of the trace", what));
+    if (case_requests != case_ready_total) fail($sformatf("%s: %0d requests, the model made %0d", what, case_requests, case_ready_total));
+    reg_expect(ADDR_TAG_STALL, case_counts[trace_length - 1], {what, ": TAG_STALL_COUNT at the end"});
+  endtask
+
+  // A read queued while the core is in reset is the first access after it
+  task automatic core_reset_read(string what, logic load_next);
+    logic loaded;
+    int   ticket;
+    int   guard;
+    core_pin_request = 1'b0;
+    guard            = 0;
+    while (!core_logic_reset) begin
+      @(posedge core_clk);
+      guard++;
+      if (guard > 40) fail("the core never entered reset");
+    end
+    ticket = queue_read(ADDR_TAG_STALL, 32'h0, '1, RESP_OKAY, {"TAG_STALL_COUNT as the first access after a core reset ", what});
+    responses_held = 1'b0;
+    if (load_next) begin
+      load_case("part_b", loaded);
+    end
+    wait_cycles(8);
+    core_pin_request = 1'b1;
+    wait_read(ticket);
+    if (read_address_cycle <= core_out_cycle || read_address_cycle - core_out_cycle > 4) begin
+      fail($sformatf("TAG_STALL_COUNT read %0d cycles after the core reset ended", read_address_cycle - core_out_cycle));
+    end
+  endtask
+
+  task automatic run_stall();
+    logic        loaded;
+    logic [31:0] data;
+    logic [31:0] value;
+    int          ticket;
+    int          guard;
+    int          first;
+    cycle_limit      = 20000;
+    random_state     = 64'h2602_5347_4502_0028;
+    element_workload = 1'b1;
+    split_minimum    = 200;
+    load_case("part_a", loaded);
+    if (!loaded) return;
+    if (case_control < 0) fail("case part_a names no control reset");
+    bring_up(1'b0);
+    reg_expect(ADDR_TAG_STALL, 32'h0, "TAG_STALL_COUNT after reset");
+    case_active      = 1'b1;
+    stall_checked    = 1'b1;
+    workload_waiting = 1'b1;
+    reg_write(ADDR_CTRL, 32'h1);
+    start_polling();
+
+    // Writes of the counter and of the next address in the first stall
+    first = case_first_stall(0);
+    if (first < 0) fail("case part_a has no tag stall");
+    wait_case(first + 20);
+    ticket = queue_write(ADDR_TAG_STALL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "write of TAG_STALL_COUNT in a stall");
+    ticket = queue_write(12'h02C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write of 02C in a stall");
+    wait_write(ticket);
+    wait_read(queue_read(12'h02C, 32'h0, '1, RESP_SLVERR, "read of 02C in a stall"));
+
+    // Control reset alone in the last stall, with the count read as it ends
+    wait_case(case_control - 40);
+    stop_polling();
+    wait_case(case_control);
+    ctl_pin_request  = 1'b0;
+    case_enable_lost = 1'b1;
+    guard            = 0;
+    while (!(ctl_armed && ctl_logic_reset)) begin
+      @(posedge core_clk);
+      guard++;
+      if (guard > 40) fail("the control domain never entered reset");
+    end
+    ticket = queue_read(ADDR_TAG_STALL, 32'h0, '0, RESP_OKAY, "TAG_STALL_COUNT as the first access after a control reset", 0, 1'b1);
+    wait_cycles(20);
+    ctl_pin_request = 1'b1;
+    wait_read(ticket);
+    if (read_address_cycle <= ctl_out_cycle || read_address_cycle - ctl_out_cycle > 4) begin
+      fail($sformatf("TAG_STALL_COUNT read %0d cycles after the control reset ended", read_address_cycle - ctl_out_cycle));
+    end
+    if (stall_expected(read_address_cycle + 1) == stall_expected(workload_start + case_control)) begin
+      fail("case part_a: the count does not move across the control reset");
+    end
+    $display("stall: TAG_STALL_COUNT %0d, sampled %0d cycles after the control reset ended", read_results[ticket][31:0],
+             read_address_cycle - ctl_out_cycle + 1);
+    start_polling();
+    finish_case("tag stalls, part A");
+    wait_status(32'h7, STATUS_DRAINED, 3000, "DRAINED after the control reset");
+    check_counters("tag stalls, part A");
+
+    // Core reset alone with the pool empty and the root waiting
+    case_active   = 1'b0;
+    stall_checked = 1'b0;
+    data          = case_counts[trace_length - 1];
+    reg_write(ADDR_CTRL, 32'h1);
+    responses_held = 1'b1;
+    /*verilator unroll_disable*/
+    for (int c = 0; c < TAGS + 24; c++) begin
+      add_beat(c % STREAMS, 1'b0, 32'h7F00_0000 + 32'(16 * c), 24'(random_word()), random_value());
+    end
+    add_markers();
+    guard = 0;
+    while (outstanding < TAGS) begin
+      @(posedge core_clk);
+      guard++;
+      if (guard > 2000) fail($sformatf("only %0d tags handed out with the responses held", outstanding));
+    end
+    wait_cycles(40);
+    reg_read(ADDR_TAG_STALL, value);
+    if (value <= data) fail($sformatf("TAG_STALL_COUNT reads %0d in a stall, %0d before it", value, data));
+    core_reset_read("in a stall", 1'b1);
+
+    // Part B from the cleared count
+    case_active      = 1'b1;
+    stall_checked    = 1'b1;
+    workload_waiting = 1'b1;
+    start_polling();
+    finish_case("tag stalls, part B");
+    $display("stall: %0d reads of TAG_STALL_COUNT matched the model, %0d of them in a stall", stall_reads, stall_reads_moving);
+    stop_and_check("tag stalls, part B");
+
+    // Core reset alone in idle, with the event register clear
+    stall_checked = 1'b0;
+    if (case_counts[trace_length - 1] == 0) fail("case part_b ends with a zero count");
+    core_reset_read("in idle", 1'b0);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2608,7 +2933,7 @@
     logic [11:0] unmapped [6];
     int          ticket;
     cycle_limit = 20000;
-    unmapped    = '{12'h028, 12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
+    unmapped    = '{12'h02C, 12'h030, 12'h03C, 12'h100, 12'h800, 12'hFFC};
 
     // STATUS is the first access after reset. It is queued once the control
     // domain is in reset, since nothing is judged before reset has acted.
@@ -2632,7 +2957,7 @@
     reg_expect(ADDR_STATUS, STATUS_DRAINED, "STATUS after reset");
     reg_expect(ADDR_ERROR, 32'h0, "ERROR after reset");
     /*verilator unroll_disable*/
-    for (logic [11:0] address = ADDR_NZ_COUNT; address <= ADDR_DROP_COUNT; address += 4) begin
+    for (logic [11:0] address = ADDR_NZ_COUNT; address <= ADDR_TAG_STALL; address += 4) begin
       ticket = queue_read(address, 32'h0, '1, RESP_OKAY, "counter after reset");
     end
     wait_read(ticket);
@@ -2678,7 +3003,7 @@
 
     // Read-only registers ignore writes
     /*verilator unroll_disable*/
-    for (logic [11:0] address = ADDR_ID; address <= ADDR_DROP_COUNT; address += 4) begin
+    for (logic [11:0] address = ADDR_ID; address <= ADDR_TAG_STALL; address += 4) begin
       if (address != ADDR_CTRL && address != ADDR_ERROR) begin
         ticket = queue_write(address, 32'hA5A5_A5A5, 4'hF, RESP_OKAY, "write of a read-only register");
       end
@@ -2692,6 +3017,7 @@
     ticket = queue_read(ADDR_REQUEST_COUNT, 32'h0, '1, RESP_OKAY, "REQUEST_COUNT after a write");
     ticket = queue_read(ADDR_PRODUCT_COUNT, 32'h0, '1, RESP_OKAY, "PRODUCT_COUNT after a write");
     ticket = queue_read(ADDR_DROP_COUNT, 32'h1, '1, RESP_OKAY, "DROP_COUNT after a write");
+    ticket = queue_read(ADDR_TAG_STALL, 32'h0, '1, RESP_OKAY, "TAG_STALL_COUNT after a write");
     wait_read(ticket);
 
     // A read and a write of CTRL at the same edge return the old value
@@ -2873,9 +3199,9 @@
   endfunction
 
   initial begin
-    string known [10];
+    string known [11];
     logic  found;
-    known = '{"workload", "latency", "random", "reset", "response", "pool", "phase", "axi", "product", "firstbeat"};
+    known = '{"workload", "latency", "random", "reset", "response", "pool", "phase", "axi", "product", "firstbeat", "stall"};
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
     end
@@ -2949,4 +3275,10 @@
     pass();
   end
 
+  initial if ($test$plusargs("test=stall")) begin
+    wait_cycles(1);
+    run_stall();
+    pass();
+  end
+
 endmodule
