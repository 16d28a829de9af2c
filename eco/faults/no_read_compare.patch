deliberate test bug: the ECO's compare with the read stage left out, which the ECO's bench must catch

--- a/build/eco_patch/rtl/rtu_bank_scheduler.v
+++ b/build/eco_patch/rtl/rtu_bank_scheduler.v
@@ -227,7 +227,7 @@
   wire [6:0] entry1_next = capture_load[1] ? run_entry1 : capture_entry1;
   wire [6:0] read_capture = issue_tag[0] ? entry1_next : entry0_next;
   wire [6:0] data_capture = read_tag[0] ? entry1_next : entry0_next;
-  wire       read_hit = issue_merge && issue_tag[7:1] == read_capture;
+  wire       read_hit = 1'b0;
   wire       data_hit = read_merge && read_tag[7:1] == data_capture;
   wire       window0_hit = (read_hit && !issue_tag[0]) || (data_hit && !read_tag[0]);
   wire       window1_hit = (read_hit && issue_tag[0]) || (data_hit && read_tag[0]);
