`timescale 1ns/1ps

module txp_tb;

  import txp_model_pkg::*;
  import txp_tb_scene_pkg::*;

  localparam int PAIRS = txp_model_pkg::PAIRS;
  localparam real ME_PERIOD = 8.0;
  localparam int LATENCY = 6;
  localparam int LATENCY_LIMIT = 10;
  localparam int SOURCE_LEAD = 64;
  localparam int LINK_START = 650;        // clocks from the last active pair to the first link word
  localparam int LINK_GUARD = 300;        // clocks from the last accepted word to the next sof
  localparam int REOPEN_LIMIT = 64;       // me_clk cycles from the end of both resets to vec_in_ready
  localparam int REOPEN_PIX_EDGES = 3;    // pix_clk edges after the later release
  localparam int REOPEN_ME_EDGES = 3;     // me_clk edges after that to vec_in_ready
  localparam real SYNC_WINDOW_NS = 0.5;   // a pix_clk edge this close before a me_clk edge may miss it
  localparam int RESET_MIN_NS = 128;      // 16 me_clk cycles
  localparam int STALE_AGE = 1600;        // clocks from the model's word to the block's, at most

  // PORTS
  // Clocks and resets start at known levels, so that a random start of the bench's own variables makes no
  // clock or reset edge at time zero.
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic [39:0] src_prev_data;
  logic        src_prev_valid;
  logic        src_prev_sof;
  logic        src_prev_sol;
  logic [39:0] src_next_data;
  logic        src_next_valid;
  logic        src_next_sof;
  logic        src_next_sol;
  logic [39:0] interp_data;
  logic        interp_valid;
  logic        interp_sof;
  logic        interp_sol;
  logic [39:0] out_data;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic        me_clk = 1'b0;
  logic        me_rst_n = 1'b1;
  logic [31:0] vec_in_data;
  logic        vec_in_valid;
  logic        vec_in_ready;
  logic [31:0] vec_out_data;
  logic        vec_out_valid;
  logic        vec_out_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  txp dut (.*);

  // RUN SETTINGS
  string test;
  int scroll_candidates;
  int seed;
  real pix_period;
  real me_phase;
  real watchdog_ns;
  txp_model model;
  txp_tb_scene scene;

  // RANDOM NUMBERS
  // Each process draws from its own state so that a seed gives the same run in every simulator.
  typedef enum int {
    STREAM_TEST,
    STREAM_SEND,
    STREAM_READY,
    STREAM_IDLE,
    STREAM_COUNT
  } random_stream_t;

  int unsigned random_state [STREAM_COUNT];

  function automatic int unsigned random_word(random_stream_t stream);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(random_stream_t stream, int low, int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit random_chance(random_stream_t stream, int percent);
    return int'(random_word(stream) % 100) < percent;
  endfunction

  // FAILURES
  int failures;
  bit verbose;

  function automatic void fail(string message);
    failures++;
    if (failures <= 50)
      $display("[%0.1f ns] FAIL %s", $realtime, message);
  endfunction

  // CYCLE COUNTERS
  longint pix_cycle;
  longint me_cycle;
  bit checking;

  // CLOCKS APART
  // The testbench's processes of the two clocks share no state safely within one time step, so an edge of
  // one clock must never fall in the time step of an edge of the other.
  realtime pix_edge_time = -1.0;
  realtime me_edge_time = -1.0;

  always @(pix_clk) begin
    pix_edge_time = $realtime;
    if (me_edge_time == $realtime && $realtime > 0.0)
      fail("pix_clk and me_clk edges in one time step");
  end

  always @(me_clk) begin
    me_edge_time = $realtime;
    if (pix_edge_time == $realtime && $realtime > 0.0)
      fail("pix_clk and me_clk edges in one time step");
  end

  // RESET STATE
  bit model_live;                         // the model follows the block's frames
  int pix_reset_count;                    // resets of the pix_clk domain so far
  int reset_busy;
  bit link_lost;                          // words accepted now are lost with the link
  int pix_low_edges;                      // me_clk edges seen with pix_rst_n low
  bit reopen_wait;
  int reopen_edges;
  int release_pix_edges;                  // pix_clk edges since both resets ended, -1 when not counting
  realtime opening_time;                  // the third pix_clk edge after the release
  int opening_me_edges;                   // me_clk edges since then, -1 when not counting
  bit opening_late;                       // that edge came within SYNC_WINDOW_NS of a me_clk edge
  bit settings_lost;                      // configuration back at its defaults

  // CONFIGURATION MIRROR
  typedef struct {
    int height;
    int sad_threshold;
    int edge_threshold;
    int lock_count;
    int density_threshold;
    bit enable;
    bit cadence;
    int phase;
    bit new_pair;
    int min_bin;
  } settings_t;

  settings_t settings;

  function automatic settings_t default_settings();
    settings_t value;
    value.height = 1080;
    value.sad_threshold = 32;
    value.edge_threshold = 64;
    value.lock_count = 3;
    value.density_threshold = 2;
    value.enable = 1;
    value.cadence = 0;
    value.phase = 0;
    value.new_pair = 0;
    value.min_bin = 8;
    return value;
  endfunction

  function automatic logic [31:0] header_word(int count);
    return {2'b01, 26'd0, 4'(count)};
  endfunction

  function automatic logic [31:0] data_word(int address, int value);
    return {2'b10, 6'(address), 24'(value)};
  endfunction

  function automatic logic [31:0] register_word(int address, bit clear_status = 0);
    case (address)
      0: return data_word(0, settings.height);
      1: return data_word(1, settings.sad_threshold | settings.edge_threshold << 8);
      2: return data_word(2, settings.lock_count | settings.density_threshold << 3 |
                              int'(settings.enable) << 6 | int'(settings.cadence) << 7);
      3: return data_word(3, settings.phase | int'(settings.new_pair) << 6);
      default: return data_word(4, settings.min_bin | int'(clear_status) << 16);
    endcase
  endfunction

  function automatic logic [31:0] vector_word(int row, int column, int vx, int vy);
    return {2'b00, 7'(row), 7'(column), 8'(vx), 8'(vy)};
  endfunction

  // LINK SENDER
  logic [31:0] send_queue [$];
  int send_idle_percent;
  bit offer_taken;
  longint last_accept_cycle;
  int inbound_accepted;
  int status_epoch;                       // status clears so far

  function automatic void send(logic [31:0] word);
    send_queue.push_back(word);
  endfunction

  function automatic void send_packet(int addresses [$], bit clear_status = 0);
    send(header_word(addresses.size()));
    foreach (addresses[i])
      send(register_word(addresses[i], clear_status));
  endfunction

  function automatic void send_settings();
    send_packet('{0, 1, 2, 3, 4});
  endfunction

  function automatic bit sender_idle();
    return send_queue.size() == 0 && vec_in_valid !== 1'b1;
  endfunction

  function automatic void offer(logic [31:0] word);
    vec_in_data <= word;
    vec_in_valid <= 1;
    offer_taken = 0;
  endfunction

  bit packet_was_open;
  txp_config_t staged;
  bit link_scramble;                      // random link inputs before the first reset

  // The sender takes the word and offers the next one at the same rising edge, with nonblocking stores,
  // so that every reader in that time step sees the word that the block sampled.
  always @(posedge me_clk) begin
    me_cycle++;
    if (vec_in_valid === 1'b1 && vec_in_ready === 1'b1) begin
      offer_taken = 1;
      inbound_accepted++;
      last_accept_cycle = pix_cycle;
      if (!link_lost && checking) begin
        packet_was_open = model.packet_open;
        model.link_word(vec_in_data);
        staged = model.staging;
        staged.clear_status = 0;
        if (packet_was_open && !model.packet_open && model.staging.clear_status && model.shadow == staged)
          status_epoch++;
        collect_outbound();
      end
    end

    if (link_scramble) begin
      vec_in_valid <= random_word(STREAM_IDLE);
      vec_in_data <= random_word(STREAM_IDLE);
    end else if (vec_in_valid !== 1'b1 || offer_taken) begin
      offer_taken = 0;
      if (send_queue.size() > 0 && !random_chance(STREAM_SEND, send_idle_percent)) begin
        offer(send_queue.pop_front());
      end else begin
        vec_in_valid <= 0;
        vec_in_data <= random_word(STREAM_IDLE);
      end
    end
  end

  // OUTBOUND RECEIVER
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  ready_mode_t ready_mode;
  int ready_percent;
  bit offered_held;
  logic [31:0] offered_word;
  int outbound_received;

  always @(posedge me_clk) begin
    if (link_scramble)
      vec_out_ready <= random_word(STREAM_IDLE);
    else
      case (ready_mode)
        READY_ALWAYS: vec_out_ready <= 1;
        READY_LOW: vec_out_ready <= 0;
        default: vec_out_ready <= random_chance(STREAM_READY, ready_percent);
      endcase
  end

  // OUTBOUND SCOREBOARD
  // Received words are matched in order against the model's words. A locked word may be missing only
  // where drops are allowed, and every missing one is a drop that the next status word must count.
  typedef struct {
    logic [31:0] word;
    int epoch;
    longint cycle;
    int frame;
    bit optional;                         // may be lost or dropped around a reset
    bit doomed;                           // lost with the FIFO once the link has closed
  } expected_word_t;

  expected_word_t expected_words [$];
  int drops_in_epoch [int];
  int lost_in_epoch [int];
  bit bounded_epoch [int];
  bit drops_allowed;
  int frame_number;
  int statuses_received;
  int locked_received;
  int drops_inferred;

  function automatic void collect_outbound();
    expected_word_t entry;
    while (model.outbound_size() > 0) begin
      entry.word = model.outbound_pop();
      entry.epoch = status_epoch;
      entry.cycle = pix_cycle;
      entry.frame = frame_number;
      entry.optional = 0;
      entry.doomed = 0;
      expected_words.push_back(entry);
    end
    match_received();
  endfunction

  function automatic string describe_word(logic [31:0] word);
    if (word[31:30] == 2'b11)
      return $sformatf("status %08h (CONFIG_ERROR %0d ALIGN_ERROR %0d DROPS %0d)", word, word[29], word[28], word[15:0]);
    return $sformatf("locked %08h (row %0d column %0d vector %0d byte %02h)", word, word[29:23], word[22:16],
                     $signed(word[15:8]), word[7:0]);
  endfunction

  // A locked word that was not received before the one at the head
  function automatic void skip_locked(expected_word_t entry);
    if (entry.optional) begin
      lost_in_epoch[entry.epoch] = lost_in_epoch.exists(entry.epoch) ? lost_in_epoch[entry.epoch] + 1 : 1;
      return;
    end
    if (!drops_allowed)
      fail($sformatf("outbound word missing: expected %s of frame %0d", describe_word(entry.word), entry.frame));
    drops_in_epoch[entry.epoch] = drops_in_epoch.exists(entry.epoch) ? drops_in_epoch[entry.epoch] + 1 : 1;
    drops_inferred++;
    model.drop_locked(1);
  endfunction

  function automatic bit status_matches(logic [31:0] word, expected_word_t entry, output string reason);
    int drops;
    int lost;
    drops = drops_in_epoch.exists(entry.epoch) ? drops_in_epoch[entry.epoch] : 0;
    lost = lost_in_epoch.exists(entry.epoch) ? lost_in_epoch[entry.epoch] : 0;
    if (drops > 65535)
      drops = 65535;
    if (word[31:16] != entry.word[31:16]) begin
      reason = $sformatf("expected %s", describe_word(entry.word));
      return 0;
    end
    if (bounded_epoch.exists(entry.epoch)) begin
      if (int'(word[15:0]) < drops || int'(word[15:0]) > drops + lost) begin
        reason = $sformatf("DROPS outside %0d to %0d", drops, drops + lost);
        return 0;
      end
    end else if (int'(word[15:0]) != drops) begin
      reason = $sformatf("DROPS expected %0d (locked words not received)", drops);
      return 0;
    end
    return 1;
  endfunction

  // A received word waits until the model has given a word that it can match, for at most WORD_WAIT clocks,
  // because the block may send a word before the testbench has called the model for it.
  localparam int WORD_WAIT = 2000;
  logic [31:0] received_words [$];
  longint received_cycles [$];

  function automatic void receive_word(logic [31:0] word);
    outbound_received++;
    if ($isunknown(word)) begin
      fail($sformatf("outbound word %h has unknown bits", word));
      return;
    end
    if (verbose && word[31:30] == 2'b11)
      $display("[%0.1f ns] received %s", $realtime, describe_word(word));
    if (word[31:30] == 2'b11)
      check_status_time();
    received_words.push_back(word);
    received_cycles.push_back(pix_cycle);
    match_received();
  endfunction

  function automatic bit expected_holds(logic [31:0] word);
    foreach (expected_words[i]) begin
      if (word[31:30] == 2'b10 && expected_words[i].word == word)
        return 1;
      if (word[31:30] == 2'b11 && expected_words[i].word[31:30] == 2'b11)
        return 1;
    end
    return 0;
  endfunction

  function automatic void match_received();
    while (received_words.size() > 0) begin
      if (expected_holds(received_words[0])) begin
        void'(received_cycles.pop_front());
        match_word(received_words.pop_front());
      end else if (pix_cycle - received_cycles[0] > WORD_WAIT) begin
        void'(received_cycles.pop_front());
        fail($sformatf("outbound word not expected (stale or repeated?): %s", describe_word(received_words.pop_front())));
      end else begin
        break;
      end
    end
  endfunction

  // Status words follow the last active pair of their frame by at most 512 clocks and the words ahead of them,
  // unless vec_out_ready was low or a reset came since that pair.
  longint last_active_cycle;
  bit status_time_exempt;

  always @(negedge me_clk)
    if (ready_mode != READY_ALWAYS || reset_busy > 0)
      status_time_exempt = 1;

  function automatic void check_status_time();
    if (status_time_exempt || !model_live)
      return;
    if (pix_cycle < last_active_cycle || pix_cycle > last_active_cycle + 512 + 400)
      fail($sformatf("status word received %0d clocks after the last active pair of frame %0d", pix_cycle - last_active_cycle,
                     frame_number));
  endfunction

  function automatic void match_word(logic [31:0] word);
    expected_word_t entry;
    string reason;
    string first_reason;
    bit found;
    int position;

    // LOCKED WORD
    if (word[31:30] == 2'b10) begin
      locked_received++;
      position = -1;
      foreach (expected_words[i]) begin
        if (position < 0 && expected_words[i].word == word)
          position = i;
      end
      if (position < 0)
        return;
      for (int i = 0; i < position; i++) begin
        entry = expected_words.pop_front();
        if (entry.word[31:30] == 2'b11) begin
          if (!entry.optional)
            fail($sformatf("%s received while %s of frame %0d was due", describe_word(word), describe_word(entry.word),
                           entry.frame));
        end else begin
          skip_locked(entry);
        end
      end
      void'(expected_words.pop_front());
      return;
    end

    // STATUS WORD
    if (word[31:30] == 2'b11) begin
      statuses_received++;
      found = 0;
      first_reason = "";
      while (expected_words.size() > 0 && !found) begin
        entry = expected_words.pop_front();
        if (entry.word[31:30] != 2'b11) begin
          skip_locked(entry);
        end else if (status_matches(word, entry, reason)) begin
          found = 1;
        end else begin
          if (first_reason == "")
            first_reason = $sformatf("%s of frame %0d", reason, entry.frame);
          // a waiting status word is replaced by the next one only while the FIFO stays full
          if (!(drops_allowed || entry.optional)) begin
            fail($sformatf("%s received: %s", describe_word(word), first_reason));
            return;
          end
        end
      end
      if (!found)
        fail($sformatf("%s received with no status word to match: %s", describe_word(word),
                       first_reason == "" ? "none expected" : first_reason));
      return;
    end

    fail($sformatf("outbound word %08h has tag %b", word, word[31:30]));
  endfunction

  function automatic void doom_outbound();
    expected_word_t kept [$];
    foreach (expected_words[i]) begin
      if (expected_words[i].doomed) begin
        if (expected_words[i].word[31:30] == 2'b10)
          lost_in_epoch[expected_words[i].epoch] =
              lost_in_epoch.exists(expected_words[i].epoch) ? lost_in_epoch[expected_words[i].epoch] + 1 : 1;
      end else begin
        kept.push_back(expected_words[i]);
      end
    end
    expected_words = kept;
  endfunction

  // LINK CHECKS
  always @(posedge me_clk) begin
    if (pix_rst_n !== 1'b1)
      pix_low_edges++;
    else
      pix_low_edges = 0;

    if (checking) begin
      if ($isunknown(vec_in_ready) || $isunknown(vec_out_valid))
        fail($sformatf("link handshake unknown: vec_in_ready %b vec_out_valid %b", vec_in_ready, vec_out_valid));

      // closed during either reset; pix_rst_n reaches the me_clk side through two flops and a register
      if ((me_rst_n !== 1'b1 || pix_low_edges >= 4) && (vec_in_ready !== 1'b0 || vec_out_valid !== 1'b0))
        fail($sformatf("link open during reset: vec_in_ready %b vec_out_valid %b (me_rst_n %b pix_rst_n %b)",
                       vec_in_ready, vec_out_valid, me_rst_n, pix_rst_n));

      // reopened after both resets
      if (reopen_wait && me_rst_n === 1'b1 && pix_rst_n === 1'b1) begin
        reopen_edges++;
        if (vec_in_ready === 1'b1) begin
          reopen_wait = 0;
        end else if (reopen_edges == REOPEN_LIMIT) begin
          fail($sformatf("link still closed %0d me_clk cycles after both resets ended", REOPEN_LIMIT));
          reopen_wait = 0;
        end
      end

      // an offered word stays until it is taken
      if (offered_held && me_rst_n === 1'b1 && pix_low_edges == 0 && reset_busy == 0) begin
        if (vec_out_valid !== 1'b1 || vec_out_data !== offered_word)
          fail($sformatf("outbound word %08h withdrawn before it was taken (now valid %b data %08h)", offered_word,
                         vec_out_valid, vec_out_data));
      end
      offered_held = vec_out_valid === 1'b1 && vec_out_ready !== 1'b1;
      offered_word = vec_out_data;

      if (vec_out_valid === 1'b1 && vec_out_ready === 1'b1)
        receive_word(vec_out_data);
      else if (received_words.size() > 0)
        match_received();
    end
  end

  // REOPEN EDGE
  // The link reopens at a fixed count of edges of both clocks after the later release. The value that
  // vec_in_ready took at a me_clk edge is read at the next one.
  always @(negedge pix_rst_n or negedge me_rst_n) begin
    release_pix_edges = -1;
    opening_me_edges = -1;
  end

  always @(posedge pix_rst_n or posedge me_rst_n) begin
    if (pix_rst_n === 1'b1 && me_rst_n === 1'b1) begin
      release_pix_edges = 0;
      opening_me_edges = -1;
    end
  end

  always @(posedge pix_clk) begin
    if (release_pix_edges >= 0) begin
      release_pix_edges++;
      if (release_pix_edges == REOPEN_PIX_EDGES) begin
        release_pix_edges = -1;
        opening_time = $realtime;
        opening_me_edges = 0;
      end
    end
  end

  always @(posedge me_clk) begin
    if (opening_me_edges >= 0 && $realtime > opening_time) begin
      opening_me_edges++;
      if (opening_me_edges == 1)
        opening_late = $realtime - opening_time < SYNC_WINDOW_NS;
      if (opening_me_edges <= REOPEN_ME_EDGES) begin
        if (vec_in_ready !== 1'b0 || vec_out_valid !== 1'b0)
          fail($sformatf("link open at me_clk edge %0d after the reopening pix_clk edge (vec_in_ready %b vec_out_valid %b)",
                         opening_me_edges - 1, vec_in_ready, vec_out_valid));
      end else if (vec_in_ready === 1'b1) begin
        opening_me_edges = -1;
      end else if (opening_me_edges == REOPEN_ME_EDGES + 1 && opening_late) begin
        if (vec_out_valid !== 1'b0)
          fail($sformatf("vec_out_valid %b before vec_in_ready after the reset", vec_out_valid));
      end else begin
        fail($sformatf("vec_in_ready %b at me_clk edge %0d after the reopening pix_clk edge, expected 1 at edge %0d",
                       vec_in_ready, opening_me_edges - 1, REOPEN_ME_EDGES));
        opening_me_edges = -1;
      end
    end
  end

  // VIDEO DRIVER STATE
  logic [39:0] source_prev [PAIRS];
  logic [39:0] source_next [PAIRS];
  logic [39:0] line_interp [PAIRS];
  logic [39:0] line_expected [PAIRS];
  int line_generation;                    // pix_reset_count when the line was prepared
  int frame_t;
  int frame_height;
  logic [39:0] drive_expected;
  int drive_line;
  int drive_pair;
  int keyed_pairs [int];                  // by frame
  int keyed_rows [int];                   // by frame * 256 + block row

  // VIDEO CHECKER
  typedef struct {
    longint cycle;
    logic [39:0] expected;
    logic [39:0] interp;
    bit sof;
    bit sol;
    int frame;
    int line;
    int pair;
  } video_entry_t;

  video_entry_t expected_video [$];
  longint ignore_through;
  int latency_max;
  int line_clocks_max;
  longint out_line_first;
  longint out_line_last;
  bit out_line_open;
  int pairs_checked;

  always @(posedge pix_clk) begin
    video_entry_t entry;
    pix_cycle++;
    if (pix_rst_n !== 1'b1) begin
      ignore_through = pix_cycle + 3;
    end else if (checking && interp_valid === 1'b1 && pix_cycle > ignore_through) begin
      entry.cycle = pix_cycle;
      entry.interp = interp_data;
      entry.expected = (line_generation == pix_reset_count) ? drive_expected : interp_data;
      entry.sof = interp_sof;
      entry.sol = interp_sol;
      entry.frame = frame_number;
      entry.line = drive_line;
      entry.pair = drive_pair;
      expected_video.push_back(entry);
    end
  end

  function automatic void finish_out_line();
    int clocks;
    if (out_line_open) begin
      clocks = int'(out_line_last - out_line_first + 1);
      if (clocks > line_clocks_max)
        line_clocks_max = clocks;
    end
    out_line_open = 0;
  endfunction

  always @(negedge pix_clk) begin
    video_entry_t entry;
    int latency;
    if (checking) begin
      if (pix_rst_n !== 1'b1) begin
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid %b during pix_rst_n", out_valid));
      end else if (out_valid === 1'b1) begin
        if (expected_video.size() == 0) begin
          fail($sformatf("output pair %010h with no interpolated pair in flight", out_data));
        end else begin
          entry = expected_video.pop_front();
          latency = int'(pix_cycle - entry.cycle) + 1;
          pairs_checked++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("frame %0d line %0d pair %0d: latency %0d clocks, expected %0d", entry.frame, entry.line,
                           entry.pair, latency, LATENCY));
          if (out_data !== entry.expected)
            fail($sformatf("frame %0d line %0d pair %0d: out_data %010h expected %010h (interpolated %010h, block %s)",
                           entry.frame, entry.line, entry.pair, out_data, entry.expected, entry.interp,
                           entry.expected !== entry.interp ? "keyed" : "passed through"));
          if (out_sof !== entry.sof || out_sol !== entry.sol)
            fail($sformatf("frame %0d line %0d pair %0d: out_sof %b out_sol %b, expected %b %b", entry.frame,
                           entry.line, entry.pair, out_sof, out_sol, entry.sof, entry.sol));
          if (out_sol === 1'b1) begin
            finish_out_line();
            out_line_first = pix_cycle;
            out_line_open = 1;
          end
          out_line_last = pix_cycle;
        end
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid unknown (%b)", out_valid));
      end
      if (out_valid !== 1'b1 && (out_sof === 1'b1 || out_sol === 1'b1))
        fail("out_sof or out_sol without out_valid");
      if (expected_video.size() > 0 && pix_cycle - expected_video[0].cycle + 1 > LATENCY_LIMIT) begin
        entry = expected_video.pop_front();
        fail($sformatf("frame %0d line %0d pair %0d: no output pair within %0d clocks", entry.frame, entry.line,
                       entry.pair, LATENCY_LIMIT));
      end
    end
  end

  // VIDEO DRIVER
  // Every input is stored with <= at a clock edge, like a register, so that no process of that time step
  // sees it change.
  function automatic void drive_source_idle();
    src_prev_valid <= 0;
    src_prev_sof <= 0;
    src_prev_sol <= 0;
    src_next_valid <= 0;
    src_next_sof <= 0;
    src_next_sol <= 0;
    src_prev_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
    src_next_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
  endfunction

  function automatic void drive_interp_idle();
    interp_valid <= 0;
    interp_sof <= 0;
    interp_sol <= 0;
    interp_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
  endfunction

  // Source frames of output frame k: previous and next source index
  int prev_source;
  int next_source;
  int late_line;                          // interpolated line sent one clock late, -1 for none
  int marker_glitch;                      // blanking clock of a previous-stream valid alone, -1 for none
  logic [31:0] blanking_words [$];        // sent at the next blanking hook
  int line_period;
  int blank_min;
  int extra_lines;

  function automatic void prepare_interp_line(int line);
    int keyed;
    scene.interp_line(frame_number, line, source_prev, source_next, line_interp);
    line_generation = pix_reset_count;
    if (model_live) begin
      model.source_line(line, source_prev, source_next);
      collect_outbound();
      if (line == late_line)
        model.set_align_error();
    end
    keyed = 0;
    for (int p = 0; p < PAIRS; p++) begin
      // a line out of step with the source streams passes through
      line_expected[p] = model_live && line != late_line ? model.blend_pair(line, p, line_interp[p]) : line_interp[p];
      if (line_expected[p] !== line_interp[p])
        keyed++;
    end
    if (keyed > 0) begin
      keyed_pairs[frame_number] = keyed_pairs.exists(frame_number) ? keyed_pairs[frame_number] + keyed : keyed;
      keyed_rows[frame_number * 256 + line / 16] =
          keyed_rows.exists(frame_number * 256 + line / 16) ? keyed_rows[frame_number * 256 + line / 16] + keyed : keyed;
    end
  endfunction

  function automatic int keyed_in(int frame, int row);
    if (!keyed_rows.exists(frame * 256 + row))
      return 0;
    return keyed_rows[frame * 256 + row];
  endfunction

  // One frame from its sof through its vertical blanking
  task automatic play_frame();
    int lines;
    int last_active;
    int stream_end;
    int source_line_index;
    int source_position;
    int interp_t;
    int interp_line_index;
    int interp_position;
    bit hook_done;
    int wait_start;

    plan_frame();
    if (!settings_lost) begin
      model.frame_begin();
      model_live = 1;
    end
    frame_height = model_live ? int'(model.active_config().height) : settings.height;
    if (model_live && frame_height != settings.height)
      fail($sformatf("frame %0d: model runs %0d lines, testbench set %0d", frame_number, frame_height,
                     settings.height));
    lines = frame_height + extra_lines;
    last_active = (frame_height - 1) * line_period + PAIRS - 1;
    stream_end = (lines - 1) * line_period + PAIRS - 1 + SOURCE_LEAD;
    hook_done = 0;

    for (int t = 0; ; t++) begin
      @(negedge pix_clk);
      frame_t = t;

      // SOURCE STREAMS
      source_line_index = t / line_period;
      source_position = t % line_period;
      if (t == last_active) begin
        last_active_cycle = pix_cycle + 1;
        status_time_exempt = ready_mode != READY_ALWAYS || reset_busy > 0;
      end
      if (source_line_index < lines && source_position < PAIRS) begin
        if (source_position == 0) begin
          scene.render_line(prev_source, source_line_index, source_prev);
          scene.render_line(next_source, source_line_index, source_next);
        end
        src_prev_data <= source_prev[source_position];
        src_next_data <= source_next[source_position];
        src_prev_valid <= 1;
        src_next_valid <= 1;
        src_prev_sof <= t == 0;
        src_next_sof <= t == 0;
        src_prev_sol <= source_position == 0;
        src_next_sol <= source_position == 0;
      end else begin
        drive_source_idle();
      end

      // INTERPOLATED STREAM
      interp_t = t - SOURCE_LEAD;
      interp_line_index = interp_t / line_period;
      interp_position = interp_t % line_period - (interp_t >= 0 && interp_line_index == late_line ? 1 : 0);
      if (interp_t >= 0 && interp_line_index < lines && interp_position >= 0 && interp_position < PAIRS) begin
        if (interp_position == 0)
          prepare_interp_line(interp_line_index);
        interp_data <= line_interp[interp_position];
        interp_valid <= 1;
        interp_sof <= interp_line_index == 0 && interp_position == 0;
        interp_sol <= interp_position == 0;
        drive_expected = line_expected[interp_position];
        drive_line = interp_line_index;
        drive_pair = interp_position;
        if (interp_line_index == frame_height - 1 && interp_position == PAIRS - 1 && model_live) begin
          model.frame_end();
          collect_outbound();
        end
      end else begin
        drive_interp_idle();
      end

      // previous-stream marker that disagrees with the next stream
      if (marker_glitch >= 0 && t == last_active + marker_glitch) begin
        src_prev_valid <= 1;
        if (model_live)
          model.set_align_error();
      end

      // VERTICAL BLANKING
      if (t == last_active + LINK_START) begin
        foreach (blanking_words[i])
          send(blanking_words[i]);
        blanking_words.delete();
        blanking_hook();
        hook_done = 1;
        wait_start = t;
      end
      if (t > stream_end && hook_done && t - last_active >= blank_min && sender_idle() &&
          pix_cycle - last_accept_cycle >= LINK_GUARD && reset_busy == 0)
        break;
      if (hook_done && t - wait_start > 40000) begin
        fail($sformatf("frame %0d: link words not taken within 40,000 clocks of blanking", frame_number));
        send_queue.delete();
        break;
      end
    end
    frame_t = -1;
    frame_number++;
  endtask

  // RESETS
  function automatic real next_edge_distance(real now);
    real pix_phase;
    real me_offset;
    real distance;
    pix_phase = now - pix_period / 2.0 * $floor(now / (pix_period / 2.0));
    distance = pix_period / 2.0 - pix_phase;
    if (pix_phase < distance)
      distance = pix_phase;
    me_offset = now - me_phase;
    me_offset = me_offset - ME_PERIOD / 2.0 * $floor(me_offset / (ME_PERIOD / 2.0));
    if (me_offset < distance)
      distance = me_offset;
    if (ME_PERIOD / 2.0 - me_offset < distance)
      distance = ME_PERIOD / 2.0 - me_offset;
    return distance;
  endfunction

  // Keep reset edges at least 50 ps from every clock edge, so that no simulator race decides them.
  task automatic settle_off_edges();
    while (next_edge_distance($realtime) < 0.05)
      #0.07;
  endtask

  // The scoreboard side of a reset that starts now
  function automatic void reset_asserted(bit pix, bit me);
    longint now;
    now = pix_cycle;
    checking = 1;
    link_lost = 1;
    send_queue.delete();
    vec_in_valid <= 0;
    offered_held = 0;
    if (pix) begin
      pix_reset_count++;
      model.reset();
      model_live = 0;
      settings_lost = 1;
      expected_video.delete();
      status_epoch++;
      foreach (expected_words[i])
        expected_words[i].doomed = 1;
    end else if (me) begin
      model.link_clear();
      bounded_epoch[status_epoch] = 1;
      // a status word may wait on the pix_clk side, which me_rst_n leaves as it is
      foreach (expected_words[i]) begin
        if (now - expected_words[i].cycle > STALE_AGE && expected_words[i].word[31:30] == 2'b10)
          expected_words[i].doomed = 1;
        else
          expected_words[i].optional = 1;
        bounded_epoch[expected_words[i].epoch] = 1;
      end
    end
  endfunction

  // Assert, hold, release and reopen; the first words are offered in the first me_clk cycle after the release
  task automatic reset_pulse(bit pix, bit me, real length_ns);
    logic [31:0] first_words [$];
    settle_off_edges();
    reset_busy++;
    if (verbose)
      $display("[%0.1f ns] frame %0d clock %0d: %s%s%s for %0.1f ns", $realtime, frame_number, frame_t,
               pix ? "pix_rst_n" : "", pix && me ? " and " : "", me ? "me_rst_n" : "", length_ns);
    reset_asserted(pix, me);
    reset_words(pix, me, first_words);
    if (pix)
      pix_rst_n = 0;
    if (me)
      me_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge me_clk);
        @(negedge me_clk);
        doom_outbound();
      end
    join_none
    #(length_ns);
    settle_off_edges();
    pix_rst_n = 1;
    me_rst_n = 1;
    link_lost = 0;
    reopen_wait = 1;
    reopen_edges = 0;
    ready_mode = READY_ALWAYS;
    if (first_words.size() > 0) begin
      offer(first_words[0]);
      for (int i = first_words.size() - 1; i >= 1; i--)
        send_queue.push_front(first_words[i]);
    end
    while (reopen_wait)
      step_after_me_edge();
    repeat (4) step_after_me_edge();
    reset_busy--;
  endtask

  function automatic void first_words_of_settings(output logic [31:0] words [$]);
    words.delete();
    words.push_back(header_word(5));
    for (int a = 0; a < 5; a++)
      words.push_back(register_word(a));
  endfunction

  // First words after a reset: the whole register set after a pix_clk reset, else CONTROL, whose ENABLE
  // toggles where the next frame is to show that the first word arrived
  function automatic void reset_words(bit pix, bit me, output logic [31:0] words [$]);
    if (pix) begin
      first_words_of_settings(words);
      settings_lost = 0;
    end else begin
      if (test != "reset_min")
        settings.enable = !settings.enable;
      words.delete();
      words.push_back(header_word(1));
      words.push_back(register_word(2));
    end
  endfunction

  // Packets that write the values already held, so that losing any of their words changes nothing
  function automatic void send_idempotent(int count);
    int words;
    int length;
    int addresses [$];
    words = 0;
    while (words < count) begin
      length = random_range(STREAM_TEST, 1, 4);
      addresses.delete();
      for (int i = 0; i < length; i++)
        addresses.push_back(random_range(STREAM_TEST, 0, 4));
      send_packet(addresses);
      words += length + 1;
    end
  endfunction

  // RUN START
  task automatic start_clocks();
    pix_clk = 0;
    me_clk = 0;
    fork
      forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      begin
        #(me_phase);
        forever #(ME_PERIOD / 2.0) me_clk = ~me_clk;
      end
    join_none
  endtask

  function automatic void idle_inputs();
    drive_source_idle();
    drive_interp_idle();
    vec_in_valid <= 0;
    vec_in_data <= '0;
    vec_out_ready <= 1;
    scan_en <= 0;
    test_mode <= 0;
    scan_in <= '0;
  endfunction

  task automatic wait_link_quiet();
    int waited;
    waited = 0;
    while (!(sender_idle() && pix_cycle - last_accept_cycle >= LINK_GUARD && reset_busy == 0)) begin
      @(negedge pix_clk);
      waited++;
      if (waited == 40000) begin
        fail("link words not taken within 40,000 clocks");
        send_queue.delete();
      end
    end
  endtask

  // A packet of the whole register set after a pix_clk reset, else of the given registers
  function automatic void send_changed_settings(int addresses [$]);
    if (settings_lost) begin
      send_settings();
      settings_lost = 0;
    end else if (addresses.size() > 0) begin
      send_packet(addresses);
    end
  endfunction

  // TIMED ACTIONS
  // Tests list what must happen at a frame and clock; one process carries the actions out in order.
  typedef enum int {
    ACTION_WORD,                          // send word at clock t of frame
    ACTION_IDEMPOTENT,                    // send count idempotent words at clock t
    ACTION_RESET,                         // reset at clock t, held length_ns
    ACTION_RESET_OUTBOUND,                // reset k me_clk cycles after a locked word taken from clock t on
    ACTION_RESET_INBOUND,                 // in the blanking, reset k me_clk cycles after the last of 10 words
    ACTION_READY_LOW                      // hold vec_out_ready low from clock t until the next reset ends
  } action_kind_t;

  typedef struct {
    action_kind_t kind;
    int frame;
    int t;
    logic [31:0] word;
    int count;
    bit pix;
    bit me;
    real length_ns;
    int k;
  } action_t;

  action_t actions [$];
  int blanking_frame;                     // frame whose blanking hook has run last

  function automatic void add_action(action_kind_t kind, int frame, int t, logic [31:0] word = '0, int count = 0,
                                     bit pix = 0, bit me = 0, real length_ns = 0.0, int k = 0);
    action_t action;
    action.kind = kind;
    action.frame = frame;
    action.t = t;
    action.word = word;
    action.count = count;
    action.pix = pix;
    action.me = me;
    action.length_ns = length_ns;
    action.k = k;
    actions.push_back(action);
  endfunction

  function automatic bit reached(int frame, int t);
    return frame_number > frame || (frame_number == frame && frame_t >= t);
  endfunction

  // Waits poll on clock edges, not on data, so that the simulator's schedule keeps the block's logic out of
  // its trigger evaluation; 10 ps after the edge every process of that edge has run.
  task automatic step_after_me_edge();
    @(posedge me_clk);
    #0.01;
  endtask

  task automatic step_after_pix_edge();
    @(negedge pix_clk);
    #0.01;
  endtask

  task automatic run_actions();
    action_t action;
    logic [31:0] words [$];
    longint start;
    int target;
    foreach (actions[i]) begin
      action = actions[i];
      if (action.kind == ACTION_RESET_INBOUND) begin
        while (blanking_frame < action.frame)
          step_after_pix_edge();
        reset_busy++;
        send_idempotent(10);
        target = inbound_accepted + send_queue.size() + (vec_in_valid === 1'b1 && !offer_taken ? 1 : 0);
        start = me_cycle;
        while (inbound_accepted < target && me_cycle - start < 2000)
          step_after_me_edge();
        if (inbound_accepted < target)
          fail($sformatf("frame %0d: inbound words for the reset sweep not taken", action.frame));
      end else begin
        while (!reached(action.frame, action.t))
          step_after_pix_edge();
      end
      case (action.kind)
        ACTION_WORD: send(action.word);
        ACTION_IDEMPOTENT: send_idempotent(action.count);
        ACTION_READY_LOW: ready_mode = READY_LOW;
        default: begin
          if (action.kind == ACTION_RESET_OUTBOUND) begin
            target = outbound_received + 1;
            start = me_cycle;
            while (outbound_received < target && me_cycle - start < 1000)
              step_after_me_edge();
            if (outbound_received < target)
              fail($sformatf("frame %0d: no locked word for the outbound reset sweep", action.frame));
          end
          if (action.kind != ACTION_RESET)
            #(action.k * ME_PERIOD + ME_PERIOD * (random_range(STREAM_TEST, 1, 9) / 10.0) - 0.01);
          reset_pulse(action.pix, action.me, action.length_ns);
          if (action.kind == ACTION_RESET_INBOUND)
            reset_busy--;
        end
      endcase
    end
  endtask

  // SCENES
  localparam logic [31:0] END_OF_WORDS = 32'h3FFF_FFFF;
  logic [31:0] malformed [64];
  int frames;                             // frames of the run
  int ticker_speed [2];
  int phase_schedule [$];
  int pair_repeat [$];                    // cadence: output frames of each source pair
  int pair_first_frame;
  int pair_index;

  function automatic void load_scene_data();
    bit [7:0] font [GLYPHS * GLYPH_ROWS];
    bit [LOGO_WIDTH-1:0] logo [LOGO_ROWS];
    $readmemb("tests/cases/font_8x12.bin", font);
    $readmemb("tests/cases/logo_48x16.bin", logo);
    scene.font = font;
    scene.logo = logo;
  endfunction

  function automatic void ticker_vectors(int row, int first_column, int last_column, int speed);
    for (int c = first_column; c <= last_column; c++)
      send(vector_word(row, c, speed, 0));
  endfunction

  function automatic void update_ticker_scene();
    layer_t layer;
    scene.clear();
    // two full-width crawls, the second in colour
    layer = scene.text_band(0, 0, 1920, 16, ticker_speed[0], 21);
    layer.luma_drift = 2;
    scene.add(layer);
    layer = scene.text_band(0, 16, 1920, 16, ticker_speed[1], 22);
    layer.luma_drift = 2;
    layer.text_luma = 760;
    layer.text_cb = 180;
    layer.text_cr = 800;
    layer.fill_cb = 700;
    layer.fill_cr = 300;
    scene.add(layer);
  endfunction

  // Bands move at one of two speeds of the run or stand still, so that the histogram has candidates to pick
  function automatic void random_scene();
    layer_t layer;
    int count;
    int width;
    int speeds [3];
    int rows;
    speeds[0] = 0;
    speeds[1] = random_range(STREAM_TEST, 1, 127) * (random_chance(STREAM_TEST, 50) ? 1 : -1);
    speeds[2] = random_range(STREAM_TEST, -128, 127);
    rows = (settings.height + 15) / 16;
    scene.clear();
    scene.background_speed = random_range(STREAM_TEST, 3, 9) * (random_chance(STREAM_TEST, 50) ? 1 : -1);
    scene.background_noise = random_chance(STREAM_TEST, 25);
    scene.background_seed = seed;
    scene.interp_noise = random_range(STREAM_TEST, 0, 60);
    count = random_range(STREAM_TEST, 2, 4);
    for (int i = 0; i < count; i++) begin
      width = random_range(STREAM_TEST, 160, 1920);
      case (random_range(STREAM_TEST, 0, 9))
        0, 1, 2, 3, 4: begin
          layer = scene.text_band(random_range(STREAM_TEST, 0, 1920 - width), 16 * random_range(STREAM_TEST, 0, rows - 1),
                                  width, 16, speeds[random_range(STREAM_TEST, 0, 2)], random_range(STREAM_TEST, 1, 1000));
          layer.text_cb = random_range(STREAM_TEST, 64, 960);
          layer.text_cr = random_range(STREAM_TEST, 64, 960);
        end
        5: begin
          layer = scene.text_band(random_range(STREAM_TEST, 0, 1920 - width), random_range(STREAM_TEST, 0, 30), width,
                                  random_range(STREAM_TEST, 4, 30), speeds[random_range(STREAM_TEST, 0, 2)],
                                  random_range(STREAM_TEST, 1, 1000));
          layer.pitch = random_range(STREAM_TEST, 12, 20);
          layer.opaque = random_chance(STREAM_TEST, 60);
        end
        6, 7: layer = scene.logo_at(random_range(STREAM_TEST, 0, 1871), random_range(STREAM_TEST, 0, 30));
        default: layer = scene.noise_patch(random_range(STREAM_TEST, 0, 1920 - width), random_range(STREAM_TEST, 0, 30),
                                           width, random_range(STREAM_TEST, 4, 30), random_chance(STREAM_TEST, 70) ? 0 : 1,
                                           random_range(STREAM_TEST, 1, 1000));
      endcase
      scene.add(layer);
    end
  endfunction

  // TEST SET-UP
  int vector_speed [2];                   // speeds that the motion estimator reports
  int locked_before_last;                 // locked words received before the last frame

  function automatic void setup_test();
    layer_t layer;
    frames = 4;
    case (test)
      "workload": begin
        frames = 3;
        settings.height = 40;
        settings.lock_count = 1;
        settings.density_threshold = 1;
        ticker_speed[0] = -6;
        ticker_speed[1] = 9;
        scene.background_speed = 7;
        scene.interp_noise = 100;
        layer = scene.text_band(0, 0, 1920, 16, ticker_speed[0], 31);
        scene.add(layer);
        layer = scene.text_band(0, 16, 1920, 16, ticker_speed[1], 32);
        layer.text_cb = 300;
        layer.text_cr = 700;
        scene.add(layer);
        layer = scene.text_band(96, 32, 1400, 8, 0, 33);
        layer.pitch = 8;
        scene.add(layer);
        scene.add(scene.logo_at(64, 0));
        scene.add(scene.logo_at(1800, 24));
      end

      // Last block row never classified: static text in the bottom row of 8 lines at HEIGHT 40
      "logo": begin
        frames = 3;
        settings.height = 40;
        settings.lock_count = 2;
        scene.background_speed = 6;
        scene.add(scene.logo_at(64, 0));
        scene.add(scene.logo_at(1760, 24));
        // static text in the bottom block row of 8 lines
        layer = scene.text_band(320, 32, 800, 8, 0, 41);
        layer.pitch = 8;
        scene.add(layer);
      end

      // Candidate slots swapping between frames: two crawls whose rank in the histogram alternates, with
      // LOCK_COUNT 2, so that a slot that changes its vector loses the lock. Statistics read port for the
      // centre luma: full-width tickers at +100 and -127. Forward reach of the window: gather offsets of 97
      // (next frame at PHASE 2, previous frame at PHASE 49) and 125. Both with colour at odd offsets and
      // PHASE other than 0. The crawl at -3 ranks second at the first pick and holds slot 2. The crawls
      // brighten by 2 a source frame, which the SADs shift away, so that a pixel gathered from both frames
      // differs from one gathered from either.
      "ticker": begin
        frames = 10;
        settings.height = 24;
        settings.lock_count = 2;
        settings.density_threshold = 1;
        ticker_speed[0] = -3;
        ticker_speed[1] = 3;
        vector_speed = ticker_speed;
        phase_schedule = '{0, 32, 0, 32, 16, 0, 32, 2, 63, 49};
        settings.phase = phase_schedule[0];
        update_ticker_scene();
      end

      // A large static menu fills the zero bin, which must not take the only candidate
      "menu": begin
        settings.height = 24;
        settings.lock_count = 1;
        settings.density_threshold = 1;
        ticker_speed[0] = -4;
        scene.background_speed = 5;
        ticker_speed[1] = 9;
        // a menu of 100 blocks, its text rows off the block grid, over a ticker of 60 blocks and a second one of
        // 24 blocks, which only a second scroll candidate can protect
        layer = scene.text_band(160, 0, 1600, 16, 0, 51);
        layer.pitch = 14;
        layer.fill_luma = 160;
        layer.fill_cb = 420;
        layer.fill_cr = 620;
        scene.add(layer);
        layer = scene.text_band(480, 16, 960, 8, ticker_speed[0], 52);
        layer.pitch = 8;
        scene.add(layer);
        layer = scene.text_band(1504, 16, 384, 8, ticker_speed[1], 53);
        layer.pitch = 8;
        scene.add(layer);
      end

      "random": begin
        settings.height = random_range(STREAM_TEST, 17, 32);
        settings.lock_count = 1;
        settings.density_threshold = 1;
        settings.min_bin = random_range(STREAM_TEST, 4, 30);
        ready_mode = READY_RANDOM;
        ready_percent = random_range(STREAM_TEST, 40, 100);
        send_idle_percent = random_range(STREAM_TEST, 0, 40);
        random_scene();
      end

      "backpressure": begin
        frames = 5;
        settings.height = 16;
        settings.lock_count = 1;
        settings.density_threshold = 1;
        drops_allowed = 1;
        scene.background_speed = 5;
        layer = scene.text_band(0, 0, 1920, 16, 0, 61);
        scene.add(layer);
      end

      // Neighbour spread from the upper row alone, in a frame of 9 block rows. Dense static noise locks
      // blocks 4 to 7 of row 0 and blocks 0 to 3 of row 7 in the first frame. One or two noise lines under
      // them make blocks 0 to 7 of rows 1 and 8 match with an average of 1, so that only a locked upper
      // neighbour, or a left one that took its lock from above, locks them.
      "tall": begin
        frames = 1;
        settings.height = 136;
        settings.lock_count = 1;
        settings.density_threshold = 2;
        scene.background_speed = 0;
        scene.add(scene.noise_patch(64, 0, 64, 16, 0, 101));
        scene.add(scene.noise_patch(0, 20, 128, 2, 0, 102));
        scene.add(scene.noise_patch(0, 112, 64, 16, 0, 103));
        scene.add(scene.noise_patch(0, 130, 128, 1, 0, 104));
      end

      // History memory 3 holds words 768 and up, that is row 51 from block column 24 on and rows 52 to 67,
      // and an unwritten row reads as zero, so its words are written in one frame and read in a later one.
      // Static noise locks blocks 16 to 39 of row 51, the first 8 of them in memory 2. Two noise lines under
      // blocks 24 to 39 lock row 52 there only from above, with block 23 left unlocked so that no lock comes
      // from the left. A dense crawl in row 52 is reported after the first frame and locks to its slot in
      // the third.
      "deep": begin
        frames = 3;
        settings.height = 848;
        settings.lock_count = 1;
        settings.density_threshold = 2;
        ticker_speed[0] = 5;
        scene.background_speed = 0;
        scene.add(scene.noise_patch(256, 816, 384, 16, 0, 121));
        scene.add(scene.noise_patch(384, 836, 256, 2, 0, 122));
        scene.add(scene.texture_band(1024, 832, 768, 16, ticker_speed[0], 123));
      end

      // Configuration packet applied half-written across sof; also ALIGN_ERROR
      "config": begin
        frames = 7;
        settings.height = 16;
        settings.lock_count = 1;
        settings.density_threshold = 1;
        scene.background_speed = 5;
        layer = scene.text_band(0, 0, 960, 16, 0, 71);
        scene.add(layer);
        layer = scene.text_band(960, 0, 960, 16, -5, 72);
        scene.add(layer);
        send_changed_settings('{0, 2});
        // a packet with a sof between each pair of its words, each word 200 clocks into a frame
        add_action(ACTION_WORD, 1, 200, header_word(3));
        settings.enable = 0;
        add_action(ACTION_WORD, 2, 200, register_word(2));
        settings.phase = 20;
        add_action(ACTION_WORD, 3, 200, register_word(3));
        add_action(ACTION_WORD, 4, 200, register_word(1));
        // a packet in mid-frame
        settings.enable = 1;
        add_action(ACTION_WORD, 5, 5000, header_word(1));
        add_action(ACTION_WORD, 5, 5000, register_word(2));
      end

      "cadence": begin
        frames = 9;
        settings.height = 16;
        settings.lock_count = 1;
        settings.density_threshold = 1;
        settings.cadence = 1;
        settings.new_pair = 1;
        settings.phase = 0;
        ticker_speed[0] = -10;
        pair_repeat = '{5, 2, 2};
        scene.background_speed = 12;
        layer = scene.text_band(0, 0, 1440, 16, ticker_speed[0], 81);
        scene.add(layer);
        scene.add(scene.logo_at(1700, 0));
      end

      // Reset of one domain alone corrupting the link FIFOs: each reset alone in mid-traffic, then at its
      // minimum length from a random start and over the cycles of transfers. History and histogram undefined
      // after reset: the random start leaves every memory and register as it comes up.
      "reset_alone", "reset_min": begin
        settings.height = 16;
        settings.lock_count = 1;
        settings.density_threshold = 1;
        drops_allowed = 1;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        scene.background_speed = 5;
        layer = scene.text_band(0, 0, 1280, 16, 0, 91);
        scene.add(layer);
        if (test == "reset_alone") begin
          frames = 6;
          // pix_rst_n alone in the burst of locked words, with inbound words in flight
          add_action(ACTION_IDEMPOTENT, 1, 14000, .count(24));
          add_action(ACTION_RESET, 1, 15420, .pix(1), .length_ns(300.0));
          // me_rst_n alone in the burst, which turns ENABLE off
          add_action(ACTION_IDEMPOTENT, 3, 14000, .count(24));
          add_action(ACTION_RESET, 3, 15420, .me(1), .length_ns(260.0));
          // me_rst_n alone long after a burst that filled the outbound FIFO, so that any of its words
          // coming out after the reset is stale; ENABLE turns on again
          add_action(ACTION_READY_LOW, 4, 15000);
          add_action(ACTION_IDEMPOTENT, 4, 16600, .count(20));
          add_action(ACTION_RESET, 4, 15959 + STALE_AGE + 100, .me(1), .length_ns(200.0));
        end else begin
          frames = 8;
          // me_rst_n alone k me_clk cycles into outbound and inbound transfers, k from 0 to 7
          for (int k = 0; k < 8; k++)
            add_action(ACTION_RESET_OUTBOUND, 2, 15040, .me(1), .length_ns(RESET_MIN_NS), .k(k));
          for (int k = 0; k < 8; k++)
            add_action(ACTION_RESET_INBOUND, 2, 0, .me(1), .length_ns(RESET_MIN_NS), .k(k));
          // pix_rst_n alone and both resets, one a frame and one a blanking, over cycles 0 to 3
          for (int k = 0; k < 4; k++) begin
            add_action(ACTION_RESET_OUTBOUND, 3 + k, 15040, .pix(1), .me(k % 2 == 1), .length_ns(RESET_MIN_NS),
                       .k(k));
            add_action(ACTION_RESET_INBOUND, 3 + k, 0, .pix(1), .me(k % 2 == 0), .length_ns(RESET_MIN_NS), .k(k));
          end
        end
      end

      default: fail($sformatf("unknown test %s", test));
    endcase
    if (test != "config")
      send_changed_settings('{0, 1, 2, 3, 4});
  endfunction

  // FRAME PLAN
  // Source frames, line period, blanking and receiver of frame frame_number
  function automatic void plan_frame();
    prev_source = frame_number;
    next_source = frame_number + 1;
    late_line = -1;
    marker_glitch = -1;
    line_period = 1000;
    blank_min = 2000;
    extra_lines = 0;
    case (test)
      "workload": line_period = 1040;
      "random": begin
        line_period = random_range(STREAM_TEST, 1000, 1040);
        blank_min = random_range(STREAM_TEST, 2000, 2600);
        extra_lines = random_chance(STREAM_TEST, 30) ? random_range(STREAM_TEST, 1, 3) : 0;
      end
      "cadence": begin
        prev_source = pair_index;
        next_source = pair_index + 1;
      end
      "config": begin
        // ALIGN_ERROR from a marker after frame 2's status word and from a late line in frame 3
        if (frame_number == 2)
          marker_glitch = 1000;
        if (frame_number == 3)
          late_line = 7;
      end
      "backpressure": begin
        // held low over two status words, so that the first waits and is replaced
        ready_mode = (frame_number == 1 || frame_number == 2) ? READY_LOW : frame_number == 3 ? READY_RANDOM :
                     READY_ALWAYS;
        ready_percent = 30;
      end
      default: ;
    endcase
    if (frame_number == frames - 1)
      locked_before_last = locked_received;
  endfunction

  // BLANKING
  // Link words in the blanking after frame frame_number, for the frame that follows
  function automatic void blanking_hook();
    int addresses [$];
    int next_frame;
    int count;
    next_frame = frame_number + 1;
    blanking_frame = frame_number;
    addresses.delete();
    case (test)
      "workload": begin
        ticker_vectors(0, 0, 119, ticker_speed[0]);
        ticker_vectors(1, 0, 119, ticker_speed[1]);
      end

      "ticker": begin
        if (next_frame < phase_schedule.size()) begin
          settings.phase = phase_schedule[next_frame];
          addresses.push_back(3);
        end
        // the motion estimator reports the new speeds one frame before the content takes them
        if (next_frame == 4) begin
          vector_speed[0] = 100;
          vector_speed[1] = -127;
        end
        if (next_frame == 5) begin
          ticker_speed = vector_speed;
          update_ticker_scene();
        end
        // the crawls take turns at the head of the histogram
        count = (next_frame % 2 == 0) ? 120 : 110;
        ticker_vectors(0, 0, count - 1, vector_speed[0]);
        ticker_vectors(1, 0, 229 - count, vector_speed[1]);
      end

      "menu": begin
        ticker_vectors(0, 10, 109, 0);
        ticker_vectors(1, 30, 89, ticker_speed[0]);
        ticker_vectors(1, 94, 117, ticker_speed[1]);
        for (int i = 0; i < 6; i++)
          send(vector_word(random_range(STREAM_TEST, 0, 1), random_range(STREAM_TEST, 0, 119),
                           random_range(STREAM_TEST, -128, 127), 0));
      end

      "random": begin
        if (next_frame == 2 && random_chance(STREAM_TEST, 25))
          random_scene();
        random_blanking(addresses);
      end

      "backpressure": begin
        // a packet of two data words without CLEAR_STATUS keeps the drops counted so far
        if (next_frame == 3)
          send_packet('{1, 3});
        if (next_frame == 4)
          send_packet('{4}, 1);
      end

      "config": begin
        if (next_frame == 1) begin
          // malformed packets, then a truncated packet followed by the ticker's vectors
          $readmemh("tests/cases/malformed_packets.hex", malformed);
          foreach (malformed[i])
            if (malformed[i] != END_OF_WORDS)
              send(malformed[i]);
          send(header_word(3));
          send(register_word(2));
          ticker_vectors(0, 60, 119, -5);
        end
        if (next_frame == 6) begin
          // two complete packets before one sof, the later value wins, then CLEAR_STATUS
          settings.phase = 9;
          send_packet('{3});
          settings.phase = 41;
          settings.sad_threshold = 40;
          send_packet('{3, 1});
          send_packet('{4}, 1);
        end
      end

      "cadence": cadence_blanking(next_frame);

      "deep": begin
        if (next_frame == 1)
          ticker_vectors(52, 64, 111, ticker_speed[0]);
      end

      "reset_alone", "reset_min": begin
        send_idempotent(random_range(STREAM_TEST, 10, 16));
        if (test == "reset_alone" && next_frame == 5)
          send_packet('{4}, 1);
      end

      default: ;
    endcase
    send_changed_settings(addresses);
  endfunction

  function automatic void random_blanking(ref int addresses [$]);
    int count;
    if (random_chance(STREAM_TEST, 40)) begin
      settings.sad_threshold = random_range(STREAM_TEST, 16, 64);
      settings.edge_threshold = random_range(STREAM_TEST, 32, 128);
      addresses.push_back(1);
    end
    if (random_chance(STREAM_TEST, 40)) begin
      settings.lock_count = random_range(STREAM_TEST, 1, 3);
      settings.density_threshold = random_range(STREAM_TEST, 1, 2);
      settings.enable = random_chance(STREAM_TEST, 90);
      addresses.push_back(2);
    end
    if (random_chance(STREAM_TEST, 60)) begin
      settings.phase = random_range(STREAM_TEST, 0, 63);
      addresses.push_back(3);
    end
    if (random_chance(STREAM_TEST, 30)) begin
      settings.min_bin = random_range(STREAM_TEST, 2, 60);
      addresses.push_back(4);
    end
    if (random_chance(STREAM_TEST, 15)) begin
      settings.height = random_range(STREAM_TEST, 17, 32);
      addresses.push_back(0);
    end

    // vectors, the true ones for the bands and some noise
    foreach (scene.layers[i]) begin
      if (scene.layers[i].kind == LAYER_TEXT && scene.layers[i].top < settings.height && random_chance(STREAM_TEST, 90)) begin
        for (int r = scene.layers[i].top / 16; r <= (scene.layers[i].top + scene.layers[i].height - 1) / 16; r++)
          ticker_vectors(r, scene.layers[i].left / 16, (scene.layers[i].left + scene.layers[i].width - 1) / 16,
                         scene.layers[i].speed);
      end
    end
    count = random_range(STREAM_TEST, 0, 40);
    for (int i = 0; i < count; i++)
      send(vector_word(random_range(STREAM_TEST, 0, 70), random_range(STREAM_TEST, 0, 127),
                       random_range(STREAM_TEST, -128, 127),
                       random_chance(STREAM_TEST, 70) ? 0 : random_range(STREAM_TEST, -128, 127)));
  endfunction

  function automatic void cadence_blanking(int next_frame);
    int repeat_count;
    int position;
    // source pair and phase of the next frame, and a packet of its own for every frame
    if (next_frame - pair_first_frame >= pair_repeat[pair_index]) begin
      pair_first_frame = next_frame;
      pair_index++;
    end
    repeat_count = pair_repeat[pair_index];
    position = next_frame - pair_first_frame;
    settings.phase = (64 * position) / repeat_count;
    settings.new_pair = position == 0;
    if (!settings_lost)
      send_packet('{3});
    if (position == 0)
      ticker_vectors(0, 0, 89, ticker_speed[0]);
  endfunction

  // CHECKS OF THE RUN ITSELF
  function automatic void require(bit condition, string what);
    if (!condition)
      fail($sformatf("run did not reach its case: %s", what));
  endfunction

  function automatic int keyed_frame(int frame);
    return keyed_pairs.exists(frame) ? keyed_pairs[frame] : 0;
  endfunction

  // After frame done has ended
  function automatic void frame_checks(int done);
    int density;
    case (test)
      "config": begin
        if (done == 1)
          require(model.status_config_error() == 1, "malformed and truncated packets set CONFIG_ERROR");
        if (done == 3)
          require(model.status_align_error() == 1 && keyed_in(3, 0) > 0, "ALIGN_ERROR set in a frame still keyed");
        if (done == 2)
          require(model.statistics_slot_valid(1) && model.statistics_slot_vector(1) == -5,
                  "vectors after the truncated packet were counted");
        if (done == 4)
          require(keyed_frame(4) > 0, "frames up to the torn packet's last word still keyed");
        if (done == 5)
          require(keyed_frame(5) == 0, "ENABLE 0 from the torn packet keys nothing, the mid-frame packet waits");
        if (done == 6) begin
          require(keyed_frame(6) > 0, "the mid-frame packet took effect at the next sof");
          require(model.status_config_error() == 0, "CLEAR_STATUS cleared CONFIG_ERROR");
        end
      end
      "ticker": begin
        if (done == 2)
          require(model.statistics_slot_valid(2) && model.statistics_slot_vector(2) == ticker_speed[0],
                  "the crawl at -3 holds slot 2");
      end
      "deep": begin
        if (done == 0) begin
          require(keyed_in(0, 51) == 0 && keyed_in(0, 52) == 0, "rows 51 and 52 not keyed before they are written");
          for (int c = 16; c < 40; c++)
            require(model.is_locked(model.history_byte(51, c), model.active_config()),
                    $sformatf("block %0d of row 51 locked in the first frame", c));
          require(!model.is_locked(model.history_byte(52, 23), model.active_config()),
                  "block 23 of row 52 unlocked, so that row 52 takes no lock from the left");
          // row 52 is the last row, so the partial statistics still hold its density
          for (int c = 24; c < 40; c++) begin
            density = model.block_density(c) / 16 > 7 ? 7 : model.block_density(c) / 16;
            require(model.is_locked(model.history_byte(52, c), model.active_config()) &&
                    (density + (density > 0 ? 1 : 0)) >> 1 < model.active_config().density_threshold,
                    $sformatf("block %0d of row 52 locked only from row 51 in memory 3", c));
          end
          for (int c = 65; c < 111; c++)
            require(model.history_byte(52, c)[2:0] >= model.active_config().density_threshold,
                    $sformatf("block %0d of the crawl in row 52 text-like for the scroll lookup", c));
        end
        if (done == 1) begin
          require(keyed_in(1, 51) > 0 && keyed_in(1, 52) > 0, "rows 51 and 52 keyed in the frame after they were written");
          for (int c = 24; c < 40; c++)
            require(model.history_byte(51, c)[5:3] == 2, $sformatf("count of block %0d of row 51 read back from memory 3", c));
        end
        if (done == 2) begin
          require(model.statistics_slot_valid(1) && model.statistics_slot_vector(1) == ticker_speed[0],
                  "vectors of row 52 counted through the scroll lookup");
          for (int c = 65; c < 111; c++)
            require(model.is_locked(model.history_byte(52, c), model.active_config()) &&
                    model.history_byte(52, c)[7:6] == 2, $sformatf("block %0d of the crawl in row 52 locked to slot 1", c));
        end
      end
      "menu": begin
        if (done == 3) begin
          require(model.statistics_slot_valid(1) && model.statistics_slot_vector(1) == ticker_speed[0],
                  "the larger ticker holds slot 1 and the zero bin takes no slot");
          if (scroll_candidates == 2)
            require(model.statistics_slot_valid(2) && model.statistics_slot_vector(2) == ticker_speed[1],
                    "the smaller ticker holds slot 2");
          else
            require(!model.statistics_slot_valid(2), "no slot 2 with one scroll candidate");
          require(keyed_in(3, 0) > 0 && keyed_in(3, 1) > 0, "menu and ticker keyed");
          // the second ticker's blocks but its left edge lock to slot 2, and with one candidate none locks
          for (int c = 95; c <= 117; c++)
            if (scroll_candidates == 2)
              require(model.is_locked(model.history_byte(1, c), model.active_config()) &&
                      model.history_byte(1, c)[7:6] == 3, $sformatf("block %0d of the second ticker locked to slot 2", c));
            else
              require(!model.is_locked(model.history_byte(1, c), model.active_config()),
                      $sformatf("block %0d of the second ticker not locked with one candidate", c));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void final_checks();
    case (test)
      "workload": begin
        require(keyed_frame(2) > 3000, "workload keys static text in its last frame");
        $display("FIGURE line_clocks %0d", line_clocks_max);
        $display("FIGURE latency_clocks %0d", latency_max);
      end
      "logo": begin
        // with LOCK_COUNT 2 the third frame is the first one keyed
        require(keyed_in(1, 2) == 0, "bottom row not keyed before the count reaches LOCK_COUNT");
        require(keyed_in(2, 2) > 0 && keyed_in(2, 0) > 0, "logos and bottom row keyed in the third frame");
      end
      "ticker": begin
        require(keyed_in(4, 0) > 0 && keyed_in(4, 1) > 0, "both crawls keyed in frame 4");
        for (int k = 7; k < 10; k++)
          require(keyed_in(k, 0) > 0 && keyed_in(k, 1) > 0, $sformatf("tickers at +100 and -127 keyed in frame %0d", k));
        require(model.blend_slot_vector(2) == -127 && model.previous_offset_of(-127, phase_schedule[9]) == 97,
                "the crawl at -127 gathered at a previous offset of 97 in frame 9");
      end
      "backpressure": begin
        require(drops_inferred > 0, "locked vectors were dropped");
        $display("backpressure: %0d locked words received, %0d dropped", locked_received, drops_inferred);
      end
      "cadence": begin
        require(keyed_in(1, 0) > 0, "the logo keyed in the repeated frames of the first pair");
        require(keyed_in(8, 0) > 400, "the ticker keyed in the last 60 Hz frame");
      end
      "reset_alone": begin
        require(keyed_in(3, 0) > 0, "blocks lock again after pix_rst_n");
        require(keyed_frame(4) == 0, "the first packet after me_rst_n arrived");
        require(keyed_in(5, 0) > 0, "locks kept over me_rst_n");
      end
      "reset_min": require(locked_received > locked_before_last, "locked words flow after the resets");
      "tall": begin
        for (int c = 0; c < 8; c++) begin
          require(model.is_locked(model.history_byte(1, c), model.active_config()) == (c >= 4),
                  $sformatf("block %0d of row 1 locked from above only under a locked block", c));
          require(model.is_locked(model.history_byte(8, c), model.active_config()),
                  $sformatf("block %0d of row 8 locked from above or from the left", c));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void report_frame(int done);
    string rows;
    rows = "";
    for (int r = 0; r < (frame_height + 15) / 16; r++)
      rows = {rows, $sformatf(" %0d", keyed_in(done, r))};
    $display("frame %0d: keyed pairs by row%s; slots %0d:%0d %0d:%0d, blend slots %0d:%0d %0d:%0d; status %0d %0d %0d",
             done, rows, model.statistics_slot_valid(1), model.statistics_slot_vector(1),
             model.statistics_slot_valid(2), model.statistics_slot_vector(2), model.blend_slot_valid(1),
             model.blend_slot_vector(1), model.blend_slot_valid(2), model.blend_slot_vector(2),
             model.status_config_error(), model.status_align_error(), model.status_drops());
  endfunction

  // START STATES
  // Both resets from time zero; checks begin once they have acted
  task automatic power_on_reset();
    logic [31:0] words [$];
    pix_rst_n = 0;
    me_rst_n = 0;
    reset_busy++;
    model.reset();
    repeat (20) step_after_me_edge();
    checking = 1;
    repeat (20) step_after_me_edge();
    settle_off_edges();
    pix_rst_n = 1;
    me_rst_n = 1;
    reopen_wait = 1;
    reopen_edges = 0;
    settings_lost = 0;
    first_words_of_settings(words);
    offer(words[0]);
    for (int i = 1; i < words.size(); i++)
      send(words[i]);
    while (reopen_wait)
      step_after_me_edge();
    reset_busy--;
  endtask

  // Traffic on every input before any reset, then the minimum-length resets; nothing is judged before them
  task automatic random_start();
    logic [31:0] words [$];
    int variant;
    logic [2:0] markers;
    // The design's own assertions judge state that only a reset defines.
    $assertoff;
    pix_rst_n = 1;
    me_rst_n = 1;
    model.reset();
    link_scramble = 1;
    repeat (300) begin
      @(negedge pix_clk);
      markers = random_word(STREAM_IDLE);
      src_prev_valid <= markers[0];
      src_prev_sof <= markers[1];
      src_prev_sol <= markers[2];
      src_next_valid <= markers[0];
      src_next_sof <= markers[1];
      src_next_sol <= markers[2];
      src_prev_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
      src_next_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
      markers = random_word(STREAM_IDLE);
      interp_valid <= markers[0];
      interp_sof <= markers[1];
      interp_sol <= markers[2];
      interp_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
    end
    drive_source_idle();
    drive_interp_idle();
    settle_off_edges();
    link_scramble = 0;
    vec_in_valid <= 0;

    // both together in reset_min; me_rst_n alone and then pix_rst_n alone in reset_alone
    variant = test == "reset_min" ? 0 : 2;
    if (variant == 2) begin
      // me_rst_n alone leaves the pix_clk side as it started, so only the link itself is judged
      settle_off_edges();
      me_rst_n = 0;
      #(RESET_MIN_NS);
      settle_off_edges();
      me_rst_n = 1;
      repeat (REOPEN_LIMIT) begin
        @(posedge me_clk);
        if (vec_in_ready === 1'b1)
          break;
      end
      if (vec_in_ready !== 1'b1)
        fail("link closed after me_rst_n alone from a random start");
    end
    ready_mode = READY_ALWAYS;
    reset_pulse(1, variant == 0, RESET_MIN_NS);
    $asserton;
  endtask

  // END OF RUN
  // Wait for the last outbound words, then judge what was never received
  task automatic drain();
    int waited;
    bit pending;
    ready_mode = READY_ALWAYS;
    waited = 0;
    forever begin
      pending = 0;
      foreach (expected_words[i])
        if (!expected_words[i].optional)
          pending = 1;
      if (!pending || waited > 3000)
        break;
      step_after_me_edge();
      waited++;
    end
    foreach (expected_words[i]) begin
      if (!expected_words[i].optional)
        fail($sformatf("outbound word never received: %s of frame %0d", describe_word(expected_words[i].word),
                       expected_words[i].frame));
    end
    foreach (received_words[i])
      fail($sformatf("outbound word not expected: %s", describe_word(received_words[i])));
    repeat (LATENCY_LIMIT + 2) @(negedge pix_clk);
    if (expected_video.size() > 0)
      fail($sformatf("%0d output pairs never left the block", expected_video.size()));
  endtask

  function automatic void finish_run();
    finish_out_line();
    $display("txp_tb: %0d pairs checked, %0d outbound words (%0d status), %0d inbound words, %0d frames",
             pairs_checked, outbound_received, statuses_received, inbound_accepted, frame_number);
    $display("FIGURE cycles %0d", pix_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 7.212;
    // the model follows txp's SCROLL_CANDIDATES, 2 unless the run builds txp with 1 and says so
    if (!$value$plusargs("scroll_candidates=%d", scroll_candidates))
      scroll_candidates = 2;
    verbose = $test$plusargs("verbose");

    foreach (random_state[i])
      random_state[i] = 32'h1234567 + 32'h9E3779B9 * (seed * STREAM_COUNT + i + 1);
    // The pix_clk half period is rounded to whole even picoseconds and me_clk starts on an odd one, so that
    // no edge of one clock shares a time step with an edge of the other. The two clocks' processes of the
    // testbench then never run in one time step, whatever order a simulator gives them.
    pix_period = 0.004 * $rtoi(pix_period * 250.0 + 0.5);
    me_phase = ME_PERIOD * (random_range(STREAM_TEST, 1, 97) / 100.0) + 0.001;

    failures = 0;
    pix_cycle = 0;
    me_cycle = 0;
    checking = 0;
    pix_reset_count = 0;
    reset_busy = 0;
    link_lost = 0;
    pix_low_edges = 0;
    reopen_wait = 0;
    reopen_edges = 0;
    release_pix_edges = -1;
    opening_time = 0.0;
    opening_me_edges = -1;
    opening_late = 0;
    settings_lost = 1;
    settings = default_settings();
    send_idle_percent = 10;
    offer_taken = 0;
    link_scramble = 0;
    last_accept_cycle = 0;
    inbound_accepted = 0;
    status_epoch = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    offered_held = 0;
    offered_word = '0;
    outbound_received = 0;
    drops_allowed = 0;
    frame_number = 0;
    statuses_received = 0;
    locked_received = 0;
    last_active_cycle = 0;
    status_time_exempt = 1;
    drops_inferred = 0;
    line_generation = 0;
    model_live = 0;
    frame_t = 0;
    frame_height = 0;
    drive_expected = '0;
    drive_line = 0;
    drive_pair = 0;
    ignore_through = 0;
    latency_max = 0;
    line_clocks_max = 0;
    out_line_first = 0;
    out_line_last = 0;
    out_line_open = 0;
    pairs_checked = 0;
    blanking_frame = -1;
    late_line = -1;
    marker_glitch = -1;
    pair_first_frame = 0;
    pair_index = 0;
    ticker_speed[0] = 0;
    ticker_speed[1] = 0;
    foreach (malformed[i])
      malformed[i] = END_OF_WORDS;

    model = new(scroll_candidates);
    scene = new();
    load_scene_data();
    scene.background_seed = seed;

    idle_inputs();
    $display("txp_tb: test %s seed %0d pix_clk %0.3f ns me_clk phase %0.3f ns, model of %0d scroll candidates", test, seed,
             pix_period, me_phase, scroll_candidates);
    start_clocks();

    // the watchdog allows half as long again as the run's frames at their longest lines and blanking
    watchdog_ns = 1.0e5;
    fork
      forever begin
        #1000;
        if ($realtime > watchdog_ns) begin
          fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
          finish_run();
        end
      end
    join_none
    if (test == "reset_min" || test == "reset_alone")
      random_start();
    else
      power_on_reset();
    setup_test();
    watchdog_ns = $realtime + 1.5 * (frames + 1) * ((test == "random" ? 35 : settings.height + 3) * 1040 + 6000) * pix_period;
    fork
      run_actions();
    join_none
    wait_link_quiet();
    while (frame_number < frames) begin
      play_frame();
      frame_checks(frame_number - 1);
      if (verbose)
        report_frame(frame_number - 1);
    end
    final_checks();
    drain();
    finish_run();
  end

endmodule
