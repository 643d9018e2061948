# ----------------------------------------------------------------------------
# wide_tb.patch : bench parts for the ring words of engine_wide
# ----------------------------------------------------------------------------

diff -ruN a/tb/swa_engine_tb.sv b/tb/swa_engine_tb.sv
--- a/tb/swa_engine_tb.sv
+++ b/tb/swa_engine_tb.sv
@@ -2571,6 +2571,293 @@
   endtask
 
   // ==========================================================================
+  // Ring words of two beats
+  // ==========================================================================
+
+  // Stream index of a beat of the KEY or VALUE packet of a key, counted from
+  // the first beat after START
+  function automatic int packet_beat(int key, bit value, int part);
+    return key / ROWS * 96 + 32 + 8 * (key % ROWS) + (value ? 4 : 0) + part;
+  endfunction
+
+  function automatic string packet_name(int key, bit value, int part);
+    return $sformatf("beat %0d of %s %0d", part, value ? "VALUE" : "KEY", key);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Refused ring beats at the port
+  // --------------------------------------------------------------------------
+
+  // Beats taken at the port are parsed as the ingress parses a legal stream.
+  // The ingress holds at most two beats, and s_axis_tready falls only when a
+  // beat is taken while the head beat is held. At such a fall the held beat
+  // is therefore the one taken before the last, which gives the refusals of
+  // each ring beat without a view inside the design.
+  typedef struct packed {
+    logic       ring;
+    logic       value;
+    logic [1:0] part;
+  } taken_beat_t;
+
+  int          parsed_key   = 0;
+  int          parsed_part  = 0;
+  taken_beat_t taken_last   = '0;
+  taken_beat_t taken_before = '0;
+  logic        ready_before = 1'b0;
+  int          refusals [2][4];
+
+  always @(posedge clk) begin : refusal_counter
+    taken_beat_t beat;
+
+    if (rst_n && !core_settling && ready_before && s_axis_tready === 1'b0 && taken_before.ring)
+      refusals[taken_before.value][taken_before.part]++;
+
+    if (s_axis_tvalid && s_axis_tready) begin
+      beat = '0;
+      case (s_axis_tuser)
+        PKT_START: begin
+          parsed_key  = 0;
+          parsed_part = 0;
+        end
+        PKT_KEY, PKT_VALUE: begin
+          beat = '{ring: parsed_key >= SINKS, value: s_axis_tuser == PKT_VALUE, part: 2'(parsed_part)};
+          parsed_part = (parsed_part + 1) % 4;
+          if (s_axis_tuser == PKT_VALUE && parsed_part == 0)
+            parsed_key++;
+        end
+        default: ;
+      endcase
+      taken_before = taken_last;
+      taken_last   = beat;
+    end
+    ready_before = s_axis_tready === 1'b1;
+  end
+
+  // --------------------------------------------------------------------------
+  // Sequences cut inside a ring word
+  // --------------------------------------------------------------------------
+
+  // START and the first count beats of a sequence. Only the blocks whose
+  // beats were all sent give outputs, and those are expected.
+  function automatic void send_cut(swa_tb_sequence sequence_data, int count, string name);
+    swa_tb_sequence    complete;
+    swa_tb_expectation record;
+    ingress_beat_t     beats [$];
+    complete       = new(count / 96 * ROWS);
+    complete.query = sequence_data.query;
+    complete.key   = sequence_data.key;
+    complete.value = sequence_data.value;
+    record = new(name, complete, '{WINDOW_MAX});
+    expectations.push_back(record);
+    beats_required += record.total();
+    sequences_sent++;
+    sequence_data.ingress_beats(beats);
+    host_queue.push_back(swa_tb_sequence::start_beat());
+    for (int index = 0; index < count; index++)
+      host_queue.push_back(beats[index]);
+  endfunction
+
+  // The START of the next sequence is taken while the ring holds the first
+  // beat of a word whose second beat never comes. That sequence writes the
+  // same slots and must run to its end.
+  task automatic start_in_word(int key, bit value, int part);
+    string what;
+    what = {"START after ", packet_name(key, value, part)};
+    send_cut(make_sequence(24, STYLE_NORMAL), packet_beat(key, value, part) + 1, what);
+    void'(send_random(24, WINDOW_MAX, {what, ", next sequence"}));
+    wait_drained(20000);
+  endtask
+
+  task automatic test_start_in_word();
+    clear_part_defaults();
+    for (int part = 0; part < 3; part++) begin
+      start_in_word(16 + part, 1'b0, part);
+      start_in_word(19 + part, 1'b1, part);
+    end
+    check_idle();
+  endtask
+
+  // A core reset while the ring holds the first beat of a word. The rest of
+  // the cut packet is still offered after the reset and must be dropped.
+  task automatic reset_in_word(int key, bit value, int part);
+    swa_tb_sequence cut;
+    ingress_beat_t  beats [$];
+    string          what;
+    what = {"core reset after ", packet_name(key, value, part)};
+    cut  = make_sequence(24, STYLE_NORMAL);
+    send_cut(cut, packet_beat(key, value, part) + 1, what);
+    wait_drained(20000);
+    pulse_core_reset();
+    cut.ingress_beats(beats);
+    for (int index = packet_beat(key, value, part) + 1; index <= packet_beat(key, value, 3); index++)
+      host_queue.push_back(beats[index]);
+    wait_configured();
+    void'(send_random(24, WINDOW_MAX, {what, ", next sequence"}));
+    wait_drained(20000);
+  endtask
+
+  task automatic test_reset_in_word();
+    clear_part_defaults();
+    reset_in_word(16, 1'b0, 0);
+    reset_in_word(17, 1'b0, 2);
+    reset_in_word(18, 1'b1, 0);
+    reset_in_word(19, 1'b1, 2);
+    check_idle();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Stalls, reads and the last word of a block
+  // --------------------------------------------------------------------------
+
+  ingress_beat_t word_beats [$];
+  int            word_next;
+
+  // Beats up to and including index last, then s_axis_tvalid low for pause
+  // cycles
+  task automatic send_through(int last, int pause);
+    while (word_next <= last)
+      host_queue.push_back(word_beats[word_next++]);
+    if (pause > 0) begin
+      wait_host_empty();
+      repeat (pause)
+        @(posedge clk);
+    end
+  endtask
+
+  function automatic swa_tb_expectation expect_stream(swa_tb_sequence sequence_data, string name);
+    swa_tb_expectation record;
+    record = new(name, sequence_data, '{WINDOW_MAX});
+    expectations.push_back(record);
+    beats_required += record.total();
+    sequences_sent++;
+    word_beats.delete();
+    sequence_data.ingress_beats(word_beats);
+    word_next = 0;
+    host_queue.push_back(swa_tb_sequence::start_beat());
+    return record;
+  endfunction
+
+  // Beats first to last are offered from the clk edge at which cycle
+  // reaches at. The ingress must have taken every earlier beat by then.
+  task automatic send_at(longint at, int first, int last);
+    bit late;
+    late = cycle >= at;
+    while (cycle < at)
+      @(posedge clk);
+    register_checks++;
+    if (late || host_queue.size() > 0 || host_holding)
+      report_error($sformatf("bench: ring read sweep behind its schedule at cycle %0d", at));
+    for (int index = first; index <= last; index++)
+      host_queue.push_back(word_beats[index]);
+    word_next = last + 1;
+  endtask
+
+  // The QUERY packet of a block waits at the ingress until the block before
+  // it starts, so the third QUERY beat is taken a fixed number of cycles
+  // after that start in either ring organization. The ring reads of the
+  // running block then repeat every key period, and one key every 25 cycles
+  // places the second beats of one word at eight consecutive phases of them.
+  // A second beat is sent right behind its first beat, and a beat follows it
+  // at once, so that a refusal shows at the port.
+  task automatic sweep_block(int block, int word);
+    longint anchor;
+    longint second;
+    longint at;
+    int     taken;
+    int     key;
+
+    wait_host_empty();
+    send_through(block * 96 + 31, 0);
+    taken = 0;
+    while (taken < 3) begin
+      @(posedge clk);
+      if (s_axis_tvalid && s_axis_tready) begin
+        taken++;
+        if (taken == 2)
+          second = cycle;
+      end
+    end
+    anchor = cycle;
+    register_checks++;
+    if (anchor - second < 2)
+      report_error($sformatf("bench: block %0d started before the QUERY packet of block %0d", block - 1, block));
+
+    for (int offset = 0; offset < ROWS; offset++) begin
+      key = block * ROWS + offset;
+      at  = anchor + 136 + 24 * offset + offset;
+      if (word == 0) begin
+        send_at(at, packet_beat(key, 1'b0, 0), packet_beat(key, 1'b0, 3));
+        send_at(at + 10, packet_beat(key, 1'b1, 0), packet_beat(key, 1'b1, 3));
+      end else begin
+        send_at(at - 6, word_next, packet_beat(key, 1'b0, 1));
+        send_at(at, packet_beat(key, 1'b0, 2), packet_beat(key, 1'b1, 1));
+        send_at(at + 10, packet_beat(key, 1'b1, 2), packet_beat(key, 1'b1, 3) + 1);
+      end
+    end
+  endtask
+
+  // Each kind of second beat must have been refused at least once since
+  // the counts were taken
+  function automatic void check_second_beats(int counts [2][4]);
+    string names [2] = '{"KEY", "VALUE"};
+    register_checks++;
+    for (int value = 0; value < 2; value++) begin
+      $display("NOTE ring words: %s beats 0 to 3 refused %0d %0d %0d %0d in the sweep", names[value],
+               refusals[value][0] - counts[value][0], refusals[value][1] - counts[value][1],
+               refusals[value][2] - counts[value][2], refusals[value][3] - counts[value][3]);
+      for (int part = 1; part < 4; part += 2)
+        if (refusals[value][part] == counts[value][part])
+          report_error($sformatf("ring words: beat %0d of %s never met a read of its bank", part, names[value]));
+    end
+  endfunction
+
+  task automatic test_ring_words();
+    swa_tb_sequence    stream;
+    swa_tb_expectation record;
+    int                counts [2][4];
+    longint            taken;
+
+    clear_part_defaults();
+
+    // Second beats of word 0 at every read phase in block 6, of word 1 in
+    // block 7, and 50-cycle stalls inside every word of block 8
+    stream = make_sequence(72, STYLE_NORMAL);
+    record = expect_stream(stream, "ring words");
+    send_through(6 * 96 - 1, 0);
+    counts = refusals;
+    sweep_block(6, 0);
+    sweep_block(7, 1);
+    for (int key = 64; key < 72; key++)
+      for (int value = 0; value < 2; value++)
+        for (int part = 0; part < 4; part += 2) begin
+          send_through(packet_beat(key, 1'(value), part), 50);
+          if (key == 64 && value == 0 && part == 0)
+            check_second_beats(counts);
+        end
+    send_through(word_beats.size() - 1, 0);
+    wait_drained(30000);
+
+    // The last word of block 2 is held until block 1 has finished. Key 23
+    // matches the query of row 23, so its value row fills that output row,
+    // and a block that starts before the word is written reads a stale one.
+    stream = make_sequence(24, STYLE_NORMAL);
+    for (int element = 0; element < HEAD_DIM; element++)
+      stream.key[23 * HEAD_DIM + element] = stream.query[23 * HEAD_DIM + element];
+    record = expect_stream(stream, "last word held");
+    send_through(packet_beat(23, 1'b1, 1), 0);
+    wait_beats(record, 2 * 128);
+    repeat (400)
+      @(posedge clk);
+    send_through(word_beats.size() - 1, 0);
+    wait_host_empty();
+    taken = cycle;
+    wait_drained(20000);
+    $display("NOTE last word held: block 2 ended %0d cycles after its last beat was taken",
+             record.block_end_cycle[2] - taken);
+    check_idle();
+  endtask
+
+  // ==========================================================================
   // Vector files of the reference model
   // ==========================================================================
 
@@ -2747,9 +3034,9 @@
   initial begin wait (test_started); if (test_name == "ahead")       begin test_ahead();       finish_bench(); end end
   initial begin wait (test_started); if (test_name == "maxrise")     begin test_maxrise();     finish_bench(); end end
   initial begin wait (test_started); if (test_name == "extreme")     begin test_extreme();     finish_bench(); end end
-  initial begin wait (test_started); if (test_name == "window")      begin test_window();      finish_bench(); end end
-  initial begin wait (test_started); if (test_name == "sequences")   begin test_sequences();   finish_bench(); end end
-  initial begin wait (test_started); if (test_name == "reset_core")  begin test_reset_core();  test_reset_clear_core(); test_reset_error_core(); finish_bench(); end end
+  initial begin wait (test_started); if (test_name == "window")      begin test_window();      test_ring_words();       finish_bench(); end end
+  initial begin wait (test_started); if (test_name == "sequences")   begin test_sequences();   test_start_in_word();    finish_bench(); end end
+  initial begin wait (test_started); if (test_name == "reset_core")  begin test_reset_core();  test_reset_clear_core(); test_reset_error_core(); test_reset_in_word(); finish_bench(); end end
   initial begin wait (test_started); if (test_name == "reset_apb")   begin test_reset_apb();   test_reset_clear_apb();  test_reset_clear_queued(); test_reset_error_apb(); finish_bench(); end end
   initial begin wait (test_started); if (test_name == "reset_both")  begin test_reset_both();  test_reset_clear_both(); finish_bench(); end end
   initial begin wait (test_started); if (test_name == "config_race") begin test_config_race(); test_clear_parts();      finish_bench(); end end
