# Release 3.1: a bench run can go on with a second case (+then=NAME), and a
# decision that a case marks late must be presented after its release cycle.
# The case files read are printed. Applied by eco/make_tree.py to a copy.

--- a/tb/ibiza_gnn_tb.sv	2026-12-26 00:21:22.011430197 +0000
+++ b/tb/ibiza_gnn_tb.sv	2026-12-26 00:24:21.487713366 +0000
@@ -78,6 +78,7 @@
   localparam int KIND_GATHER_CONFLICT = 2;
   localparam int KIND_HELD            = 3;
   localparam int KIND_CYCLES          = 4;
+  localparam int KIND_LATE            = 5;
 
   localparam int SINK_READY  = 0;
   localparam int SINK_RANDOM = 1;
@@ -741,6 +742,9 @@
     if (first_presented > release_queue[0]) begin
       late_count++;
     end else begin
+      if (entry[128 + KIND_LATE])
+        fail($sformatf("decision %0d presented at its release cycle %0d, the case expects it late",
+                       expected_index, release_queue[0]));
       if (latency_seen >= 0 && latency != latency_seen)
         fail($sformatf("latency %0d cycles, earlier decisions took %0d", latency, latency_seen));
       latency_seen = latency;
@@ -922,12 +926,82 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // Second case of a run
+  // ----------------------------------------------------------------------------
+
+  // A run can go on with a second case (+then=NAME), so that new cases fit in
+  // the sign-off limit on runs. The END of the first case becomes a sync on
+  // all its decisions, and the second case's decision counts and cycle limit
+  // are moved up by those of the first.
+  logic [79:0]  then_stream [IN_DEPTH];
+  logic [143:0] then_expected [EXP_DEPTH];
+
+  task automatic append_case(input string name);
+    string     then_in;
+    string     then_exp;
+    int        end_index;
+    int        first_count;
+    int        first_limit;
+    int        index;
+    int        count;
+    bit [7:0]  op;
+    bit [63:0] data;
+
+    then_in = {"tests/cases/", name, ".in.hex"};
+    then_exp = {"tests/cases/", name, ".exp.hex"};
+    foreach (then_stream[i]) then_stream[i] = '1;
+    foreach (then_expected[i]) then_expected[i] = '1;
+    $readmemh(then_in, then_stream);
+    $readmemh(then_exp, then_expected);
+
+    end_index = -1;
+    for (int i = 0; i < IN_DEPTH && end_index < 0; i++)
+      if (stream[i][79:72] == OP_END) end_index = i;
+    if (end_index < 0 || then_stream[0] === '1) begin
+      $display("BENCH FAIL: no readable case %s after the first", then_in);
+      $fatal(1, "no case");
+    end
+    first_limit = int'(stream[end_index][63:32]);
+    first_count = int'(stream[end_index][31:0]);
+    stream[end_index] = {OP_SYNC, 8'h00, 32'd0, 32'(first_count)};
+
+    index = end_index + 1;
+    for (int i = 0; i < IN_DEPTH && then_stream[i] !== '1; i++) begin
+      if (index >= IN_DEPTH) begin
+        $display("BENCH FAIL: cases %s and %s exceed %0d stream entries", test_name, name, IN_DEPTH);
+        $fatal(1, "no room");
+      end
+      op = then_stream[i][79:72];
+      data = then_stream[i][63:0];
+      case (op)
+        OP_SYNC:  data[31:0] = data[31:0] + 32'(first_count);
+        OP_RESET: data[63:32] = data[63:32] + 32'(first_count);
+        OP_END: begin
+          data[31:0] = data[31:0] + 32'(first_count);
+          data[63:32] = data[63:32] + 32'(first_limit);
+        end
+        default: ;
+      endcase
+      stream[index] = {op, then_stream[i][71:64], data};
+      index++;
+    end
+
+    count = 0;
+    for (int i = 0; i < EXP_DEPTH && then_expected[i] !== '1; i++) begin
+      if (first_count + i < EXP_DEPTH) expected[first_count + i] = then_expected[i];
+      count++;
+    end
+    $display("case files %s, %s follow, %0d decisions", then_in, then_exp, count);
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Cycle loop
   // ----------------------------------------------------------------------------
 
   initial begin
     string in_file;
     string expected_file;
+    string then_name;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
     if ($value$plusargs("seed=%d", seed)) begin
@@ -944,6 +1018,8 @@
     foreach (expected[i]) expected[i] = '1;
     $readmemh(in_file, stream);
     $readmemh(expected_file, expected);
+    $display("case files %s, %s", in_file, expected_file);
+    if ($value$plusargs("then=%s", then_name)) append_case(then_name);
 
     cycle_limit = 0;
     for (int i = 0; i < IN_DEPTH && cycle_limit == 0; i++)
