--- a/tb/dunnock_pwl_tb.sv
+++ b/tb/dunnock_pwl_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench, driven by the vectors in tests/cases
+// Self-checking top-level testbench of functional ECO 1, driven by the vectors in tests/cases/eco1
 
 // The bound checkers reach inside the design, which the sign-off command's bench may not do, so they
 // are compiled only where BOUND_CHECKS is defined (make bench, bench-four-state and bench-faults).
@@ -855,9 +855,7 @@
     string directory;
     void'($value$plusargs("test=%s", test_name));
     verbose = $test$plusargs("verbose");
-    directory = {"tests/cases/", test_name, "/"};
-    if (LANES != 3)
-      directory = $sformatf("tests/cases/lanes%0d/%s/", LANES, test_name);
+    directory = $sformatf("tests/cases/eco1/lanes%0d/%s/", LANES, test_name);
     stimulus[0] = 'x;
     operations[0] = 'x;
     expected[0] = 'x;
