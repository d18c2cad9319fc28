diff --git a/tb/pea_slice_tb.sv b/tb/pea_slice_tb.sv
index 41c312e..4b33e0e 100644
--- a/tb/pea_slice_tb.sv
+++ b/tb/pea_slice_tb.sv
@@ -124,6 +124,7 @@ module pea_slice_tb;
   int          errors;
   int          seed;
   string       test_list;
+  string       cases_root;
   string       valid_name;
   string       ready_name;
   longint      watchdog_ns;
@@ -553,7 +554,7 @@ module pea_slice_tb;
   task automatic load_case(string name, output bit ok);
     string folder;
     int    count;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_root, "/", name, "/"};
     ok     = 1'b0;
     if (!file_exists({folder, "ucode.hex"}) || !file_exists({folder, "script.hex"})) begin
       error($sformatf("case %s: ucode.hex or script.hex missing", name));
@@ -695,6 +696,7 @@ module pea_slice_tb;
 
         SCR_START: begin
           pulse_start();
+          done_expected++;
         end
 
         // arg[27] set: exactly arg[26:0] cycles, the model's count
@@ -739,11 +741,17 @@ module pea_slice_tb;
           wait_streams({"case ", name, " SYNC"});
         end
 
+        // arg[27] set: bits 24:0 compared, else bits 4:0
         SCR_STATUS: begin
           script_read(ADDR_STATUS, data, {"case ", name, " STATUS"});
-          if (!abort_case && data[4:0] !== arg[4:0])
+          if (arg[27]) begin
+            if (!abort_case && (data & STATUS_FIELDS) !== ({4'd0, arg} & STATUS_FIELDS))
+              error($sformatf("case %s: STATUS %h, expected %h", name, data,
+                              {4'd0, arg} & STATUS_FIELDS));
+          end else if (!abort_case && data[4:0] !== arg[4:0]) begin
             error($sformatf("case %s: STATUS[4:0] %b, expected %b (STATUS %h)",
                             name, data[4:0], arg[4:0], data));
+          end
         end
 
         SCR_MESHW: begin
@@ -764,8 +772,10 @@ module pea_slice_tb;
             error($sformatf("case %s: mesh_e_out %h, expected %h", name, mesh_e_out, arg[15:0]));
         end
 
+        // STATUS written with arg, or with FRAME_ERR alone for arg 0
         SCR_CLRERR: begin
-          script_write(ADDR_STATUS, FRAME_ERR, {"case ", name, " CLRERR"});
+          script_write(ADDR_STATUS, (arg != 0) ? {4'd0, arg} : FRAME_ERR,
+                       {"case ", name, " CLRERR"});
         end
 
         // rst_n for arg cycles, whatever the core is doing
@@ -878,6 +888,10 @@ module pea_slice_tb;
       return;
     configure_streams(name);
     program_case_store(name);
+
+    // The illegal case gives rst_n while a run stops, so every done must
+    // belong to a start that was taken.
+    done_strict = (name == "illegal");
     run_script(name);
     if (abort_case)
       error($sformatf("case %s did not complete", name));
@@ -1122,10 +1136,13 @@ module pea_slice_tb;
     program_words = '{i_wait(COND_ALWAYS), i_halt()};
     check_program("WAIT ALWAYS", base, n_halt + 1, status_value(base + 1, 0, 0, 0));
 
-    program_words = '{seq_word(4'd11, 20'hFFFFF), seq_word(4'd12, 20'h12345),
-                      seq_word(4'd13, 20'h00001), seq_word(4'd14, 20'h80000),
-                      seq_word(4'd15, 20'h0ABCD), i_halt()};
-    check_program("operation codes 11 to 15", base, n_halt + 5, status_value(base + 5, 0, 0, 0));
+    // Codes 11 to 15 are illegal from release 1.3 on. Each stops as an error
+    // stop, one cycle earlier than a HALT in its place.
+    for (int code = 11; code < 16; code++) begin
+      program_words = '{i_nop(), seq_word(4'(code), 20'(code * 32'h1_1111)), i_halt()};
+      check_program($sformatf("operation code %0d", code), base, n_halt,
+                    status_value(base + 1, 0, 1, 0) | ILLEGAL);
+    end
 
     program_words = '{seq_word(OP_SETSR, 20'd31), i_ldar(3, 17), i_halt()};
     check_program("SETSR and LDAR", base, n_halt + 2, status_value(base + 2, 0, 0, 0));
@@ -2565,6 +2582,10 @@ module pea_slice_tb;
       test_list = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+
+    // A patched copy of the cases is read from its own folder
+    if (!$value$plusargs("cases=%s", cases_root))
+      cases_root = "tests/cases";
     if (!$value$plusargs("valid=%s", valid_name))
       valid_name = "";
     if (!$value$plusargs("ready=%s", ready_name))
diff --git a/tb/pea_tb_pkg.sv b/tb/pea_tb_pkg.sv
index 447d215..643321e 100644
--- a/tb/pea_tb_pkg.sv
+++ b/tb/pea_tb_pkg.sv
@@ -18,6 +18,8 @@ package pea_tb_pkg;
   localparam logic [31:0] ID_VALUE       = 32'h5045_4131;
   localparam logic [31:0] CONTROL_MASK   = 32'h01FF_0003;
   localparam logic [31:0] FRAME_ERR      = 32'h0000_0010;
+  localparam logic [31:0] ILLEGAL        = 32'h0000_0020;
+  localparam logic [31:0] STATUS_FIELDS  = 32'h01FF_003F;
   localparam logic [31:0] MESH_W_SEL     = 32'h0000_0001;
   localparam logic [31:0] MESH_E_SEL     = 32'h0000_0002;
 
