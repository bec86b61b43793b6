diff -ruN a/tb/tmvp_tb.sv b/tb/tmvp_tb.sv
--- a/tb/tmvp_tb.sv
+++ b/tb/tmvp_tb.sv
@@ -37,6 +37,7 @@
   localparam logic [7:0] REG_MISS_COUNT = 8'h18;
   localparam logic [7:0] REG_CLEAR      = 8'h1C;
   localparam logic [7:0] REG_ID         = 8'h20;
+  localparam logic [7:0] REG_STALL_COUNT = 8'h24;
   localparam logic [31:0] ID_VALUE      = 32'h544D5650;
 
   localparam int STATUS_BUSY    = 0;
@@ -470,6 +471,137 @@
   bit         core_reset_since_start = 1'b0;
 
   // ==========================================================================
+  // Stall count
+  // ==========================================================================
+
+  // A lookup taken in cycle t and answered in cycle r can stall at its window
+  // check from t + 2 to r - 13, or to r - 3 when it was answered without a
+  // memory access.
+  localparam int WINDOW_CHECK_CYCLES = 2;
+  localparam int BANK_TAIL_CYCLES    = 13;
+  localparam int MISS_TAIL_CYCLES    = 3;
+  localparam int OUTSIDE_LATENCY     = 4;
+
+  typedef struct {
+    longint accepted;
+    longint answered;
+    longint last_stall;
+    bit     exact;
+    bit     outside;
+  } stall_record_t;
+
+  stall_record_t stall_records[$];
+  longint        stall_least = 0;
+  longint        stall_most = 0;
+  int            stall_alone = 0;
+  int            stall_alone_stalled = 0;
+  int            stall_lookups = 0;
+
+  // A response without valid or center bits needed no memory access, which
+  // inside the picture makes it a miss. Outside the picture it is answered
+  // at the window check. The response cycle r is exact only when
+  // lk_rsp_ready did not hold the response.
+  function automatic void note_stall(lookup_t lookup, result_t seen, bit held);
+    stall_record_t record;
+    bit            no_access;
+    bit            maybe_miss;
+    no_access = !seen.l0.valid && !seen.l0.center && !seen.l1.valid && !seen.l1.center;
+    maybe_miss = no_access && (lookup.in_picture || lookup.has_alternative);
+    record.accepted = lookup.accepted;
+    record.answered = core_cycle;
+    record.exact = !held && !maybe_miss;
+    record.outside = no_access && !maybe_miss;
+    if (!no_access)
+      record.last_stall = core_cycle - BANK_TAIL_CYCLES;
+    else if (maybe_miss)
+      record.last_stall = core_cycle - MISS_TAIL_CYCLES;
+    else
+      record.last_stall = lookup.accepted + WINDOW_CHECK_CYCLES - 1;
+    stall_records.push_back(record);
+  endfunction
+
+  function automatic longint span_from(longint first, longint last, longint from_cycle);
+    if (first < from_cycle)
+      first = from_cycle;
+    return (last >= first) ? last - first + 1 : 0;
+  endfunction
+
+  // Least and most STALL_COUNT growth over the recorded lookups. A lookup
+  // with no other taken from its accept to its response stalls in exactly
+  // its interval, and the others together at most in the union of theirs.
+  function automatic void stall_bounds();
+    longint        keys[$];
+    int            sorted[$];
+    longint        spans[$];
+    longint        group_end;
+    longint        covered_end;
+    longint        first;
+    longint        last;
+    int            group_start;
+    int            member;
+    stall_record_t record;
+
+    stall_least = 0;
+    stall_alone = 0;
+    stall_alone_stalled = 0;
+    stall_lookups = stall_records.size();
+    foreach (stall_records[item])
+      keys.push_back(stall_records[item].accepted * 64'h10_0000 + longint'(item));
+    keys.sort();
+    foreach (keys[item])
+      sorted.push_back(int'(keys[item] % 64'h10_0000));
+
+    // Groups of overlapping lookups
+    group_start = 0;
+    while (group_start < sorted.size()) begin
+      record = stall_records[sorted[group_start]];
+      group_end = record.answered;
+      member = group_start + 1;
+      while (member < sorted.size() && stall_records[sorted[member]].accepted <= group_end) begin
+        if (stall_records[sorted[member]].answered > group_end)
+          group_end = stall_records[sorted[member]].answered;
+        member++;
+      end
+      if (member == group_start + 1 && record.exact && record.outside) begin
+        if (record.answered - record.accepted != OUTSIDE_LATENCY)
+          fail($sformatf("lookup outside the picture alone in the unit, taken in cycle %0d, answered after %0d cycles",
+                         record.accepted, record.answered - record.accepted));
+      end else if (member == group_start + 1 && record.exact) begin
+        stall_alone++;
+        if (record.answered - record.accepted < LATENCY)
+          fail($sformatf("lookup alone in the unit, taken in cycle %0d, answered after %0d cycles",
+                         record.accepted, record.answered - record.accepted));
+        if (record.answered - record.accepted > LATENCY)
+          stall_alone_stalled++;
+        stall_least += span_from(record.accepted + WINDOW_CHECK_CYCLES, record.last_stall, 0);
+      end else begin
+        for (int index = group_start; index < member; index++) begin
+          record = stall_records[sorted[index]];
+          first = record.accepted + WINDOW_CHECK_CYCLES;
+          if (record.last_stall >= first)
+            spans.push_back(first * 64'h100_0000 + (record.last_stall - first));
+        end
+      end
+      group_start = member;
+    end
+
+    // Union of the other lookups' intervals
+    spans.sort();
+    covered_end = -1;
+    stall_most = stall_least;
+    foreach (spans[item]) begin
+      first = spans[item] / 64'h100_0000;
+      last = first + spans[item] % 64'h100_0000;
+      if (first <= covered_end)
+        first = covered_end + 1;
+      if (last >= first)
+        stall_most += last - first + 1;
+      if (last > covered_end)
+        covered_end = last;
+    end
+  endfunction
+
+  // ==========================================================================
   // Resets in the core domain
   // ==========================================================================
 
@@ -583,6 +715,7 @@
     end
     if (lookup.miss)
       misses_answered++;
+    note_stall(lookup, seen, rsp_waiting[lane]);
     if (lookup.strict) begin
       strict_count++;
       if (latency != LATENCY)
@@ -2196,6 +2329,8 @@
       int       rate;
       int       br_share;
 
+      claim_stall_cases("workload");
+
       void'(add_region(32'h1000_0000, 3840, 2160, 100, 0));
       void'(add_region(32'h2000_0000, 3840, 2160, 0, 0));
       params = '0;
@@ -2260,6 +2395,7 @@
                        rate, 1960 * SCALERS_PER_BANK));
       wait_writeback("workload");
       final_checks();
+      stall_figure("workload");
       $display("FIGURE cycles %0d", core_cycle);
     endtask
 
@@ -2617,6 +2753,8 @@
       int       w;
       int       h;
 
+      claim_stall_cases("center");
+
       void'(add_region(32'h1000_0000, 1920, 1080, 300, 500));
       params = random_params();
       params.lt_l0 = 1'b1;
@@ -2629,6 +2767,7 @@
       // Interior row: columns 3 to 5 warm, lookups in 4 and 5
       warm_columns(2, 3, 5);
       settle_window();
+      stall_mark();
       for (int log2w = 2; log2w <= 7; log2w++)
         for (int log2h = 2; log2h <= 7; log2h++) begin
           w = 1 << log2w;
@@ -2642,6 +2781,7 @@
           edge_case(4 * 128, 3 * 128 - h, log2w, log2h);
         end
       settle_window();
+      stall_unchanged("lookups in valid columns", "center: stall count: no growth in valid columns");
 
       // Right edge of the picture: columns 12 to 14
       warm_columns(2, 12, 14);
@@ -2767,6 +2907,8 @@
       picture_t picture;
       lookup_t  lookup;
 
+      claim_stall_cases("window");
+
       void'(add_region(32'h4000_0000, 7680, 4320, 200, 0));
       picture = make_picture(7680, 4320, 32'h4000_0000, 32'h2000_0000, random_params());
       begin_picture(picture);
@@ -2873,6 +3015,486 @@
       expect_miss_count(0);
       row_change_cases();
       final_checks();
+      stall_figure("window");
+      stall_cases();
+      final_checks();
+    endtask
+
+    // ==========================================================================
+    // Stall count
+    // ==========================================================================
+
+    logic [31:0] stall_base = '0;
+    int          stall_lane = 0;
+
+    localparam int STALL_CLEAR_WRITES = 12;
+    localparam int STALL_HOLD_CYCLES  = 40;
+
+    // The AXI side goes quiet for a few hundred ns between the columns of a
+    // prefetch while each column is written into the banks, so a shorter
+    // quiet time does not show that the prefetch has ended.
+    localparam int PREFETCH_QUIET_CYCLES = 600;
+
+    typedef enum {ALONE_NO_STALL, ALONE_STALLED, ALONE_OUTSIDE} alone_kind_t;
+
+    // Directed cases
+    function automatic void claim_stall_cases(string test);
+      case (test)
+        "workload": begin
+          case_claim("workload: stall count: bound over the whole run");
+          case_claim("workload: stall count: FIGURE stall_cycles over every lookup");
+        end
+        "window": begin
+          case_claim("window: stall count: bound over the whole run");
+          case_claim("window: stall count: FIGURE stall_cycles over every lookup");
+          case_claim("window: stall count: lookup alone opening a row", 2);
+          case_claim("window: stall count: lookup alone in a valid column", 5);
+          case_claim("window: stall count: lookup alone outside the picture");
+          case_claim("window: stall count: lookup alone beyond the prefetch");
+          case_claim("window: stall count: lookup alone while its column is fetched");
+          case_claim("window: stall count: lookup alone with BR in a column not yet fetched");
+          case_claim("window: stall count: exact growth over lookups alone");
+          case_claim("window: stall count: four lanes stalling together");
+        end
+        "center":
+          case_claim("center: stall count: no growth in valid columns");
+        "registers": begin
+          case_claim("registers: stall count: exact growth for a lookup opening a row");
+          case_claim("registers: stall count: CLEAR bit 3 with both counters non-zero");
+          case_claim("registers: stall count: exact growth after CLEAR bit 3");
+          case_claim("registers: stall count: other CLEAR bits and writes with a non-zero count");
+          case_claim("registers: stall count: CLEAR bits 2 and 3 with both counters non-zero");
+          case_claim("registers: stall count: CLEAR bit 3 during a stall", STALL_CLEAR_WRITES);
+        end
+        "resets": begin
+          case_claim("resets: stall count: exact growth before a core reset");
+          case_claim("resets: stall count: idle resets with a non-zero count");
+          case_claim("resets: stall count: core reset during a stall");
+          case_claim("resets: stall count: configuration reset during a stall");
+          case_claim("resets: stall count: more than 1023 stalls in a configuration reset");
+        end
+        "idle":
+          case_claim("idle: stall count: zero after power-up");
+        default: ;
+      endcase
+    endfunction
+
+    task automatic expect_stall_count(logic [31:0] expected, string what);
+      logic [31:0] value;
+      reg_read(REG_STALL_COUNT, value);
+      if (value != expected)
+        fail($sformatf("STALL_COUNT reads %0d %s, expected %0d", value, what, expected));
+    endtask
+
+    // Starts a run of lookups over which STALL_COUNT is checked
+    task automatic stall_mark();
+      wait_answered("stall count");
+      wait_ns(STATUS_DELAY_NS);
+      reg_read(REG_STALL_COUNT, stall_base);
+      stall_records.delete();
+    endtask
+
+    // Growth since the mark against the lookups' stall cycles, and a new mark.
+    // The case named by exact is counted when every lookup of the run was
+    // alone in the unit and at least one of them stalled.
+    task automatic stall_check(string what, string exact, output logic [31:0] value);
+      longint grown;
+      wait_answered(what);
+      wait_ns(STATUS_DELAY_NS);
+      reg_read(REG_STALL_COUNT, value);
+      grown = longint'(value - stall_base);
+      stall_bounds();
+      $display("stall count, %s: %0d lookups, %0d alone (%0d stalling), grew by %0d, expected %0d to %0d",
+               what, stall_records.size(), stall_alone, stall_alone_stalled, grown, stall_least, stall_most);
+      if (exact != "" && stall_lookups > 0 && stall_least == stall_most && stall_least > 0)
+        case_seen(exact);
+      if (grown < stall_least || grown > stall_most)
+        fail($sformatf("STALL_COUNT %s: grew by %0d from %0d, expected %0d to %0d", what, grown, stall_base,
+                       stall_least, stall_most));
+      stall_base = value;
+      stall_records.delete();
+    endtask
+
+    // STALL_COUNT over every lookup of the test so far
+    task automatic stall_figure(string test);
+      logic [31:0] value;
+      bit          whole;
+      whole = stall_records.size() == answered_total && answered_total == accepted_total;
+      stall_check(test, "", value);
+      if (stall_most > 0)
+        case_seen({test, ": stall count: bound over the whole run"});
+      if (whole && stall_most > 0)
+        case_seen({test, ": stall count: FIGURE stall_cycles over every lookup"});
+      $display("FIGURE stall_cycles %0d", value);
+    endtask
+
+    // A run in which no lookup can have stalled
+    task automatic stall_unchanged(string what, string name);
+      logic [31:0] value;
+      stall_check(what, "", value);
+      if (stall_lookups > 0 && stall_most == 0)
+        case_seen(name);
+    endtask
+
+    // True when the lookup recorded at index is the last one, was alone in
+    // the unit, and was answered as kind says
+    function automatic bit alone_as(int index, alone_kind_t kind);
+      stall_record_t record;
+      longint        latency;
+      if (stall_records.size() != index + 1)
+        return 1'b0;
+      record = stall_records[index];
+      if (!record.exact || (index > 0 && stall_records[index - 1].answered > record.accepted))
+        return 1'b0;
+      latency = record.answered - record.accepted;
+      case (kind)
+        ALONE_NO_STALL: return !record.outside && latency == LATENCY;
+        ALONE_STALLED:  return !record.outside && latency > LATENCY;
+        default:        return record.outside;
+      endcase
+    endfunction
+
+    task automatic lookup_alone(lookup_t lookup, string name = "", alone_kind_t kind = ALONE_STALLED);
+      int index;
+      index = stall_records.size();
+      push_lookup(stall_lane, lookup);
+      stall_lane = (stall_lane + 1) % LANES;
+      wait_answered("lookup alone");
+      if (name != "" && alone_as(index, kind))
+        case_seen(name);
+    endtask
+
+    // A CU inside the picture whose positions stay in its own CTU column
+    function automatic lookup_t cu_in_column(int column, int row);
+      lookup_t lookup;
+      for (int attempt = 0; attempt < 64; attempt++) begin
+        lookup = random_cu_inside(column, row);
+        if (lookup.max_column == column)
+          return lookup;
+      end
+      return cu_in_ctu(column, row, 3, 3);
+    endfunction
+
+    // A CU of the given shape in CTU (column, row) whose positions stay in
+    // that column
+    function automatic lookup_t shape_in_column(int column, int row, int log2w, int log2h);
+      lookup_t lookup;
+      for (int attempt = 0; attempt < 64; attempt++) begin
+        lookup = cu_in_ctu(column, row, log2w, log2h);
+        if (lookup.max_column == column)
+          return lookup;
+      end
+      return make_lookup(column * 128, row * 128, log2w, log2h);
+    endfunction
+
+    function automatic longint accepted_alone();
+      for (int lane = 0; lane < LANES; lane++)
+        for (int tag = 0; tag < TAGS; tag++)
+          if (tag_busy[lane][tag])
+            return outstanding[lane][tag].accepted;
+      return -1;
+    endfunction
+
+    // Lookups alone in the unit, stalling for a new row, for columns beyond
+    // the prefetch and for a fetch in flight, or not at all
+    task automatic stall_cases();
+      picture_t    picture;
+      logic [31:0] value;
+      int          region;
+      int          index;
+      int          reads;
+      int          waited;
+      longint      read_cycle;
+      longint      latest_check;
+      bit          held;
+
+      region = add_region(32'h7000_0000, 1920, 1080, 200, 100);
+      picture = make_picture(1920, 1080, 32'h7000_0000, 32'h2000_0000, random_params());
+      begin_quiet_picture(picture);
+      stall_mark();
+
+      // Row opened at column 5, then lookups in its valid columns and one
+      // outside the picture
+      lookup_alone(cu_in_ctu(5, 3, 3, 3), "window: stall count: lookup alone opening a row");
+      wait_fabric_quiet(PREFETCH_QUIET_CYCLES);
+      for (int item = 0; item < 4; item++)
+        lookup_alone(cu_in_column(random_range(5, 6), 3), "window: stall count: lookup alone in a valid column",
+                     ALONE_NO_STALL);
+      lookup_alone(make_lookup(1920 - 8, 3 * 128, 4, 3), "window: stall count: lookup alone outside the picture",
+                   ALONE_OUTSIDE);
+
+      // Beyond the prefetch, then the next column while it is fetched. Read
+      // addresses are held at a chosen burst of column 11 until the lookup
+      // has waited there, so that fetch is in flight on every seed. Both
+      // lookups keep to their own column, because a BR in column 11 would
+      // wait on the held fetch and one in column 12 would bring column 14
+      // into the prefetch. The read order check starts on a quiet fabric.
+      wait_fabric_quiet(60);
+      fetch_regions = '{region};
+      fetch_read_index = 0;
+      fetch_order_check = 1'b1;
+      fetch_hold_base = ctu_address(32'h7000_0000, 1920, 11, 3);
+      fetch_hold_burst = random_range(1, 7);
+      $display("stall count: the fetch of column 11 is held at burst %0d", fetch_hold_burst);
+      lookup_alone(shape_in_column(10, 3, 3, 3), "window: stall count: lookup alone beyond the prefetch");
+      waited = 0;
+      while (!ar_held) begin
+        @(posedge clk_fab);
+        waited++;
+        if (waited > 20000) begin
+          fail("stall count: the fetch of column 11 was never held");
+          finish_bench();
+        end
+      end
+      index = stall_records.size();
+      push_lookup(stall_lane, shape_in_column(11, 3, 4, 4));
+      stall_lane = (stall_lane + 1) % LANES;
+      wait_accepted("lookup alone while its column is fetched");
+      held = ar_held;
+      wait_core(STALL_HOLD_CYCLES);
+      ar_held = 1'b0;
+      wait_answered("lookup alone while its column is fetched");
+      if (held && alone_as(index, ALONE_STALLED))
+        case_seen("window: stall count: lookup alone while its column is fetched");
+      wait_fabric_quiet(60);
+      fetch_order_check = 1'b0;
+
+      // C in a valid column and BR in one not yet fetched
+      lookup_alone(make_lookup(14 * 128 - 16, 3 * 128 + 32, 4, 4),
+                   "window: stall count: lookup alone with BR in a column not yet fetched");
+
+      // First lookup of the next CTU row, and one after its prefetch
+      lookup_alone(cu_in_ctu(2, 4, 4, 4), "window: stall count: lookup alone opening a row");
+      wait_fabric_quiet(PREFETCH_QUIET_CYCLES);
+      lookup_alone(cu_in_column(2, 4), "window: stall count: lookup alone in a valid column", ALONE_NO_STALL);
+      stall_check("lookups alone", "window: stall count: exact growth over lookups alone", value);
+
+      // Every lane waiting for the next row in the same cycles. Each lookup
+      // must reach its window check before the row's first read address,
+      // which the bench sees up to two core cycles late.
+      reads = reads_accepted;
+      for (int lane = 0; lane < LANES; lane++)
+        push_lookup(lane, cu_in_column(6, 5));
+      wait_reads_beyond(reads, "four lanes together");
+      read_cycle = core_cycle;
+      wait_answered("four lanes together");
+      latest_check = -1;
+      foreach (stall_records[item])
+        if (stall_records[item].accepted + WINDOW_CHECK_CYCLES > latest_check)
+          latest_check = stall_records[item].accepted + WINDOW_CHECK_CYCLES;
+      if (stall_records.size() == LANES && latest_check + 2 < read_cycle)
+        case_seen("window: stall count: four lanes stalling together");
+      stall_check("four lanes together", "", value);
+    endtask
+
+    // STALL_COUNT against CLEAR, MISS_COUNT and writes
+    task automatic stall_registers();
+      picture_t    picture;
+      logic [31:0] value;
+      logic [31:0] misses;
+      longint      accepted;
+      longint      written;
+      longint      acknowledged;
+      longint      issued;
+      longint      least;
+      longint      most;
+      int          status_cycles;
+      bit          waiting;
+
+      picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
+      begin_quiet_picture(picture);
+      stall_mark();
+
+      // Row opened at column 10, then a miss in column 8
+      lookup_alone(cu_in_ctu(10, 2, 3, 3));
+      stall_check("row opened", "registers: stall count: exact growth for a lookup opening a row", value);
+      push_lookup(0, make_miss(8 * 128 + 32, 2 * 128 + 32, 4, 4));
+      stall_check("miss", "", value);
+      reg_read(REG_MISS_COUNT, misses);
+      if (value != 0 && misses != 0)
+        case_seen("registers: stall count: CLEAR bit 3 with both counters non-zero");
+
+      // Bit 3 clears STALL_COUNT alone
+      reg_write(REG_CLEAR, 32'h8);
+      expect_stall_count(0, "after CLEAR bit 3");
+      expect_miss_count(int'(misses));
+      stall_mark();
+      lookup_alone(cu_in_ctu(14, 2, 3, 3));
+      stall_check("after CLEAR bit 3", "registers: stall count: exact growth after CLEAR bit 3", value);
+      if (value != 0)
+        case_seen("registers: stall count: other CLEAR bits and writes with a non-zero count");
+
+      // The other bits, and writes to STALL_COUNT, leave it
+      reg_write(REG_CLEAR, 32'h4);
+      expect_stall_count(value, "after CLEAR bit 2");
+      expect_miss_count(0);
+      reg_write(REG_CLEAR, 32'h3);
+      expect_stall_count(value, "after CLEAR bits 0 and 1");
+      reg_write(REG_STALL_COUNT, 32'hFFFF_FFFF);
+      expect_stall_count(value, "after a write of all ones to it");
+      reg_write(REG_STALL_COUNT, 32'h0);
+      expect_stall_count(value, "after a write of zero to it");
+
+      // Bits 2 and 3 together
+      push_lookup(1, make_miss(8 * 128 + 32, 2 * 128 + 40, 3, 3));
+      wait_answered("second miss");
+      wait_ns(STATUS_DELAY_NS);
+      expect_miss_count(1);
+      reg_read(REG_STALL_COUNT, value);
+      if (value != 0)
+        case_seen("registers: stall count: CLEAR bits 2 and 3 with both counters non-zero");
+      reg_write(REG_CLEAR, 32'hC);
+      expect_stall_count(0, "after CLEAR bits 2 and 3");
+      expect_miss_count(0);
+
+      // CLEAR while a lookup stalls. A read after it holds no event older
+      // than 50 ns before the write, and every event from the write to 50 ns
+      // before the read.
+      status_cycles = int'($ceil(STATUS_DELAY_NS / core_period_ns));
+      ar_ready_permille = 0;
+      push_lookup(2, cu_in_ctu(3, 6, 3, 3));
+      wait_accepted("stall during CLEAR writes");
+      accepted = accepted_alone();
+      wait_core(100);
+      for (int item = 0; item < STALL_CLEAR_WRITES; item++) begin
+        written = core_cycle;
+        reg_write(REG_CLEAR, 32'h8);
+        acknowledged = core_cycle;
+        wait_core(random_range(60, 90));
+        issued = core_cycle;
+        reg_read(REG_STALL_COUNT, value);
+        waiting = accepted_alone() == accepted;
+        least = span_from(accepted + WINDOW_CHECK_CYCLES, issued - status_cycles, acknowledged);
+        most = span_from(accepted + WINDOW_CHECK_CYCLES, core_cycle, written - status_cycles);
+        if (longint'(value) < least || longint'(value) > most)
+          fail($sformatf("STALL_COUNT reads %0d %0d cycles after CLEAR bit 3 in a stall, expected %0d to %0d",
+                         value, core_cycle - written, least, most));
+        if (waiting && written - status_cycles > accepted + WINDOW_CHECK_CYCLES)
+          case_seen("registers: stall count: CLEAR bit 3 during a stall");
+      end
+      ar_ready_permille = 1000;
+      wait_answered("stall during CLEAR writes");
+    endtask
+
+    // STALL_COUNT across resets, idle and while a lookup stalls
+    localparam int STALL_CFG_RESET_CYCLES = 300;
+    localparam int CFG_CLEARED_NS         = 44;
+    localparam int CFG_STATUS_NS          = 150;
+    localparam int CORE_RESET_EDGES       = 4;
+    localparam int CORE_COUNT_LIMIT       = 1023;
+
+    task automatic stall_resets();
+      logic [31:0] value;
+      logic [31:0] during;
+      longint      accepted;
+      longint      asserted;
+      longint      released;
+      longint      last;
+      longint      least;
+      longint      most;
+      longint      settled;
+      int          status_cycles;
+      bit          waiting;
+      bit          through;
+
+      status_cycles = int'($ceil(STATUS_DELAY_NS / core_period_ns));
+      ar_ready_permille = 1000;
+      begin_quiet_picture(reset_picture);
+      stall_mark();
+      lookup_alone(cu_in_ctu(6, 1, 3, 3));
+      stall_check("before a core reset", "resets: stall count: exact growth before a core reset", value);
+      if (value != 0)
+        case_seen("resets: stall count: idle resets with a non-zero count");
+
+      // Core reset alone keeps STALL_COUNT, configuration reset alone clears it
+      pulse_core_reset();
+      expect_stall_count(value, "after a core reset");
+      pulse_cfg_reset();
+      expect_stall_count(0, "after a configuration reset");
+      set_picture(reset_picture);
+      start_picture();
+
+      // Core reset while a lookup stalls. Counts older than 50 ns are kept,
+      // and the lookup stalls until the cycle before the reset reaches the
+      // logic, at the fourth edge at the latest.
+      stall_mark();
+      ar_ready_permille = 0;
+      push_lookup(0, cu_in_ctu(3, 4, 3, 3));
+      wait_accepted("stall before a core reset");
+      accepted = accepted_alone();
+      wait_core(300);
+      reg_read(REG_STALL_COUNT, during);
+      ar_ready_permille = 1000;
+      fork
+        pulse_core_reset();
+        begin
+          wait (rst_core_n === 1'b0);
+          asserted = core_cycle;
+          waiting = accepted_alone() == accepted;
+        end
+      join
+      reg_read(REG_STALL_COUNT, value);
+      least = span_from(accepted + WINDOW_CHECK_CYCLES, asserted - status_cycles, 0);
+      most = span_from(accepted + WINDOW_CHECK_CYCLES, asserted + CORE_RESET_EDGES - 1, 0);
+      if (waiting && least > 0)
+        case_seen("resets: stall count: core reset during a stall");
+      $display("stall count, core reset in a stall: %0d before the reset, grew by %0d, expected %0d to %0d",
+               during - stall_base, value - stall_base, least, most);
+      if (value < during || longint'(value - stall_base) < least || longint'(value - stall_base) > most)
+        fail($sformatf("STALL_COUNT reads %0d after a core reset in a stall, %0d before it, from %0d; growth of %0d to %0d expected",
+                       value, during, stall_base, least, most));
+      start_picture();
+
+      // Configuration reset for longer than the core's count holds, while a
+      // lookup stalls
+      stall_mark();
+      ar_ready_permille = 0;
+      push_lookup(1, cu_in_ctu(8, 5, 3, 3));
+      wait_accepted("stall before a configuration reset");
+      accepted = accepted_alone();
+      wait_core(100);
+      fork
+        pulse_cfg_reset(STALL_CFG_RESET_CYCLES);
+        begin
+          wait (rst_cfg_n === 1'b0);
+          asserted = core_cycle;
+          waiting = accepted_alone() == accepted;
+          wait (rst_cfg_n === 1'b1);
+          released = core_cycle;
+          through = accepted_alone() == accepted;
+        end
+      join
+      wait_core(200);
+      ar_ready_permille = 1000;
+      wait_answered("stall across a configuration reset");
+      wait_ns(STATUS_DELAY_NS);
+      reg_read(REG_STALL_COUNT, value);
+      stall_bounds();
+      last = stall_records[0].last_stall;
+      if (stall_records.size() == 1 && stall_alone == 1 && waiting && through && last >= released)
+        case_seen("resets: stall count: configuration reset during a stall");
+      settled = released + longint'(CFG_STATUS_NS / core_period_ns);
+
+      // The core's count from the cleared crossing to the release, limited
+      // to 1,023, and everything once the first status has crossed
+      least = span_from(accepted + WINDOW_CHECK_CYCLES, (last < released) ? last : released,
+                        asserted + longint'($ceil(CFG_CLEARED_NS / core_period_ns)));
+      if (least > CORE_COUNT_LIMIT) begin
+        case_seen("resets: stall count: more than 1023 stalls in a configuration reset");
+        least = CORE_COUNT_LIMIT;
+      end
+      least += span_from(accepted + WINDOW_CHECK_CYCLES, last, settled);
+      most = span_from(accepted + WINDOW_CHECK_CYCLES, (last < settled) ? last : settled, asserted - status_cycles);
+      if (most > CORE_COUNT_LIMIT)
+        most = CORE_COUNT_LIMIT;
+      most += span_from(accepted + WINDOW_CHECK_CYCLES, last, released);
+      $display("stall count, configuration reset in a stall of %0d cycles: reads %0d, expected %0d to %0d",
+               stall_least, value, least, most);
+      if (longint'(value) < least || longint'(value) > most)
+        fail($sformatf("STALL_COUNT reads %0d after a configuration reset of %0d cycles in a stall, expected %0d to %0d",
+                       value, released - asserted, least, most));
+      stall_records.delete();
+      set_picture(reset_picture);
     endtask
 
     // ==========================================================================
@@ -3181,6 +3803,7 @@
       case_claim("resets: configuration reset with lookups in flight");
       case_claim("resets: first register access after a configuration reset");
       case_claim("resets: all resets together with lookups in flight");
+      claim_stall_cases("resets");
 
       void'(add_region(32'h1000_0000, 1920, 1080, 200, 100));
       void'(add_region(32'h2000_0000, 1920, 1080, 200, 100));
@@ -3206,6 +3829,9 @@
         $display("resets: all resets in traffic done at %0.0f ns", $realtime);
       end
       final_checks();
+      stall_resets();
+      $display("resets: stall count across resets done at %0.0f ns", $realtime);
+      final_checks();
     endtask
 
     // ==========================================================================
@@ -3456,6 +4082,7 @@
       case_claim("registers: SLVERR response, then CLEAR");
       case_claim("registers: lookups taken on both sides of a start");
       case_claim("registers: start while lookups wait for a refill");
+      claim_stall_cases("registers");
 
       // Reset values, ID and unmapped addresses
       for (int item = 0; item <= 8; item++)
@@ -3467,7 +4094,7 @@
       if (register_writes == 0)
         case_seen("registers: reset values read before any write");
       for (int item = 0; item < 5; item++) begin
-        address = (item == 0) ? 8'h24 : (item == 1) ? 8'h3C : (item == 2) ? 8'h40 : (item == 3) ? 8'h80 : 8'hFC;
+        address = (item == 0) ? 8'h28 : (item == 1) ? 8'h3C : (item == 2) ? 8'h40 : (item == 3) ? 8'h80 : 8'hFC;
         reg_write(address, 32'hFFFF_FFFF);
         reg_read(address, value);
         if (value != 0)
@@ -3621,6 +4248,8 @@
 
       fetch_across_start(1'b0);
       final_checks();
+      stall_registers();
+      final_checks();
     endtask
 
     task automatic start_with_held_refill(int column, picture_t next);
@@ -4390,8 +5019,12 @@
     task automatic test_idle();
       picture_t picture;
       real      start_ns;
+      claim_stall_cases("idle");
       void'(add_region(32'h1000_0000, 1920, 1080, 200, 0));
       picture = make_picture(1920, 1080, 32'h1000_0000, 32'h2000_0000, random_params());
+      if (accepted_total == 0)
+        case_seen("idle: stall count: zero after power-up");
+      expect_stall_count(0, "after power-up");
       begin_picture(picture);
       warm_columns(1, 0, 1);
       settle_window();
