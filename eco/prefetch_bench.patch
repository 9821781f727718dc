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
     "power_first_start": run_test(42);
     "power_table_errors": run_test(43);
     "power_held_frame": run_test(44);
+    "prefetch_stream": run_test(49);
+    "prefetch_off": run_test(50);
+    "prefetch_full_table": run_test(51);
+    "prefetch_merge": run_test(52);
+    "dr05_evicted_before_probe": run_test(53);
+    "dr05_hit_never_parks": run_test(54);
+    "prefetch_under_misses": run_test(55);
     default: known = 0;
   endcase
 endtask
@@ -1078,3 +1085,14 @@
 `PTE_TEST_PROCESS(42, test_power_first_start())
 `PTE_TEST_PROCESS(43, test_power_table_errors())
 `PTE_TEST_PROCESS(44, test_power_held_frame())
+
+`include "pte_prefetch_tests.svh"
+
+// one process for each test of the final revision
+`PTE_TEST_PROCESS(49, test_prefetch_stream())
+`PTE_TEST_PROCESS(50, test_prefetch_off())
+`PTE_TEST_PROCESS(51, test_prefetch_full_table())
+`PTE_TEST_PROCESS(52, test_prefetch_merge())
+`PTE_TEST_PROCESS(53, test_dr05_evicted_before_probe())
+`PTE_TEST_PROCESS(54, test_dr05_hit_never_parks())
+`PTE_TEST_PROCESS(55, test_prefetch_under_misses())
