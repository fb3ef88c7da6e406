diff --git a/rtl/qep_row_counts.sv b/rtl/qep_row_counts.sv
index a81904c..54d79d7 100644
--- a/rtl/qep_row_counts.sv
+++ b/rtl/qep_row_counts.sv
@@ -24,6 +24,10 @@ module qep_row_counts
   logic [15:0] kept_high;
   logic        counts_read;
   logic [15:0] counts_word;
+  logic        issued_wrapped;
+  logic        kept_wrapped;
+  logic        status_read;
+  logic [15:0] flags_word;
 
   // register the keep strobe beside the output buffer
   always_ff @(posedge clk) begin
@@ -49,6 +53,23 @@ module qep_row_counts
       kept_count <= kept_count + 32'd1;
   end
 
+  // ECO 2: a sticky flag for each count, set at the edge at which the count
+  // wraps from 2^32 - 1 to 0. The clear of the counts clears the flags too
+  // and wins over a wrap at its own edge; a ring reset does not reach them.
+  always_ff @(posedge clk) begin
+    if (clear)
+      issued_wrapped <= 1'b0;
+    else if (row_taken && issued_count == 32'hFFFF_FFFF)
+      issued_wrapped <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (clear)
+      kept_wrapped <= 1'b0;
+    else if (row_kept && kept_count == 32'hFFFF_FFFF)
+      kept_wrapped <= 1'b1;
+  end
+
   // A read of a low word holds the high half of the same value. Only a core
   // reset clears it, since reads go on while an apply is pending.
   always_ff @(posedge clk) begin
@@ -77,7 +98,11 @@ module qep_row_counts
     endcase
   end
 
+  // the flags as status bits 4 and 5, joined to the released status word
+  assign status_read = read_address == ADDR_STATUS;
+  assign flags_word = status_read ? {10'd0, kept_wrapped, issued_wrapped, 4'd0} : 16'd0;
+
   // join the released read mux after its last stage
-  assign response_data = counts_read ? counts_word : released_data;
+  assign response_data = counts_read ? counts_word : released_data | flags_word;
 
 endmodule
diff --git a/tb/README.rst b/tb/README.rst
index 5e22285..59bf92b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,7 @@ The core clock runs at the period given by ``+period_ns`` (1 ns). The ring clock
 What is checked
 ---------------
 
-Every output beat is compared with the model: data in every lane the model knows, ``out_tlast`` and ``out_tuser``, in row order, with exactly one end beat for each chunk and one marker for each discarded chunk. A beat must stay unchanged until it is accepted, and between beats ``out_tdata``, ``out_tlast`` and ``out_tuser`` must keep the last beat. ``in_tready`` and ``out_tvalid`` must be 0 while a core reset is in effect, and ``in_tready`` must rise at the third edge after ``core_rst_n`` rises. Every ring output frame is checked in every ring cycle: forwarded frames, replies (address, arrived and refused flags, data), and silence after writes and applies. An answer must not show before its read is four ring cycles old, and must show once it is six cycles old if the core was free. The refused flag must follow every refusal and every command that a core reset drops, and a refused read carries its own refusal in its reply. The count words 0x04 to 0x07 are judged at every read as described under Row counts. Where the model leaves a value open (see below) that lane, or the decision on that row, is not judged.
+Every output beat is compared with the model: data in every lane the model knows, ``out_tlast`` and ``out_tuser``, in row order, with exactly one end beat for each chunk and one marker for each discarded chunk. A beat must stay unchanged until it is accepted, and between beats ``out_tdata``, ``out_tlast`` and ``out_tuser`` must keep the last beat. ``in_tready`` and ``out_tvalid`` must be 0 while a core reset is in effect, and ``in_tready`` must rise at the third edge after ``core_rst_n`` rises. Every ring output frame is checked in every ring cycle: forwarded frames, replies (address, arrived and refused flags, data), and silence after writes and applies. An answer must not show before its read is four ring cycles old, and must show once it is six cycles old if the core was free. The refused flag must follow every refusal and every command that a core reset drops, and a refused read carries its own refusal in its reply. The count words 0x04 to 0x07 are judged at every read as described under Row counts, and the wrap flags in bits 4 and 5 of the status word at every status read as described under Wrap flags. Where the model leaves a value open (see below) that lane, or the decision on that row, is not judged.
 
 For every chunk that meets an idle block, the bench measures the read-to-buffer latency at the ports: if the last beat is accepted at edge ``a`` and the first surviving row ``r`` appears at edge ``e``, the latency is ``e - a - 5 - r``. It must be 21 in every configuration. Where the bench knows the edge at which a chunk's row 0 is read (see below) and ``out_tready`` stays high, every beat must appear 23 cycles after its row's read.
 
@@ -34,6 +34,17 @@ The model counts a row as issued at its column-buffer read and as kept at its ou
 
 For every clear that may be the last one before a read, the model gives the lowest count (events certainly between that clear and the read) and the highest (events that may be). A low word must match a value in one of these ranges. A high word must read the high half of a value that its low read may have seen, and with the low word that this read returned it must form a value inside one range. With no low read since a core reset it must read 0. Reads are judged once every chunk that could have moved the count is out, so in a stopped block each range is a single value.
 
+Wrap flags
+----------
+
+Bits 4 and 5 of the status word are the sticky wrap flags of rows issued and rows kept. A flag is set at the edge at which its count goes from 2^32 - 1 to 0, and it is cleared with the count by a core reset or the copy, which wins over a wrap at its own edge. A ring reset, a read or a write leaves it as it is.
+
+The model derives each flag from its own count and clears. For a status read that executes somewhere in a window of edges, it takes the ranges of the count that the window allows (see Row counts): the flag must read 1 if every range reaches 2^32, may read either value if only some range does, and must read 0 if none does. The reply monitor judges every answered status read this way, the polls of an apply included, once the counts have settled, and bits 6 and 7 must read 0. At the end each run prints how many status reads it judged and how many of them had a flag that must be set.
+
+No run reaches a wrap. At one row a cycle, 2^32 rows take 4.3 s of simulated time, while the sign-off allows 40 s of run time for all twelve runs together. In every run both flags must therefore read 0. The flags are proved instead by a property check on the count unit (``make wrap-flags-proof``), and the equivalence checks carry them from the RTL to the netlists.
+
+The bench's side of the check is exercised at a smaller wrap. ``make wrap-flags-scaled`` runs all twelve runs on a copy in which both flags are set where their count passes 2^8 - 1 and the model's wrap is moved to 2^8 alike, so that most runs read flags that must be set, and every run must pass. ``make wrap-flags-scaled-bad`` runs ``reload`` with the flags at 2^8 and the model's wrap left at 2^32, and it must fail on both flags.
+
 Runs
 ----
 
@@ -109,7 +120,7 @@ These cases are not judged, with the reason:
 - Tap partners in a chunk whose row 0 the bench does not time: with ``out_tready`` not held high, next to a discarded chunk, and across a core reset. The bench's model does not predict the read edges of these rows.
 - A tap from before the first row after reset, which the interface specification leaves unknown.
 - Reset pulses shorter than 16 ns, which the specification forbids.
-- Counts of 2^18 and more. No run passes that many rows in the time the sign-off allows, so the wrap at 2^32 and bits 18 to 31 of both counts, and bits 2 to 15 of the high words, are only ever seen as 0.
+- Counts of 2^18 and more. No run passes that many rows in the time the sign-off allows, so the wrap at 2^32 and bits 18 to 31 of both counts, and bits 2 to 15 of the high words, are only ever seen as 0. The wrap flags are likewise only seen as 0 in the runs on the design, and the property check and the runs at a wrap of 2^8 (Wrap flags) stand in.
 - The exact edge of a count read in mid-traffic. The bench judges such a read against the range its execution window allows, and it checks exact values only in a stopped block.
 
 Mutants
@@ -149,6 +160,59 @@ Seed   Mutant                                                           Why no t
 5      write enable of one column-buffer bank stuck at 1                the bank writes only at addresses it is reading, which return the old word, and every address is written again before its next read
 ====== ================================================================ ===========================================================
 
+Mutants of the wrap flags
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The draws over the whole design were made on the copy with the wrap flags, from the project's root, with::
+
+    make b-eco2-sources
+    signoff run signoff/qep_b_eco2.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/eco2-function
+    signoff run signoff/qep_b_eco2.toml --only mutants --seed N -j 4 --out build/signoff/eco2-mut-N
+
+=========== ========== =========== ===========================================================
+Seed        All        Control     Mutants in the flag logic
+=========== ========== =========== ===========================================================
+none        30 of 30   20 of 20    none
+1           30 of 30   19 of 20    1, caught: the value that ``clear`` gives ``kept_wrapped`` stuck at 1
+2           30 of 30   20 of 20    none
+=========== ========== =========== ===========================================================
+
+The draw without a seed also proved 3 mutants equivalent, and the one with seed 1 set 1 aside. The survivor of seed 1 is ``beat_write`` stuck at 1 as the load condition of ``u_obuf.station_data``, which the table of release 1.1's survivors above explains. Coverage reached 568 of 572 lines and 216 of 218 branches. What it missed are the two branches that set the flags (``qep_row_counts.sv`` lines 62, 63, 69 and 70), which only a wrap takes.
+
+To reach the flag logic, four more draws were made in the count unit alone, with no seed and with seeds 1 to 3 (``--only mutants --seed N -j 4 --out build/signoff/eco2-flags-mut-N``). Their configuration is that of ``signoff/qep_b_eco2.toml`` without its tables, plus a ``[[mutants.keep]]`` entry for each other module that has instances (``qep_cbuf``, ``qep_cfg``, ``qep_dchan``, ``qep_grid``, ``qep_obuf``, ``qep_ocbar``, ``qep_rcarry``, ``qep_reset_sync`` and ``qep_ring_node``). The top cannot be kept, so its wiring was drawn as well. Such draws do not meet the bars, and they serve only to list survivors.
+
+Every surviving mutant of the flag logic leaves both flags at 0 in every run, or changes them only at a count no run reaches. The property check of the flags (``make wrap-flags-proof``) covers each:
+
+====== ===================================================================== ============================================================ =============================================================
+Draw   Mutant in ``qep_row_counts.sv``                                       Why no bench run reaches it                                  Covering property
+====== ===================================================================== ============================================================ =============================================================
+none   ``kept_wrapped <= 1'b1`` stuck at 0 (line 70)                         the flag is never set, as in every run                       a wrap of rows kept sets its flag at the edge the count reaches 0
+none   ``row_kept && kept_count == 32'hFFFF_FFFF`` stuck at 0 (line 69)      the same                                                     the same
+3      the value after ``kept_wrapped <= 1'b1`` stuck at 0 (line 70)         the same                                                     the same
+3      ``kept_wrapped`` stuck at 0 (line 66)                                 the same                                                     the same
+3      ``issued_wrapped`` stuck at 0 (line 59)                               the flag is never set, as in every run                       a wrap of rows issued sets its flag at the edge the count reaches 0
+1      ``clear`` stuck at 1 as the condition of ``issued_wrapped <= 1'b0``   the flag is held at 0, as in every run                       the same
+       (line 61)
+1      ``issued_wrapped`` stuck at 0 in the ``flags_word`` select (line 103) the flag never reaches the reply, and it is 0 in every run    a status read returns the flag as it stood before its edge
+none   ``flags_word[4]`` stuck at 0 in ``released_data | flags_word``        the same                                                     the same
+       (line 106)
+3      ``flags_word[4]`` stuck at 0 at the select's output (line 103)        the same                                                     the same
+none   ``status_read`` inverted (line 102), also in draws 1 and 3            a status read shows no flag and other words show both, all   the same
+                                                                             0 in every run
+2      ``read_address[0]`` stuck at 1 in ``read_address == ADDR_STATUS``     no read shows the flags, which are 0 in every run            the same
+       (line 102)
+none   ``issued_count[21]`` stuck at 1 in the compare with 2^32 - 1          the flag is set at a count of 2^32 - 2^21 - 1, far beyond    the flag holds unless its count wraps or the clear comes
+       (line 62)                                                             2^18
+1      bit 14 of the constant ``32'hFFFF_FFFF`` inverted (line 62)           the flag is set at a count of 2^32 - 2^14 - 1                the same
+====== ===================================================================== ============================================================ =============================================================
+
+The same draws left survivors outside the flag logic. None is new with the flags, and they stay:
+
+* Bits 18 and above of the counts and the high words, in draws none (``kept_count[29]`` into ``kept_high``, ``issued_high[12]``, ``issued_high[3]`` in the word select), 1 (``issued_count[18]``, bit 24 of the incrementer), 2 (``issued_high[9]``, bit 13 of ``kept_high``'s next value) and 3 (``issued_count[18]``, ``kept_count[28]``). No run counts that far (see Not covered).
+* Draw 1: ``read_address[1]`` inverted in the word select's match for 0x05, which swaps the two high words. No run tells them apart, since in the stream of the ``reload`` run, which passes 2^16 rows, every row is kept. It was not analysed further.
+* Draw 2: ``kept_count[14]`` stuck at 0 at the first input of the count's update (line 53, pin A of Yosys's ``$mux``). It was not analysed further.
+* In the top's wiring: ``scan_mode`` stuck at 0 at ``u_core_reset_in_ring`` (draws none and 3), ``scan_en`` stuck at 0 at ``u_grid`` (draw 3), the clock of ``u_ring_reset_in_core`` inverted (draw 2), ``active_cfg[358]`` stuck at 0 at ``u_dchan`` (draw 1) and ``active_cfg[2133]`` stuck at 1 at ``u_ocbar`` (draw 3).
+
 Running the bench
 -----------------
 
diff --git a/tb/qep_model.sv b/tb/qep_model.sv
index f438a6f..686839c 100644
--- a/tb/qep_model.sv
+++ b/tb/qep_model.sv
@@ -429,6 +429,7 @@ package qep_model_pkg;
   localparam int ISSUED = 0;
   localparam int KEPT = 1;
   localparam longint NEVER = 64'h3fffffffffffffff;
+  localparam longint COUNT_WRAP = 64'h100000000;
 
   // Edges at which the rows of one complete chunk can have been read, and
   // its kept rows written, as far as the ports show them. Rows are read in
@@ -614,6 +615,23 @@ package qep_model_pkg;
         high.push_back(possible(kind, clears[k].earliest, last_edge - 2));
       end
     endfunction
+
+    // A wrap flag is set at the edge at which its count passes 2^32 - 1 and
+    // cleared with the count. A read must see it set when every range of the
+    // count reaches 2^32, and may see it set when one range does.
+    function void wrap_flag(int kind, longint earliest, longint latest, output bit may_set, output bit must_set);
+      longint low [$];
+      longint high [$];
+      ranges(kind, earliest, latest, low, high);
+      may_set = 0;
+      must_set = low.size() > 0;
+      foreach (low[i]) begin
+        if (high[i] >= COUNT_WRAP)
+          may_set = 1;
+        if (low[i] < COUNT_WRAP)
+          must_set = 0;
+      end
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/qep_tb.sv b/tb/qep_tb.sv
index a3d575a..357078f 100644
--- a/tb/qep_tb.sv
+++ b/tb/qep_tb.sv
@@ -208,6 +208,13 @@ module qep_tb;
     int low_state;
   endclass
 
+  // a status read answered, whose wrap flags wait for the counts to settle
+  class status_read;
+    longint earliest;
+    longint latest;
+    logic [15:0] value;
+  endclass
+
   // what a high word holds: nothing read since reset, a known low read, or unknown
   localparam int HELD_NONE = 0;
   localparam int HELD_READ = 1;
@@ -1093,6 +1100,9 @@ module qep_tb;
   count_read answered_counts [$];
   count_read count_by_tag [int];
   int count_reads_checked = 0;
+  status_read answered_status [$];
+  int wrap_flags_checked = 0;
+  int wrap_flags_set = 0;
 
   function automatic bit is_count_word(int address);
     return address >= ROWS_ISSUED && address <= ROWS_KEPT_HIGH;
@@ -1142,6 +1152,17 @@ module qep_tb;
       settle_counts();
   endfunction
 
+  function automatic void status_answered(logic [15:0] value);
+    status_read entry;
+    entry = new;
+    entry.earliest = reply_latest_earliest;
+    entry.latest = execution_latest();
+    entry.value = value;
+    answered_status.push_back(entry);
+    if (expected_queue.size() == 0)
+      settle_counts();
+  endfunction
+
   // A core reset clears the high words, and a ring reset may have lost a
   // low read whose answer did not come back.
   function automatic void count_reads_reset(bit core);
@@ -1228,10 +1249,35 @@ module qep_tb;
                     latest, name, range_text(low, high)));
   endfunction
 
+  // Judge the wrap flags of a status read against the counts that the
+  // model allows at the edges where it may have executed. Where one range
+  // reaches 2^32 and another does not, a flag may read either value.
+  function automatic void check_wrap_flags(status_read entry);
+    bit may_set;
+    bit must_set;
+    bit any_set;
+    string name;
+    wrap_flags_checked++;
+    any_set = 0;
+    for (int kind = ISSUED; kind <= KEPT; kind++) begin
+      counts.wrap_flag(kind, entry.earliest, entry.latest, may_set, must_set);
+      any_set |= must_set;
+      name = kind == ISSUED ? "rows issued" : "rows kept";
+      if ($isunknown(entry.value[4 + kind]) || entry.value[4 + kind] && !may_set || !entry.value[4 + kind] && must_set)
+        error($sformatf("status %04h: %s wrapped %b, executed between cycles %0d and %0d, expected %s", entry.value,
+                        name, entry.value[4 + kind], entry.earliest, entry.latest,
+                        may_set == must_set ? $sformatf("%0d", must_set) : "either"));
+    end
+    if (any_set)
+      wrap_flags_set++;
+  endfunction
+
   // Every chunk that could have moved a count is out, so judge the reads answered so far.
   function automatic void settle_counts();
     while (answered_counts.size() > 0)
       check_count_read(answered_counts.pop_front());
+    while (answered_status.size() > 0)
+      check_wrap_flags(answered_status.pop_front());
   endfunction
 
   function automatic logic [15:0] expected_word(int address);
@@ -1288,10 +1334,11 @@ module qep_tb;
         ;
       else if (reply_status) begin
         status = reply[15:0];
-        if (status[15:12] !== 4'h0 || status[11:8] !== 4'(CELLS) || status[7:4] !== 4'h0 ||
+        if (status[15:12] !== 4'h0 || status[11:8] !== 4'(CELLS) || status[7:6] !== 2'b00 ||
             status[1:0] === 2'b11)
           error($sformatf("status word %04h malformed", status));
         copy_status(status);
+        status_answered(status);
       end else if (!reply_value_unknown && reply[15:0] !== reply_expected) begin
         error($sformatf("reply %08h: word %04h, expected %04h", reply, reply[15:0], reply_expected));
       end
@@ -3182,7 +3229,9 @@ module qep_tb;
     wait_ring_drained();
     stream.send_page(make_page(PAGE_RANDOM));
     read_status(status);
-    if (status !== status_word(1, 0, 0, 0))
+
+    // leave the wrap flags to the reply monitor
+    if ((status & ~16'h0030) !== status_word(1, 0, 0, 0))
       error($sformatf("status %04h after writing ones everywhere, expected %04h", status, status_word(1, 0, 0, 0)));
     sweep_words(1, 255);
 
@@ -3261,6 +3310,8 @@ module qep_tb;
     if (stream.queue.size() != 0 || expected_queue.size() != 0)
       error("beats left over at the end");
     $display("%0d reads of the count words checked", count_reads_checked);
+    $display("%0d status reads checked for the wrap flags, %0d with a flag that must be set", wrap_flags_checked,
+             wrap_flags_set);
     $display("%0d chunks in, %0d out, %0d discarded, %0d beats in, %0d beats out, %0d replies",
              chunks_in, chunks_out, discarded_chunks, beats_accepted, beats_out, replies_seen);
     figure = -1;
