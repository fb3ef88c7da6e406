diff -ruN base/design.json work/design.json
--- base/design.json	2026-12-21 17:12:40.826530593 +0000
+++ work/design.json	2026-12-21 17:12:53.459545700 +0000
@@ -17,6 +17,7 @@
     "rtl/qep_ocbar.sv",
     "rtl/qep_obuf.sv",
     "rtl/qep_cfg.sv",
+    "rtl/qep_row_counts.sv",
     "rtl/qep_ring_fifo.sv",
     "rtl/qep_ring_node.sv",
     "rtl/qep.sv"
@@ -94,4 +95,4 @@
       "Software Defined Chips, Volume I, Section 3.1 and Section 3.1.5"
     ]
   }
-}
\ No newline at end of file
+}
diff -ruN base/rtl/qep.sv work/rtl/qep.sv
--- base/rtl/qep.sv	2026-12-21 17:12:40.824843354 +0000
+++ work/rtl/qep.sv	2026-12-21 17:12:51.691806172 +0000
@@ -44,6 +44,10 @@
   logic         row_last;
   logic         row_marker;
   logic         row_issue;
+  logic         row_taken;
+  logic         row_written;
+  logic         row_written_kept;
+  logic         counts_clear;
   logic         cbuf_idle;
   logic         framing_error;
   logic         credit_drop;
@@ -72,6 +76,7 @@
   logic         command_pop;
   logic         response_valid;
   logic [7:0]   response_address;
+  logic [15:0]  released_data;
   logic [15:0]  response_data;
   logic         response_ready;
 
@@ -122,6 +127,7 @@
     .row_last      (row_last),
     .row_marker    (row_marker),
     .row_issue     (row_issue),
+    .row_taken     (row_taken),
     .idle          (cbuf_idle),
     .framing_error (framing_error)
   );
@@ -199,7 +205,9 @@
     .out_tlast   (out_tlast),
     .out_tuser   (out_tuser),
     .out_tready  (out_tready),
-    .credit_beat (credit_beat)
+    .credit_beat      (credit_beat),
+    .row_written      (row_written),
+    .row_written_kept (row_written_kept)
   );
 
   // configuration registers
@@ -214,12 +222,27 @@
     .command_pop      (command_pop),
     .response_valid   (response_valid),
     .response_address (response_address),
-    .response_data    (response_data),
+    .response_data    (released_data),
     .response_ready   (response_ready),
     .cbuf_idle        (cbuf_idle),
     .row_issue        (row_issue),
     .framing_error    (framing_error),
-    .active_cfg       (active_cfg)
+    .active_cfg       (active_cfg),
+    .counts_clear     (counts_clear)
+  );
+
+  // row counts, read at 0x04 to 0x07
+  qep_row_counts u_row_counts (
+    .clk              (core_clk),
+    .reset            (core_reset),
+    .clear            (counts_clear),
+    .row_taken        (row_taken),
+    .row_written      (row_written),
+    .row_written_kept (row_written_kept),
+    .read_valid       (response_valid),
+    .read_address     (command_address),
+    .released_data    (released_data),
+    .response_data    (response_data)
   );
 
   // configuration ring node and ring-to-core FIFO
diff -ruN base/rtl/qep_cbuf.sv work/rtl/qep_cbuf.sv
--- base/rtl/qep_cbuf.sv	2026-12-21 17:12:40.825028614 +0000
+++ work/rtl/qep_cbuf.sv	2026-12-21 17:12:45.503217162 +0000
@@ -19,6 +19,7 @@
   output logic         row_last,
   output logic         row_marker,
   output logic         row_issue,
+  output logic         row_taken,
   output logic         idle,
   output logic         framing_error
 );
@@ -353,6 +354,8 @@
     end
   end
 
+  assign row_taken = issue_valid;
+
   always_ff @(posedge clk) begin
     issue_set <= reader_set;
     issue_shift <= reader_row[2:0];
diff -ruN base/rtl/qep_cfg.sv work/rtl/qep_cfg.sv
--- base/rtl/qep_cfg.sv	2026-12-21 17:12:40.825104286 +0000
+++ work/rtl/qep_cfg.sv	2026-12-21 17:12:45.503545841 +0000
@@ -24,7 +24,8 @@
   input  logic                row_issue,
   input  logic                framing_error,
 
-  output logic [CFG_BITS-1:0] active_cfg
+  output logic [CFG_BITS-1:0] active_cfg,
+  output logic                counts_clear
 );
 
   // A row reads the active set from its column-buffer read (cycle 0) to its
@@ -74,6 +75,7 @@
   end
 
   assign copy = status_pending && cbuf_idle && !row_issue && quiet_count == 5'(DRAIN_CYCLES - 1);
+  assign counts_clear = copy || reset;
 
   // A second apply while one is pending writes the values that the bits already hold.
   always_ff @(posedge clk) begin
@@ -114,7 +116,7 @@
   // and reset lasts many cycles, so it loads the cleared shadow from the second edge on.
   qep_clock_gate u_active_gate (
     .clk         (clk),
-    .enable      (copy || reset),
+    .enable      (counts_clear),
     .test_enable (scan_en),
     .gated_clk   (active_clk)
   );
diff -ruN base/rtl/qep_obuf.sv work/rtl/qep_obuf.sv
--- base/rtl/qep_obuf.sv	2026-12-21 17:12:40.825403361 +0000
+++ work/rtl/qep_obuf.sv	2026-12-21 17:12:51.442664361 +0000
@@ -12,7 +12,9 @@
   output logic         out_tlast,
   output logic [1:0]   out_tuser,
   input  logic         out_tready,
-  output logic         credit_beat
+  output logic         credit_beat,
+  output logic         row_written,
+  output logic         row_written_kept
 );
 
   // data and the last and user bits of one beat
@@ -57,6 +59,10 @@
     end
   end
 
+  // the write of this cycle, and whether it is a kept row
+  assign row_written = station_write;
+  assign row_written_kept = station_flags[0];
+
   // write pointer, with a wrap bit to tell full from empty
   always_ff @(posedge clk) begin
     if (reset)
diff -ruN base/rtl/qep_pkg.sv work/rtl/qep_pkg.sv
--- base/rtl/qep_pkg.sv	2026-12-21 17:12:40.825546518 +0000
+++ work/rtl/qep_pkg.sv	2026-12-21 17:12:45.502889444 +0000
@@ -23,6 +23,12 @@
   localparam logic [7:0] ADDR_PAIR_DELAY = 8'h18;
   localparam logic [7:0] ADDR_CELL = 8'h20;
 
+  // row counts, read-only
+  localparam logic [7:0] ADDR_ROWS_ISSUED = 8'h04;
+  localparam logic [7:0] ADDR_ROWS_ISSUED_HIGH = 8'h05;
+  localparam logic [7:0] ADDR_ROWS_KEPT = 8'h06;
+  localparam logic [7:0] ADDR_ROWS_KEPT_HIGH = 8'h07;
+
   // ring frame opcodes
   localparam logic [3:0] OP_WRITE = 4'h1;
   localparam logic [3:0] OP_READ = 4'h2;
diff -ruN base/rtl/qep_row_counts.sv work/rtl/qep_row_counts.sv
--- base/rtl/qep_row_counts.sv	1970-01-01 00:00:00.000000000 +0000
+++ work/rtl/qep_row_counts.sv	2026-12-21 17:12:51.469724710 +0000
@@ -0,0 +1,83 @@
+// Row counts
+
+module qep_row_counts
+  import qep_pkg::*;
+(
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        clear,
+
+  input  logic        row_taken,
+  input  logic        row_written,
+  input  logic        row_written_kept,
+
+  input  logic        read_valid,
+  input  logic [7:0]  read_address,
+  input  logic [15:0] released_data,
+  output logic [15:0] response_data
+);
+
+  logic        row_kept;
+  logic [31:0] issued_count;
+  logic [31:0] kept_count;
+  logic [15:0] issued_high;
+  logic [15:0] kept_high;
+  logic        counts_read;
+  logic [15:0] counts_word;
+
+  // register the keep strobe beside the output buffer
+  always_ff @(posedge clk) begin
+    if (reset)
+      row_kept <= 1'b0;
+    else
+      row_kept <= row_written && row_written_kept;
+  end
+
+  // The clear is a core reset or the apply copy. It wins over an event at
+  // the same edge, because that event belongs to the query before the copy.
+  always_ff @(posedge clk) begin
+    if (clear)
+      issued_count <= '0;
+    else if (row_taken)
+      issued_count <= issued_count + 32'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (clear)
+      kept_count <= '0;
+    else if (row_kept)
+      kept_count <= kept_count + 32'd1;
+  end
+
+  // A read of a low word holds the high half of the same value. Only a core
+  // reset clears it, since reads go on while an apply is pending.
+  always_ff @(posedge clk) begin
+    if (reset)
+      issued_high <= '0;
+    else if (read_valid && read_address == ADDR_ROWS_ISSUED)
+      issued_high <= issued_count[31:16];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      kept_high <= '0;
+    else if (read_valid && read_address == ADDR_ROWS_KEPT)
+      kept_high <= kept_count[31:16];
+  end
+
+  // select the count word
+  assign counts_read = read_address[7:2] == ADDR_ROWS_ISSUED[7:2];
+
+  always_comb begin
+    case (read_address[1:0])
+      2'd0: counts_word = issued_count[15:0];
+      2'd1: counts_word = issued_high;
+      2'd2: counts_word = kept_count[15:0];
+      default: counts_word = kept_high;
+    endcase
+  end
+
+  // join the released read mux after its last stage
+  assign response_data = counts_read ? counts_word : released_data;
+
+endmodule
