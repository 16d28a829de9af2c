--- a/rtl/rtu_bank_scheduler.v
+++ b/rtl/rtu_bank_scheduler.v
@@ -216,7 +216,23 @@
   wire       bank1_next = capture_load[1] ? run_entry1[0] : capture_entry1[0];
   wire       blocked0_next = data_merge && data_tag[1:0] == {bank0_next, 1'b0};
   wire       blocked1_next = data_merge && data_tag[1:0] == {bank1_next, 1'b1};
-  wire [1:0] ready_next = pending_next & ~{blocked1_next, blocked0_next};
+
+  // WINDOW COMPARE
+  // A merge also waits while a merge of its own entry will be in the read or read data stage, because
+  // its read would come before that merge's write. The add stage needs no compare, since the same
+  // entry is on the same bank and the bank check above holds the merge already. Nor does the issue
+  // stage: a second run of an entry can be captured at the edge at which the first one's merge issues
+  // only after a close and a new edge of its slot, which the slot rule excludes.
+  wire [6:0] entry0_next = capture_load[0] ? run_entry0 : capture_entry0;
+  wire [6:0] entry1_next = capture_load[1] ? run_entry1 : capture_entry1;
+  wire [6:0] read_capture = issue_tag[0] ? entry1_next : entry0_next;
+  wire [6:0] data_capture = read_tag[0] ? entry1_next : entry0_next;
+  wire       read_hit = issue_merge && issue_tag[7:1] == read_capture;
+  wire       data_hit = read_merge && read_tag[7:1] == data_capture;
+  wire       window0_hit = (read_hit && !issue_tag[0]) || (data_hit && !read_tag[0]);
+  wire       window1_hit = (read_hit && issue_tag[0]) || (data_hit && read_tag[0]);
+
+  wire [1:0] ready_next = pending_next & ~{blocked1_next, blocked0_next} & ~{window1_hit, window0_hit};
   wire [1:0] issue_next = {ready_next[1] && !ready_next[0], ready_next[0]};
 
   always @(posedge clk) begin
