diff -ruN a/tb/pte_tb.sv b/tb/pte_tb.sv
--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -517,6 +517,7 @@
     wait_core(status);
     reg_write(REG_DRAM_BASE, base);
     wait_ready(restore);
+    if ($test$plusargs("prefetch")) reg_write(REG_CTRL, 32'h1);
   endtask
 
   task automatic irq_settle();
diff -ruN a/tb/pte_tb_directed.svh b/tb/pte_tb_directed.svh
--- a/tb/pte_tb_directed.svh
+++ b/tb/pte_tb_directed.svh
@@ -61,6 +61,13 @@
     "power_first_start": test_power_first_start();
     "power_table_errors": test_power_table_errors();
     "power_held_frame": test_power_held_frame();
+    "prefetch_stream": test_prefetch_stream();
+    "prefetch_off": test_prefetch_off();
+    "prefetch_full_table": test_prefetch_full_table();
+    "prefetch_merge": test_prefetch_merge();
+    "dr05_evicted_before_probe": test_dr05_evicted_before_probe();
+    "dr05_hit_never_parks": test_dr05_hit_never_parks();
+    "prefetch_under_misses": test_prefetch_under_misses();
     default: known = 0;
   endcase
 endtask
@@ -1050,3 +1057,5 @@
   reg_write(REG_IRQ_STATUS, 32'h1F);
   check_counters();
 endtask
+
+`include "pte_prefetch_tests.svh"
diff -ruN a/model/pte_model.sv b/model/pte_model.sv
--- a/model/pte_model.sv
+++ b/model/pte_model.sv
@@ -27,7 +27,7 @@
   localparam bit [11:0] REG_CRC_ERROR_COUNT = 12'h050;
   localparam bit [11:0] REG_FLASH_ERROR_COUNT = 12'h054;
   localparam bit [11:0] REG_DRAM_ERROR_COUNT = 12'h058;
-  localparam bit [31:0] ID_VALUE = 32'h5054_4501;
+  localparam bit [31:0] ID_VALUE = 32'h5054_4502;
 
   localparam int IRQ_WB_FAILED = 0;
   localparam int IRQ_FETCH_FAILED = 1;
