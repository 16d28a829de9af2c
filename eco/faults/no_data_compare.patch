deliberate test bug: the ECO's compare with the data stage left out, which the ECO's bench must catch

--- a/build/eco_patch/rtl/rtu_bank_scheduler.v
+++ b/build/eco_patch/rtl/rtu_bank_scheduler.v
@@ -228,7 +228,7 @@
   wire [6:0] read_capture = issue_tag[0] ? entry1_next : entry0_next;
   wire [6:0] data_capture = read_tag[0] ? entry1_next : entry0_next;
   wire       read_hit = issue_merge && issue_tag[7:1] == read_capture;
-  wire       data_hit = read_merge && read_tag[7:1] == data_capture;
+  wire       data_hit = 1'b0;
   wire       window0_hit = (read_hit && !issue_tag[0]) || (data_hit && !read_tag[0]);
   wire       window1_hit = (read_hit && issue_tag[0]) || (data_hit && read_tag[0]);
 
