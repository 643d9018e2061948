// ----------------------------------------------------------------------------
// tile_lockstep_tb.sv : released and area-recovered tiles in lockstep
// ----------------------------------------------------------------------------

module tile_lockstep_tb;

  import swa_pkg::*;

  localparam int CHUNK_IDX_W    = $clog2(CHUNKS);
  localparam int VALUE_DELAY    = CHUNKS - 1 + VALUE_GAP;
  localparam int DRAIN_REQUESTS = ROWS * DRAIN_WORDS;
  localparam int PAIRS          = 1 << 16;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string           test_name   = "random";
  longint          run_cycles  = 2000000;
  longint unsigned seed        = 1;
  int              pair_goal   = PAIRS;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clk = 1'b0;

  always #5ns clk = ~clk;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  typedef struct packed {
    logic                   scan_en;
    logic                   feed_in_rst;
    logic                   feed_in_kvalid;
    logic [CHUNK_IDX_W-1:0] feed_in_kidx;
    logic [8*LANES-1:0]     feed_in_kdata;
    logic                   feed_in_kfirst;
    logic                   feed_in_klast;
    logic [ROWS-1:0]        feed_in_mask;
    logic                   feed_in_vvalid;
    logic [CHUNK_IDX_W-1:0] feed_in_vidx;
    logic [8*LANES-1:0]     feed_in_vdata;
    logic                   feed_in_vfirst;
    logic                   feed_in_vlast;
    logic [ROWS-1:0]        feed_in_qsel;
    logic [1:0]             feed_in_qidx;
    logic [127:0]           feed_in_qdata;
    logic [ROWS-1:0]        feed_in_dsel;
    logic [DRAIN_IDX_W-1:0] feed_in_didx;
    logic                   drain_in_valid;
    logic [63:0]            drain_in_data;
    logic [TILE_CHAINS-1:0] scan_in_e;
    logic [TILE_CHAINS-1:0] scan_in_w;
  } tile_inputs_t;

  typedef struct packed {
    logic                   feed_out_rst;
    logic                   feed_out_kvalid;
    logic [CHUNK_IDX_W-1:0] feed_out_kidx;
    logic [8*LANES-1:0]     feed_out_kdata;
    logic                   feed_out_kfirst;
    logic                   feed_out_klast;
    logic [ROWS-1:0]        feed_out_mask;
    logic                   feed_out_vvalid;
    logic [CHUNK_IDX_W-1:0] feed_out_vidx;
    logic [8*LANES-1:0]     feed_out_vdata;
    logic                   feed_out_vfirst;
    logic                   feed_out_vlast;
    logic [ROWS-1:0]        feed_out_qsel;
    logic [1:0]             feed_out_qidx;
    logic [127:0]           feed_out_qdata;
    logic [ROWS-1:0]        feed_out_dsel;
    logic [DRAIN_IDX_W-1:0] feed_out_didx;
    logic                   drain_out_valid;
    logic [63:0]            drain_out_data;
    logic [TILE_CHAINS-1:0] scan_out_e;
    logic [TILE_CHAINS-1:0] scan_out_w;
  } tile_outputs_t;

  tile_inputs_t  stimulus = '0;
  tile_outputs_t released;
  tile_outputs_t compact;

  swa_tile u_released (
    .clk             (clk),
    .scan_en         (stimulus.scan_en),
    .feed_in_rst     (stimulus.feed_in_rst),
    .feed_in_kvalid  (stimulus.feed_in_kvalid),
    .feed_in_kidx    (stimulus.feed_in_kidx),
    .feed_in_kdata   (stimulus.feed_in_kdata),
    .feed_in_kfirst  (stimulus.feed_in_kfirst),
    .feed_in_klast   (stimulus.feed_in_klast),
    .feed_in_mask    (stimulus.feed_in_mask),
    .feed_in_vvalid  (stimulus.feed_in_vvalid),
    .feed_in_vidx    (stimulus.feed_in_vidx),
    .feed_in_vdata   (stimulus.feed_in_vdata),
    .feed_in_vfirst  (stimulus.feed_in_vfirst),
    .feed_in_vlast   (stimulus.feed_in_vlast),
    .feed_in_qsel    (stimulus.feed_in_qsel),
    .feed_in_qidx    (stimulus.feed_in_qidx),
    .feed_in_qdata   (stimulus.feed_in_qdata),
    .feed_in_dsel    (stimulus.feed_in_dsel),
    .feed_in_didx    (stimulus.feed_in_didx),
    .feed_out_rst    (released.feed_out_rst),
    .feed_out_kvalid (released.feed_out_kvalid),
    .feed_out_kidx   (released.feed_out_kidx),
    .feed_out_kdata  (released.feed_out_kdata),
    .feed_out_kfirst (released.feed_out_kfirst),
    .feed_out_klast  (released.feed_out_klast),
    .feed_out_mask   (released.feed_out_mask),
    .feed_out_vvalid (released.feed_out_vvalid),
    .feed_out_vidx   (released.feed_out_vidx),
    .feed_out_vdata  (released.feed_out_vdata),
    .feed_out_vfirst (released.feed_out_vfirst),
    .feed_out_vlast  (released.feed_out_vlast),
    .feed_out_qsel   (released.feed_out_qsel),
    .feed_out_qidx   (released.feed_out_qidx),
    .feed_out_qdata  (released.feed_out_qdata),
    .feed_out_dsel   (released.feed_out_dsel),
    .feed_out_didx   (released.feed_out_didx),
    .drain_in_valid  (stimulus.drain_in_valid),
    .drain_in_data   (stimulus.drain_in_data),
    .drain_out_valid (released.drain_out_valid),
    .drain_out_data  (released.drain_out_data),
    .scan_in_e       (stimulus.scan_in_e),
    .scan_out_e      (released.scan_out_e),
    .scan_in_w       (stimulus.scan_in_w),
    .scan_out_w      (released.scan_out_w)
  );

  compact_swa_tile u_compact (
    .clk             (clk),
    .scan_en         (stimulus.scan_en),
    .feed_in_rst     (stimulus.feed_in_rst),
    .feed_in_kvalid  (stimulus.feed_in_kvalid),
    .feed_in_kidx    (stimulus.feed_in_kidx),
    .feed_in_kdata   (stimulus.feed_in_kdata),
    .feed_in_kfirst  (stimulus.feed_in_kfirst),
    .feed_in_klast   (stimulus.feed_in_klast),
    .feed_in_mask    (stimulus.feed_in_mask),
    .feed_in_vvalid  (stimulus.feed_in_vvalid),
    .feed_in_vidx    (stimulus.feed_in_vidx),
    .feed_in_vdata   (stimulus.feed_in_vdata),
    .feed_in_vfirst  (stimulus.feed_in_vfirst),
    .feed_in_vlast   (stimulus.feed_in_vlast),
    .feed_in_qsel    (stimulus.feed_in_qsel),
    .feed_in_qidx    (stimulus.feed_in_qidx),
    .feed_in_qdata   (stimulus.feed_in_qdata),
    .feed_in_dsel    (stimulus.feed_in_dsel),
    .feed_in_didx    (stimulus.feed_in_didx),
    .feed_out_rst    (compact.feed_out_rst),
    .feed_out_kvalid (compact.feed_out_kvalid),
    .feed_out_kidx   (compact.feed_out_kidx),
    .feed_out_kdata  (compact.feed_out_kdata),
    .feed_out_kfirst (compact.feed_out_kfirst),
    .feed_out_klast  (compact.feed_out_klast),
    .feed_out_mask   (compact.feed_out_mask),
    .feed_out_vvalid (compact.feed_out_vvalid),
    .feed_out_vidx   (compact.feed_out_vidx),
    .feed_out_vdata  (compact.feed_out_vdata),
    .feed_out_vfirst (compact.feed_out_vfirst),
    .feed_out_vlast  (compact.feed_out_vlast),
    .feed_out_qsel   (compact.feed_out_qsel),
    .feed_out_qidx   (compact.feed_out_qidx),
    .feed_out_qdata  (compact.feed_out_qdata),
    .feed_out_dsel   (compact.feed_out_dsel),
    .feed_out_didx   (compact.feed_out_didx),
    .drain_in_valid  (stimulus.drain_in_valid),
    .drain_in_data   (stimulus.drain_in_data),
    .drain_out_valid (compact.drain_out_valid),
    .drain_out_data  (compact.drain_out_data),
    .scan_in_e       (stimulus.scan_in_e),
    .scan_out_e      (compact.scan_out_e),
    .scan_in_w       (stimulus.scan_in_w),
    .scan_out_w      (compact.scan_out_w)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench draws its own numbers, so that the two-state and four-state
  // runs of one seed see the same stimulus.
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(next_random() >> 33) % limit;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return random_below(one_in) == 0;
  endfunction

  localparam int INPUT_BITS  = $bits(tile_inputs_t);
  localparam int INPUT_WORDS = (INPUT_BITS + 63) / 64;

  function automatic tile_inputs_t random_inputs();
    logic [64*INPUT_WORDS-1:0] bits;
    for (int word = 0; word < INPUT_WORDS; word++) begin
      bits[64*word +: 64] = next_random();
    end
    return tile_inputs_t'(bits[INPUT_BITS-1:0]);
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint cycle               = 0;
  longint compared_cycles     = 0;
  longint mismatching_cycles  = 0;
  longint port_mismatches     = 0;
  longint unknown_cycles      = 0;
  longint first_unknown;
  bit     comparing           = 1'b0;
  bit     cycle_differs;
  string  first_port          = "";
  longint first_cycle;
  string  first_released;
  string  first_compact;

  function automatic void note_mismatch(string port, string released_value, string compact_value);
    port_mismatches++;
    cycle_differs = 1'b1;
    if (first_port == "") begin
      first_port     = port;
      first_cycle    = cycle;
      first_released = released_value;
      first_compact  = compact_value;
      $display("ERROR cycle %0d: %s released %s, compact %s", cycle, port, released_value, compact_value);
    end
  endfunction

  // Case inequality, so that an unknown bit in one tile only is a mismatch
  `define LOCKSTEP_PORT(port) \
    if (released.port !== compact.port) \
      note_mismatch(`"port`", $sformatf("%0d'h%h", $bits(released.port), released.port), \
                    $sformatf("%0d'h%h", $bits(compact.port), compact.port));

  function automatic void compare_outputs();
    cycle_differs = 1'b0;
    `LOCKSTEP_PORT(feed_out_rst)
    `LOCKSTEP_PORT(feed_out_kvalid)
    `LOCKSTEP_PORT(feed_out_kidx)
    `LOCKSTEP_PORT(feed_out_kdata)
    `LOCKSTEP_PORT(feed_out_kfirst)
    `LOCKSTEP_PORT(feed_out_klast)
    `LOCKSTEP_PORT(feed_out_mask)
    `LOCKSTEP_PORT(feed_out_vvalid)
    `LOCKSTEP_PORT(feed_out_vidx)
    `LOCKSTEP_PORT(feed_out_vdata)
    `LOCKSTEP_PORT(feed_out_vfirst)
    `LOCKSTEP_PORT(feed_out_vlast)
    `LOCKSTEP_PORT(feed_out_qsel)
    `LOCKSTEP_PORT(feed_out_qidx)
    `LOCKSTEP_PORT(feed_out_qdata)
    `LOCKSTEP_PORT(feed_out_dsel)
    `LOCKSTEP_PORT(feed_out_didx)
    `LOCKSTEP_PORT(drain_out_valid)
    `LOCKSTEP_PORT(drain_out_data)
    `LOCKSTEP_PORT(scan_out_e)
    `LOCKSTEP_PORT(scan_out_w)
    // A bit unknown in both tiles compares equal, so it is counted apart.
    if ($isunknown(released) || $isunknown(compact)) begin
      if (unknown_cycles == 0) begin
        first_unknown = cycle;
      end
      unknown_cycles++;
    end
    compared_cycles++;
    if (cycle_differs) begin
      mismatching_cycles++;
    end
  endfunction

  `undef LOCKSTEP_PORT

  // ==========================================================================
  // Pair coverage
  // ==========================================================================

  // Key and query codes at each lane's multiplier inputs, in every compared
  // cycle of the random run, and in those with a valid key chunk
  bit          pair_seen  [LANES][PAIRS];
  bit          pair_valid [LANES][PAIRS];
  int unsigned lane0_hits [PAIRS];
  bit          sampling_pairs = 1'b0;

  function automatic void sample_pairs();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] pair;
      pair = {u_released.u_dot_product.key_chunk[lane], u_released.u_dot_product.query_chunk[lane]};
      pair_seen[lane][pair] = 1'b1;
      if (u_released.u_dot_product.key_valid === 1'b1) begin
        pair_valid[lane][pair] = 1'b1;
      end
      if (lane == 0) begin
        lane0_hits[pair]++;
      end
    end
  endfunction

  function automatic int count_pairs(int lane, bit valid_only);
    int count = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (valid_only ? pair_valid[lane][pair] : pair_seen[lane][pair]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Inputs change on the falling edge, after the outputs of the last rising
  // edge are compared.
  task automatic drive(tile_inputs_t next);
    @(negedge clk);
    if (comparing) begin
      compare_outputs();
    end
    if (sampling_pairs) begin
      sample_pairs();
    end
    stimulus = next;
    cycle++;
  endtask

  // ==========================================================================
  // Flush
  // ==========================================================================

  // Both tiles start from their own random or unknown state, and a reset
  // alone does not bring them together, because the datapath registers have
  // no reset and the released tile's eight weight copies can start apart.
  // The flush therefore holds reset with scan_en high, which opens every
  // clock gate and loads each gated register from equal inputs, then sends
  // one block-first key through, which sets the score, the running max, the
  // weight and the row sum, and then repeats the first step so that the lane
  // copies, accumulators and drain buffer take that weight. Outputs are not
  // compared before the flush ends.
  localparam int FLUSH_RESET_CYCLES = 8;
  localparam int FLUSH_KEY_WAIT     = 24;

  task automatic flush_reset();
    tile_inputs_t next = '0;
    next.feed_in_rst    = 1'b1;
    next.scan_en        = 1'b1;
    next.feed_in_vfirst = 1'b1;
    repeat (FLUSH_RESET_CYCLES) drive(next);
  endtask

  task automatic flush();
    tile_inputs_t next;

    flush_reset();

    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      next = '0;
      next.feed_in_kvalid = 1'b1;
      next.feed_in_kidx   = CHUNK_IDX_W'(chunk);
      next.feed_in_kfirst = 1'b1;
      next.feed_in_klast  = 1'b1;
      drive(next);
    end
    repeat (FLUSH_KEY_WAIT) drive('0);

    flush_reset();
  endtask

  // ==========================================================================
  // Random run
  // ==========================================================================

  // Every input bit is drawn each cycle. The reset field and scan_en are
  // drawn at a density that each segment picks, because with the reset
  // field high in half the cycles a key chunk seldom gets through the nine
  // cycles from the feed register to the lane copies.
  localparam int SEGMENT_CYCLES = 4096;

  longint random_resets    = 0;
  longint random_scan      = 0;
  longint random_key_loads = 0;

  function automatic int unsigned pick_density();
    case (random_below(3))
      0:       return 2;
      1:       return 32;
      default: return 1024;
    endcase
  endfunction

  task automatic run_random();
    int unsigned  reset_density = 2;
    int unsigned  scan_density  = 2;
    tile_inputs_t next;

    sampling_pairs = 1'b1;
    for (longint step = 0; step < run_cycles; step++) begin
      if (step % SEGMENT_CYCLES == 0) begin
        reset_density = pick_density();
        scan_density  = pick_density();
      end
      next             = random_inputs();
      next.feed_in_rst = chance(reset_density);
      next.scan_en     = chance(scan_density);
      random_resets   += longint'(next.feed_in_rst);
      random_scan     += longint'(next.scan_en);
      drive(next);
      if (u_released.lane_load === 1'b1) begin
        random_key_loads++;
      end
    end
    sampling_pairs = 1'b0;
  endtask

  // ==========================================================================
  // Directed run
  // ==========================================================================

  // Keys go chunk by chunk, back to back within a block, and each value
  // chunk follows its key chunk by VALUE_DELAY cycles. The next block's
  // query beats load while a block runs, the block-last key waits while
  // drain requests of the previous block are pending, and the requests start
  // DRAIN_READY cycles after the last value chunk.
  typedef struct packed {
    logic                   valid;
    logic [CHUNK_IDX_W-1:0] index;
    logic                   first;
    logic                   last;
  } chunk_t;

  chunk_t          value_line [VALUE_DELAY];
  bit              block_active;
  int              block_keys;
  int              key_number;
  int              key_chunk;
  logic [ROWS-1:0] key_mask;
  int              block_gap;
  bit              query_ready;
  logic [3:0]      query_beats;
  int              query_gap;
  int              drain_wait;
  int              drain_next;
  bit              drain_pending;
  logic [2:0]      answer_slots;
  int              reset_left;
  int              scan_left;

  longint directed_blocks        = 0;
  longint directed_keys          = 0;
  longint directed_value_chunks  = 0;
  longint directed_query_beats   = 0;
  longint directed_requests      = 0;
  longint directed_resets        = 0;
  longint directed_scan_pulses   = 0;
  longint directed_drain_words   = 0;
  longint directed_nonzero_words = 0;

  function automatic void restart_traffic();
    for (int stage = 0; stage < VALUE_DELAY; stage++) begin
      value_line[stage] = '0;
    end
    block_active  = 1'b0;
    block_gap     = 0;
    query_ready   = 1'b0;
    query_beats   = '0;
    query_gap     = chance(2) ? 0 : int'(random_below(8));
    drain_wait    = 0;
    drain_next    = DRAIN_REQUESTS;
    drain_pending = 1'b0;
  endfunction

  function automatic int pick_block_keys();
    case (random_below(4))
      0:       return 1 + int'(random_below(4));
      1:       return 151;
      default: return 5 + int'(random_below(40));
    endcase
  endfunction

  function automatic logic [ROWS-1:0] pick_mask();
    logic [ROWS-1:0] mask;
    for (int row = 0; row < ROWS; row++) begin
      mask[row] = chance(4);
    end
    return mask;
  endfunction

  function automatic tile_inputs_t directed_inputs();
    tile_inputs_t next;
    chunk_t       value;

    // Data fields stay random, and the controls follow the protocol
    next                = random_inputs();
    next.feed_in_rst    = 1'b0;
    next.scan_en        = 1'b0;
    next.feed_in_kvalid = 1'b0;
    next.feed_in_vvalid = 1'b0;
    next.feed_in_qsel   = '0;
    next.feed_in_dsel   = '0;
    next.drain_in_valid = chance(4);

    // The tile's own answer takes the drain register with the drain input
    // driven two cycles after its request, which must then be idle, in a
    // reset too.
    answer_slots = {answer_slots[1:0], 1'b0};
    if (answer_slots[2]) begin
      next.drain_in_valid = 1'b0;
    end

    // Scan enable pulses
    if (scan_left > 0) begin
      next.scan_en = 1'b1;
      scan_left--;
    end else if (chance(3000)) begin
      next.scan_en = 1'b1;
      scan_left    = int'(random_below(3));
      directed_scan_pulses++;
    end

    // Resets in mid-traffic
    if (reset_left == 0 && chance(5000)) begin
      reset_left = 2 + int'(random_below(7));
      directed_resets++;
    end
    if (reset_left > 0) begin
      next.feed_in_rst = 1'b1;
      reset_left--;
      if (reset_left == 0) begin
        restart_traffic();
      end
      return next;
    end

    // Block start
    if (!block_active && query_ready) begin
      if (block_gap > 0) begin
        block_gap--;
      end else begin
        block_active = 1'b1;
        block_keys   = pick_block_keys();
        key_number   = 0;
        key_chunk    = 0;
        key_mask     = pick_mask();
        directed_blocks++;
      end
    end

    // Key chunk
    value = '0;
    if (block_active && !(key_chunk == 0 && key_number == block_keys - 1 && drain_pending)) begin
      value.valid = 1'b1;
      value.index = CHUNK_IDX_W'(key_chunk);
      value.first = (key_number == 0);
      value.last  = (key_number == block_keys - 1);

      next.feed_in_kvalid = 1'b1;
      next.feed_in_kidx   = value.index;
      next.feed_in_kfirst = value.first;
      next.feed_in_klast  = value.last;
      next.feed_in_mask   = key_mask;

      if (key_chunk == 0 && value.first) begin
        query_ready = 1'b0;
        query_beats = '0;
        query_gap   = int'(random_below(16));
      end
      if (key_chunk == 0 && value.last) begin
        drain_pending = 1'b1;
      end

      key_chunk++;
      if (key_chunk == CHUNKS) begin
        key_chunk = 0;
        key_mask  = pick_mask();
        key_number++;
        directed_keys++;
        if (key_number == block_keys) begin
          block_active = 1'b0;
          block_gap    = chance(4) ? int'(random_below(40)) : 0;
        end
      end
    end

    // Value chunk of the key chunk VALUE_DELAY cycles back
    if (value_line[VALUE_DELAY-1].valid) begin
      next.feed_in_vvalid = 1'b1;
      next.feed_in_vidx   = value_line[VALUE_DELAY-1].index;
      next.feed_in_vfirst = value_line[VALUE_DELAY-1].first;
      next.feed_in_vlast  = value_line[VALUE_DELAY-1].last;
      directed_value_chunks++;
      if (value_line[VALUE_DELAY-1].last && value_line[VALUE_DELAY-1].index == CHUNK_IDX_W'(CHUNKS - 1)) begin
        drain_wait = DRAIN_READY + 1;
      end
    end
    for (int stage = VALUE_DELAY - 1; stage > 0; stage--) begin
      value_line[stage] = value_line[stage-1];
    end
    value_line[0] = value;

    // Query beats of the next block, row 0's four among other rows' beats
    if (!query_ready) begin
      if (query_gap > 0) begin
        query_gap--;
      end else begin
        int row;
        int beat;
        row  = chance(2) ? 0 : int'(random_below(ROWS));
        beat = int'(random_below(4));
        if (row == 0) begin
          while (query_beats[beat]) begin
            beat = (beat + 1) % 4;
          end
          query_beats[beat] = 1'b1;
          query_ready       = &query_beats;
          directed_query_beats++;
        end
        next.feed_in_qsel = ROWS'(1) << row;
        next.feed_in_qidx = 2'(beat);
        query_gap         = chance(2) ? 0 : int'(random_below(6));
      end
    end

    // Drain requests, rows in order, each from its row sum on
    if (drain_wait > 0) begin
      drain_wait--;
      if (drain_wait == 0) begin
        drain_next = 0;
      end
    end
    if (drain_next < DRAIN_REQUESTS && !chance(8)) begin
      next.feed_in_dsel = ROWS'(1) << (drain_next / DRAIN_WORDS);
      next.feed_in_didx = DRAIN_IDX_W'(drain_next % DRAIN_WORDS);
      if (drain_next < DRAIN_WORDS) begin
        answer_slots[0] = 1'b1;
        directed_requests++;
      end
      drain_next++;
      if (drain_next == DRAIN_REQUESTS) begin
        drain_pending = 1'b0;
      end
    end

    return next;
  endfunction

  task automatic run_directed();
    restart_traffic();
    answer_slots = '0;
    reset_left   = 0;
    scan_left    = 0;
    for (longint step = 0; step < run_cycles; step++) begin
      drive(directed_inputs());
      if (released.drain_out_valid === 1'b1) begin
        directed_drain_words++;
        if (released.drain_out_data != '0) begin
          directed_nonzero_words++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic finish_bench();
    string failure = "";

    // One more comparison of the last cycle's outputs
    drive(stimulus);

    $display("SUMMARY lockstep %s, seed %0d", test_name, seed);
    $display("  cycles compared          %0d", compared_cycles);
    $display("  mismatching cycles       %0d", mismatching_cycles);
    $display("  port mismatches          %0d", port_mismatches);
    $display("  cycles with unknowns     %0d", unknown_cycles);

    if (test_name == "random") begin
      int unsigned fewest = '1;
      int          least_seen = PAIRS;
      int          least_valid = PAIRS;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (lane0_hits[pair] < fewest) begin
          fewest = lane0_hits[pair];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int seen  = count_pairs(lane, 1'b0);
        int valid = count_pairs(lane, 1'b1);
        if (seen < least_seen) least_seen = seen;
        if (valid < least_valid) least_valid = valid;
      end
      $display("  resets, scan_en cycles   %0d, %0d", random_resets, random_scan);
      $display("  lane copy loads          %0d", random_key_loads);
      $display("  lane 0 pairs             %0d of %0d, fewest hits %0d", count_pairs(0, 1'b0), PAIRS, fewest);
      $display("  lane 0 pairs, key valid  %0d of %0d", count_pairs(0, 1'b1), PAIRS);
      $display("  least pairs of a lane    %0d, with key valid %0d", least_seen, least_valid);
      if (least_seen < pair_goal) begin
        failure = $sformatf("a lane saw %0d key and query pairs, goal %0d", least_seen, pair_goal);
      end
    end else begin
      $display("  blocks, keys             %0d, %0d", directed_blocks, directed_keys);
      $display("  value chunks             %0d", directed_value_chunks);
      $display("  query beats of row 0     %0d", directed_query_beats);
      $display("  drain requests of row 0  %0d", directed_requests);
      $display("  drain words out          %0d, %0d nonzero", directed_drain_words, directed_nonzero_words);
      $display("  resets, scan_en pulses   %0d, %0d", directed_resets, directed_scan_pulses);
      if (directed_requests == 0 || directed_nonzero_words == 0) begin
        failure = "no drain word of the tile's own was compared";
      end
    end

    if (first_port != "") begin
      $display("BENCH FAIL: %s in cycle %0d, released %s, compact %s",
               first_port, first_cycle, first_released, first_compact);
    end else if (compared_cycles == 0) begin
      $display("BENCH FAIL: no cycle compared");
    end else if (unknown_cycles != 0) begin
      $display("BENCH FAIL: an output is unknown in %0d cycles, the first %0d", unknown_cycles, first_unknown);
    end else if (failure != "") begin
      $display("BENCH FAIL: %s", failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Random traffic and scan_en pulses break the feed rules that the RTL's
    // own assertions hold, so they are off in this bench.
    $assertoff(0);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pair_goal=%d", pair_goal));
    random_state = (seed + 1) * 64'h9e37_79b9_7f4a_7c15;

    if (test_name != "random" && test_name != "directed") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end

    flush();
    comparing = 1'b1;

    if (test_name == "random") begin
      run_random();
    end else begin
      run_directed();
    end

    finish_bench();
  end

endmodule
