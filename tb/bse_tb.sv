`timescale 1ns/1ps

// Self-checking top-level testbench of bse, playing the reference model's cases.
module bse_tb;

  // SIZES
  localparam int MaxCmd      = 4096;
  localparam int MaxPostings = 8192;
  localparam int MaxBeats    = 2048;
  localparam int MaxPre      = 1024;
  localparam int MaxCut      = 256;
  localparam int MaxPlays    = 32;
  localparam int MaxQueries  = 64;
  localparam int MaxCycles   = 400000;  // whole run
  localparam int StallLimit  = 20000;   // cycles without any transfer
  localparam int IdleCycles  = 2000;    // quiet stretch of the idle run
  localparam int TailCycles  = 64;      // watched for stray beats after the last case
  localparam int BurstBeats  = 8;       // 64-byte result bursts
  localparam int MaxBursts   = 64;      // of a query of 511 results

  // reset points of a play
  localparam int TriggerNone    = 0;
  localparam int TriggerCommand = 1;    // after the given number of command words of the play
  localparam int TriggerPosting = 2;    // after the given number of stream 0 postings
  localparam int TriggerBeat    = 3;    // after the given number of result beats

  // phases of a play
  localparam int PhaseReset = 0;
  localparam int PhasePre   = 1;
  localparam int PhaseMain  = 2;
  localparam int PhaseHold  = 3;
  localparam int PhaseTail  = 4;

  // A TABLE header offered on the edge that first samples rst_n low. It is discarded by rule,
  // and if it were kept, the stray payload or the next header would change the results.
  localparam logic [63:0] ResetEdgeWord = 64'h1000_0000_0000_8080;

  // PORTS
  real          period_ns;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;
  logic [7:0]   post_valid = 8'h00;
  wire  [7:0]   post_ready;
  logic [191:0] post_doc = '0;
  logic [63:0]  post_tf = '0;
  logic [63:0]  post_len = '0;
  logic [7:0]   post_last = 8'h00;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [63:0]  res_data;
  wire          res_last;

  bse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .post_valid (post_valid),
    .post_ready (post_ready),
    .post_doc   (post_doc),
    .post_tf    (post_tf),
    .post_len   (post_len),
    .post_last  (post_last),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last)
  );

  // CASE FILES
  logic [31:0] meta [32];
  logic [40:0] file_post [MaxPostings];
  logic [63:0] file_beats [MaxCmd];
  logic [63:0] main_cmd [$];
  logic [40:0] main_post [8][$];
  logic [63:0] main_beats [$];
  logic [63:0] cut_words [$];
  logic [127:0] file_names [MaxQueries];
  string       query_names [$];      // printed at each OPEN and final burst of the main part

  // PLAY LIST
  string test_name;
  string case_root;                  // folder of the case folders, from the working folder
  int    play_count = 0;
  string play_case [MaxPlays];
  int    play_trigger [MaxPlays];
  int    play_trigger_at [MaxPlays];  // count for the trigger (-1: all), or the words of a cut packet before the reset
  int    play_reset_cycles [MaxPlays];
  bit    play_hold_valids [MaxPlays];  // keep offering through the reset
  int    play_post_gap [MaxPlays];     // percent of cycles a stream waits before its next posting
  logic [7:0] play_gap_streams [MaxPlays];  // streams that take the posting gaps
  int    play_cmd_gap [MaxPlays];
  int    play_ready_pct [MaxPlays];    // percent of cycles with res_ready high
  bit    play_ready_wait [MaxPlays];   // res_ready rises only after res_valid is seen
  int    play_pause_inside [MaxPlays]; // cycles of res_ready low after beats 3 and 7 of a burst
  int    play_pause_between [MaxPlays];  // cycles of res_ready low after beat 8 of a burst
  string play_label [MaxPlays];

  function automatic void add_play(string name, int post_gap = 0, int cmd_gap = 0, int ready_pct = 100,
                                   string label = "", logic [7:0] gap_streams = 8'hFF);
    play_case[play_count] = name;
    play_gap_streams[play_count] = gap_streams;
    play_ready_wait[play_count] = 1'b0;
    play_pause_inside[play_count] = 0;
    play_pause_between[play_count] = 0;
    play_trigger[play_count] = TriggerNone;
    play_trigger_at[play_count] = 0;
    play_reset_cycles[play_count] = 4;
    play_hold_valids[play_count] = 1'b0;
    play_post_gap[play_count] = post_gap;
    play_cmd_gap[play_count] = cmd_gap;
    play_ready_pct[play_count] = ready_pct;
    play_label[play_count] = label;
    play_count++;
  endfunction

  function automatic void add_reset_play(string name, int trigger, int trigger_at, int reset_cycles,
                                         bit hold_valids, string label);
    add_play(name, 0, 0, 100, label);
    play_trigger[play_count - 1] = trigger;
    play_trigger_at[play_count - 1] = trigger_at;
    play_reset_cycles[play_count - 1] = reset_cycles;
    play_hold_valids[play_count - 1] = hold_valids;
  endfunction

  // A receiver that holds res_ready low until it sees res_valid, then takes one to three beats
  function automatic void add_waiting_play(string name, int post_gap, int cmd_gap);
    add_play(name, post_gap, cmd_gap, 100);
    play_ready_wait[play_count - 1] = 1'b1;
  endfunction

  // A receiver that pauses at fixed beats of every burst, so that beats wait inside a burst, the final beat of
  // the final burst waits with the error flag, and bursts are apart.
  function automatic void pace_last_play(int in_burst, int between_bursts);
    play_pause_inside[play_count - 1] = in_burst;
    play_pause_between[play_count - 1] = between_bursts;
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":      add_play("workload");
      "two_term":      add_play("two_term");
      "idle":          add_play("idle");
      "ties": begin
        add_play("ties", 0, 0, 100, "DR-10");
        add_play("lowest_stream");
        add_play("lowest_stream", 40);
        // gaps on one stream at a time, so its FIFO is often popped holding a single entry
        for (int s = 0; s < 8; s++)
          add_play("lowest_stream", 50, 0, 100, "", 8'(1 << s));
      end
      "k_limits":      add_play("k_limits", 0, 0, 100, "DR-9");
      "empty_streams": add_play("empty_streams", 0, 0, 100, "DR-3");
      "errors":        add_play("errors", 0, 0, 100, "DR-5");
      "backpressure": begin
        add_play("random", 30, 30, 60);
        add_play("ties", 50, 20, 40);
        add_play("random", 10, 60, 15);
        add_play("errors", 20, 40, 50);
        add_play("k_limits", 20, 10, 30);
        add_waiting_play("random", 20, 20);
        add_waiting_play("k_limits", 0, 0);
      end
      "resets": begin
        add_reset_play("reset_query", TriggerPosting, 20, 4, 1'b0, "DR-8");
        add_reset_play("reset_query", TriggerBeat, 5, 4, 1'b1, "DR-8");
        add_reset_play("reset_query", TriggerBeat, 16, 11, 1'b0, "DR-8");
        add_reset_play("reset_query", TriggerPosting, 3, 7, 1'b1, "DR-8");
        add_reset_play("reset_query", TriggerBeat, 33, 4, 1'b0, "DR-8");
        add_reset_play("reset_query", TriggerBeat, -1, 6, 1'b1, "DR-8");
        add_reset_play("reset_table_cut", TriggerCommand, 1, 4, 1'b0, "DR-6");
        add_reset_play("reset_table_cut", TriggerCommand, 2, 5, 1'b1, "DR-6");
        add_reset_play("reset_table_cut", TriggerCommand, 64, 4, 1'b0, "DR-6");
        add_reset_play("reset_table_cut", TriggerCommand, -1, 9, 1'b1, "DR-6");
        for (int w = 1; w <= 8; w++)
          add_reset_play("reset_open_cut", TriggerCommand, w, 4 + w % 3, w[0], "DR-6");
      end
      "bursts": begin
        add_play("bursts");
        add_play("bursts");
        pace_last_play(2, 5);
        add_play("bursts", 10, 10);
        pace_last_play(1, 1);
        add_waiting_play("bursts", 0, 0);
        add_play("bursts", 20, 30, 35);
        add_reset_play("reset_bursts", TriggerBeat, 4, 4, 1'b1, "");
        add_reset_play("reset_bursts", TriggerBeat, 8, 4, 1'b0, "");
        add_reset_play("reset_bursts", TriggerBeat, 13, 5, 1'b1, "");
        pace_last_play(3, 2);
        add_reset_play("reset_bursts", TriggerBeat, 20, 4, 1'b0, "");
        add_reset_play("reset_bursts", TriggerBeat, 23, 4, 1'b1, "");
        pace_last_play(4, 4);
        add_reset_play("reset_bursts", TriggerBeat, -1, 4, 1'b0, "");
      end
      "review": begin
        add_play("review");
        add_play("bound_sum", 0, 0, 100, "DR-9");
        add_play("empty_streams", 0, 0, 100, "DR-3");
        add_play("survivor_bursts", 0, 0, 100, "DR-4");
        add_play("errors", 0, 0, 100, "DR-5");
        add_reset_play("reset_table_cut", TriggerCommand, 3, 4, 1'b0, "DR-6");
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    $display("test %s: %0d case plays from %s, clock period %0.4f ns", test_name, play_count, case_root, period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CHECKER STATE
  longint cycle = 0;
  int     phase = PhaseReset;
  int     resume_phase = PhaseMain;
  int     play = -1;
  bit     checks_on = 1'b0;
  bit     last_rst_n = 1'b1;
  int     reset_left = 6;          // the power-on reset
  bit     reset_quiet = 1'b0;
  int     release_cycle = 0;
  int     stall_cycles = 0;
  int     hold_cycles = 0;
  int     tail_cycles = 0;
  bit     idle_hold = 1'b0;
  bit     held = 1'b0;
  int     beat_count = 0;          // since reset, for res_last
  int     play_beats = 0;
  int     play_words = 0;
  int     play_posts0 = 0;
  int     queries_done = 0;
  int     expected_queries = 0;
  int     cut_at = 0;
  int     trigger_count = 0;       // words, postings or beats of the play before its reset
  int     opened = 0;
  bit     window_open = 1'b0;
  longint window_cycle = 0;
  realtime window_time = 0;
  int     window_docs = 0;
  longint last_doc_cycle = 0;
  realtime last_doc_time = 0;
  int     last_doc_count = 0;
  int     resets_done = 0;
  int     plays_passed = 0;
  int     ready_left = 0;          // cycles of res_ready left for a waiting receiver
  int     pause_left = 0;          // cycles of res_ready low left for a pacing receiver

  // burst framing, judged from the result rules alone
  bit     burst_final = 1'b0;
  bit     burst_error = 1'b0;
  bit     padding_seen = 1'b0;
  bit     draining = 1'b0;         // a query has sent beats but not its final one
  int     query_bursts = 0;
  int     query_entries = 0;
  int     low_in_burst = 0;        // cycles of res_ready low inside a burst, this play
  int     low_between = 0;         // cycles of res_ready low between two bursts of a query
  int     held_flagged = 0;        // cycles a flagged final beat 8 waited for res_ready

  logic [63:0] cmd_queue [$];
  logic [40:0] post_queue [8][$];
  logic [63:0] beat_queue [$];

  // command state mirror, for post_ready
  bit       mirror_query = 1'b0;
  bit       mirror_opened = 1'b0;      // the last word opened a query
  int       mirror_packet = 0;         // 0 none, 1 TABLE, 2 OPEN, 3 dropped
  int       mirror_left = 0;
  logic [7:0] mirror_mask = 8'h00;
  logic [7:0] allowed = 8'h00;         // streams whose post_ready may be high

  // random sources: own xorshift so every simulator and start state gives the same gaps
  logic [31:0] cmd_random = 32'h1234_5678;
  logic [31:0] res_random = 32'h9E37_79B9;
  logic [31:0] post_random [8];
  initial
    for (int s = 0; s < 8; s++)
      post_random[s] = 32'h0BAD_5EED ^ (32'h0101_0101 * (s + 1));

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s (test %s, case %s, play %0d, cycle %0d, time %0.3f ns)", message, test_name,
             (play >= 0 && play < play_count) ? play_case[play] : "-", play, cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // CASE LOADING
  // Unread entries keep a marker, so that a file shorter than its count is caught.
  localparam logic [63:0] Unread = 64'h5A5A_A5A5_0F0F_F0F0;

  task automatic read_list(string path, int count, int width, output logic [63:0] words [$]);
    words.delete();
    if (count == 0)
      return;
    if (width == 41) begin
      for (int i = 0; i < count; i++)
        file_post[i] = Unread[40:0];
      $readmemh(path, file_post, 0, count - 1);
      for (int i = 0; i < count; i++)
        words.push_back({23'b0, file_post[i]});
    end else begin
      for (int i = 0; i < count; i++)
        file_beats[i] = Unread;
      $readmemh(path, file_beats, 0, count - 1);
      for (int i = 0; i < count; i++)
        words.push_back(file_beats[i]);
    end
    if (words[count - 1][40:0] == Unread[40:0])
      fail($sformatf("%s holds fewer than %0d lines", path, count));
  endtask

  // Query names are ASCII, right-aligned in 16 bytes; zero bytes are padding
  task automatic read_names(string path, int count);
    string text;
    query_names.delete();
    if (count > MaxQueries)
      fail($sformatf("%s: %0d queries, beyond the bench's arrays", path, count));
    if (count == 0)
      return;
    for (int i = 0; i < count; i++)
      file_names[i] = '1;
    $readmemh(path, file_names, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      if (file_names[i] === '1)
        fail($sformatf("%s holds fewer than %0d lines", path, count));
      text = "";
      for (int b = 15; b >= 0; b--)
        if (file_names[i][8 * b +: 8] != 8'h00)
          text = $sformatf("%s%c", text, file_names[i][8 * b +: 8]);
      query_names.push_back(text);
    end
  endtask

  task automatic load_case(string name);
    string folder;
    logic [63:0] words [$];
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < 32; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] !== 32'd1)
      fail($sformatf("case %s: meta.hex missing or of an unknown version", name));
    if (meta[1] > MaxCmd || meta[2] > MaxBeats || meta[15] > MaxPre || meta[24] > MaxCut || meta[25] > MaxPre)
      fail($sformatf("case %s: counts beyond the bench's arrays", name));
    for (int s = 0; s < 8; s++)
      if (meta[3 + s] > MaxPostings || meta[16 + s] > MaxPre)
        fail($sformatf("case %s: stream %0d beyond the bench's arrays", name, s));

    // main part
    read_list({folder, "cmd.hex"}, meta[1], 64, words);
    main_cmd = words;
    for (int s = 0; s < 8; s++) begin
      read_list({folder, $sformatf("post_%0d.hex", s)}, meta[3 + s], 41, words);
      main_post[s].delete();
      foreach (words[i])
        main_post[s].push_back(words[i][40:0]);
    end
    read_list({folder, "expect.hex"}, meta[2], 64, words);
    main_beats = words;
    expected_queries = meta[11];
    if (name == "review" && expected_queries != 9)
      fail($sformatf("the review case holds %0d queries; the review run expects 9", expected_queries));
    read_names({folder, "names.hex"}, expected_queries);

    // pre part and cut packet of a reset case
    cmd_queue.delete();
    beat_queue.delete();
    for (int s = 0; s < 8; s++)
      post_queue[s].delete();
    cut_words.delete();
    if (meta[15] != 0) begin
      read_list({folder, "pre_cmd.hex"}, meta[15], 64, words);
      cmd_queue = words;
      for (int s = 0; s < 8; s++) begin
        read_list({folder, $sformatf("pre_post_%0d.hex", s)}, meta[16 + s], 41, words);
        foreach (words[i])
          post_queue[s].push_back(words[i][40:0]);
      end
      read_list({folder, "pre_expect.hex"}, meta[25], 64, words);
      beat_queue = words;
      read_list({folder, "cut.hex"}, meta[24], 64, cut_words);
    end
  endtask

  // Queue a play: a reset case starts with its pre part and the first words of its cut packet.
  task automatic start_play();
    load_case(play_case[play]);
    play_beats = 0;
    play_words = 0;
    play_posts0 = 0;
    low_in_burst = 0;
    low_between = 0;
    held_flagged = 0;
    queries_done = 0;
    opened = 0;
    window_open = 1'b0;
    idle_hold = (meta[14] == 32'd1);
    held = 1'b0;
    if (meta[15] != 0) begin
      cut_at = 0;
      if (cut_words.size() > 0) begin
        // words before the reset: header and at least one payload word, leaving at least one
        cut_at = play_trigger_at[play];
        if (cut_at < 0)
          cut_at = cut_words.size() - 1;
        if (cut_at < 1)
          cut_at = 1;
        if (cut_at > cut_words.size() - 1)
          cut_at = cut_words.size() - 1;
        for (int i = 0; i < cut_at; i++)
          cmd_queue.push_back(cut_words[i]);
      end
      trigger_count = play_trigger_at[play];
      if (play_trigger[play] == TriggerCommand && cut_words.size() > 0)
        trigger_count = cmd_queue.size();
      if (play_trigger[play] == TriggerBeat && trigger_count < 0)
        trigger_count = meta[25];
      phase = PhasePre;
      $display("play %0d: case %s, pre part of %0d words, reset %0d cycles", play, play_case[play],
               cmd_queue.size(), play_reset_cycles[play]);
    end else begin
      queue_main();
      $display("play %0d: case %s, %0d command words, %0d beats", play, play_case[play], main_cmd.size(),
               main_beats.size());
    end
  endtask

  task automatic queue_main();
    cmd_queue.delete();
    for (int i = cut_at; i < cut_words.size(); i++)
      cmd_queue.push_back(cut_words[i]);
    foreach (main_cmd[i])
      cmd_queue.push_back(main_cmd[i]);
    for (int s = 0; s < 8; s++)
      post_queue[s] = main_post[s];
    beat_queue = main_beats;
    play_beats = 0;
    play_posts0 = 0;
    phase = PhaseMain;
  endtask

  // Every query that opens in the main part also returns its final burst, so both count in the same order
  function automatic string query_name(int query);
    if (query >= query_names.size())
      return "";
    return query_names[query];
  endfunction

  task automatic report_play();
    $display("case %s: res_ready low %0d cycles inside bursts, %0d between bursts, %0d on a flagged beat 8",
             play_case[play], low_in_burst, low_between, held_flagged);
    if ((play_pause_inside[play] != 0 || play_pause_between[play] != 0) && (low_in_burst == 0 || low_between == 0
        || (play_trigger[play] == TriggerNone && held_flagged == 0)))
      fail("the pacing receiver missed a pause that its play asks for");
    $display("case %s ok: %0d beats, %0d queries", play_case[play], play_beats, queries_done);
    if (play_label[play] != "")
      $display("case %s ok", play_label[play]);
    plays_passed++;
  endtask

  // Throughput window. Stream 0's accepted postings count the documents, and the window closes on its last
  // document, so the cycle of the end marker that follows is not charged to the merge.
  task automatic report_throughput();
    real rate;
    int docs;
    longint cycles;
    if (!window_open) begin
      fail($sformatf("throughput window never opened (%0d stream 0 postings)", play_posts0));
      return;
    end
    docs = last_doc_count - window_docs;
    cycles = last_doc_cycle - window_cycle;
    if (cycles <= 0 || docs != meta[13] - meta[12]) begin
      fail($sformatf("throughput window of %0d documents in %0d cycles; the case has %0d", docs, cycles,
                     meta[13] - meta[12]));
      return;
    end
    rate = real'(docs) / real'(cycles);
    if (play_case[play] == "workload") begin
      $display("FIGURE docs_per_cycle %0.4f", rate);
      $display("FIGURE workload_start_ns %0d", longint'(window_time));
      $display("FIGURE workload_end_ns %0d", longint'(last_doc_time));
    end else begin
      $display("%s docs_per_cycle %0.4f", play_case[play], rate);
      $display("FIGURE %s_start_ns %0d", play_case[play], longint'(window_time));
      $display("FIGURE %s_end_ns %0d", play_case[play], longint'(last_doc_time));
    end
    $display("%s window: %0d documents in %0d cycles", play_case[play], docs, cycles);
  endtask

  // Command mirror: legality of each header, so that post_ready can be judged.
  function automatic void mirror_command(logic [63:0] word);
    logic [3:0] kind = word[63:60];
    mirror_opened = 1'b0;
    if (kind == 4'hC) begin
      if (mirror_packet == 1 || mirror_packet == 2) begin
        mirror_left--;
        if (mirror_left <= 0) begin
          if (mirror_packet == 2) begin
            mirror_query = 1'b1;
            mirror_opened = 1'b1;
            allowed = mirror_mask;
          end
          mirror_packet = 0;
        end
      end
      return;
    end
    mirror_packet = 0;
    if (kind == 4'h1 && !mirror_query && word[16:8] != 0 && (word[7:0] + word[16:8]) <= 256) begin
      mirror_packet = 1;
      mirror_left = (word[16:8] + 1) / 2;
    end else if (kind == 4'h2 && !mirror_query && word[8:0] != 0 && word[23:16] != 0) begin
      mirror_packet = 2;
      mirror_mask = word[23:16];
      mirror_left = $countones(word[23:16]);
    end else if (kind == 4'h3 && mirror_query) begin
      mirror_query = 1'b0;
    end else begin
      mirror_packet = 3;
    end
  endfunction

  // The burst rules that need no expected beats: bits 62 and 61 alike across a burst, padding only after the
  // entries of the final burst, and max(1, ceil(n / 8)) bursts.
  task automatic check_framing(int position);
    if (res_data[60:46] != 15'd0)
      fail($sformatf("beat %0d of a burst has bits 60:46 set: %s", position + 1, hex64(res_data)));
    if (position == 0) begin
      query_bursts++;
      burst_final = res_data[62];
      burst_error = res_data[61];
    end else if (res_data[62:61] !== {burst_final, burst_error}) begin
      fail($sformatf("beat %0d of a burst has bits 62:61 %b, beat 1 had %b", position + 1, res_data[62:61],
                     {burst_final, burst_error}));
    end
    if (res_data[61] && !res_data[62])
      fail($sformatf("error flag on beat %0d of burst %0d, which is not the final burst", position + 1,
                     query_bursts));
    if (res_data[63]) begin
      if (padding_seen)
        fail($sformatf("entry after a padding beat, beat %0d of burst %0d", position + 1, query_bursts));
      query_entries++;
    end else begin
      if (!res_data[62])
        fail($sformatf("padding on beat %0d of burst %0d, which is not the final burst", position + 1, query_bursts));
      if ((res_data & ~(64'h3 << 61)) != 64'd0)
        fail($sformatf("padding beat with data: %s", hex64(res_data)));
      padding_seen = 1'b1;
    end
    if (position == BurstBeats - 1 && burst_final) begin
      if (query_bursts != ((query_entries == 0) ? 1 : (query_entries + BurstBeats - 1) / BurstBeats)
          || query_bursts > MaxBursts)
        fail($sformatf("%0d bursts for %0d entries", query_bursts, query_entries));
      query_bursts = 0;
      query_entries = 0;
      padding_seen = 1'b0;
    end
    draining = !(position == BurstBeats - 1 && burst_final);
  endtask

  // PROTOCOL ASSERTIONS
  property result_held;
    @(posedge clk) disable iff (!checks_on)
      (rst_n && res_valid && !res_ready) |=> (res_valid && $stable(res_data) && $stable(res_last));
  endproperty
  assert property (result_held)
    else fail("res_valid dropped or res_data/res_last changed while res_ready was low");

  // MAIN LOOP
  always @(posedge clk) begin
    bit          first_reset_edge;
    bit          cmd_fire;
    logic [7:0]  post_fire;
    bit          res_fire;
    bit          trigger;
    bit          releasing;
    bit          present;
    logic [40:0] posting;

    cycle++;
    first_reset_edge = !rst_n && last_rst_n;
    cmd_fire = rst_n && cmd_valid && cmd_ready;
    post_fire = rst_n ? (post_valid & post_ready) : 8'h00;
    res_fire = rst_n && res_valid && res_ready;
    trigger = 1'b0;

    // reset rules: from the first edge that samples rst_n low until cmd_ready rises after it
    if (checks_on && reset_quiet) begin
      if (post_ready !== 8'h00)
        fail($sformatf("post_ready %02h high during reset or the sweep after it", post_ready));
      if (res_valid !== 1'b0)
        fail("res_valid high during reset or the sweep after it");
      if (!last_rst_n && cmd_ready !== 1'b0)
        fail("cmd_ready high during reset");
      if (last_rst_n && cmd_ready === 1'b1) begin
        reset_quiet = 1'b0;
        $display("reset: cmd_ready rose %0d cycles after the release, word %s offered %b", cycle - release_cycle,
                 hex64(cmd_data), cmd_valid);
      end
    end

    // receiver pauses
    if (checks_on && rst_n && !res_ready) begin
      if (beat_count % BurstBeats != 0)
        low_in_burst++;
      else if (draining)
        low_between++;
      if (res_valid && beat_count % BurstBeats == BurstBeats - 1 && res_data[62:61] == 2'b11)
        held_flagged++;
    end

    // commands wait from CLOSE until the sweep ends
    if (checks_on && rst_n && (res_valid === 1'b1 || draining) && cmd_ready !== 1'b0)
      fail("cmd_ready high during the drain");

    // post_ready only for streams of the open query that have not ended
    if (checks_on && rst_n && (post_ready & ~allowed) != 8'h00)
      fail($sformatf("post_ready %02h high for a stream that is not active (allowed %02h)", post_ready, allowed));

    // COMMAND TRANSFER
    if (cmd_fire) begin
      mirror_command(cmd_data);
      void'(cmd_queue.pop_front());
      play_words++;
      stall_cycles = 0;
      if (phase == PhasePre && play_trigger[play] == TriggerCommand && play_words == trigger_count)
        trigger = 1'b1;
      if (phase == PhaseMain && mirror_opened) begin
        if (query_name(opened) != "")
          $display("case %s running", query_name(opened));
        opened++;
      end
      if (idle_hold && !held && mirror_query) begin
        held = 1'b1;
        hold_cycles = 0;
        phase = PhaseHold;
      end
    end

    // POSTING TRANSFERS
    for (int s = 0; s < 8; s++) begin
      if (post_fire[s]) begin
        posting = post_queue[s].pop_front();
        stall_cycles = 0;
        if (posting[40])
          allowed[s] = 1'b0;
        if (s == 0 && posting[23:0] != 24'hFFFFFF) begin
          play_posts0++;
          if (phase == PhaseMain && meta[12] != 32'hFFFF_FFFF) begin
            if (play_posts0 == meta[12]) begin
              window_open = 1'b1;
              window_cycle = cycle;
              window_time = $realtime;
              window_docs = play_posts0;
            end
            last_doc_cycle = cycle;
            last_doc_time = $realtime;
            last_doc_count = play_posts0;
          end
          if (phase == PhasePre && play_trigger[play] == TriggerPosting && play_posts0 == trigger_count)
            trigger = 1'b1;
        end
      end
    end

    // RESULT TRANSFER
    if (res_fire) begin
      stall_cycles = 0;
      if (res_last !== (beat_count % BurstBeats == BurstBeats - 1))
        fail($sformatf("res_last %b on beat %0d since reset; it belongs on beat %0d of every burst", res_last,
                       beat_count, BurstBeats));
      check_framing(beat_count % BurstBeats);
      beat_count++;
      if (beat_queue.size() == 0)
        fail($sformatf("extra result beat %0d: got %s last %b", play_beats, hex64(res_data), res_last));
      else if (res_data !== beat_queue[0])
        fail($sformatf("result beat %0d: expected %s got %s", play_beats, hex64(beat_queue[0]), hex64(res_data)));
      void'(beat_queue.pop_front());
      play_beats++;
      if (phase == PhaseMain && res_last && res_data[62]) begin
        if (query_name(queries_done) != "")
          $display("case %s ok", query_name(queries_done));
        queries_done++;
      end
      if (phase == PhasePre && play_trigger[play] == TriggerBeat && play_beats == trigger_count)
        trigger = 1'b1;
    end

    // The case states how much of its pre part must be accepted before a reset.
    if (trigger && play_words < meta[28])
      fail($sformatf("reset point before the case's minimum pre part (%0d of %0d words)", play_words, meta[28]));

    // RESET SEQUENCE
    if (first_reset_edge) begin
      checks_on = 1'b1;
      reset_quiet = 1'b1;
      cmd_queue.delete();
      beat_queue.delete();
      for (int s = 0; s < 8; s++)
        post_queue[s].delete();
      mirror_query = 1'b0;
      mirror_packet = 0;
      allowed = 8'h00;
      beat_count = 0;
      query_bursts = 0;
      query_entries = 0;
      padding_seen = 1'b0;
      draining = 1'b0;
      pause_left = 0;
      if (play < 0) begin
        play = 0;
        start_play();
      end else begin
        $display("reset at cycle %0d for %0d cycles after %0d words, %0d stream 0 postings, %0d beats", cycle,
                 play_reset_cycles[play], play_words, play_posts0, play_beats);
        queue_main();
      end
      resume_phase = phase;
      phase = PhaseReset;
    end
    releasing = 1'b0;
    if (!rst_n) begin
      stall_cycles = 0;
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        release_cycle = int'(cycle);
        resets_done++;
        releasing = 1'b1;
        phase = resume_phase;
      end
    end

    // PLAY SEQUENCE
    if (trigger) begin
      rst_n <= 1'b0;
      reset_left = play_reset_cycles[play];
    end
    if (phase == PhaseHold) begin
      hold_cycles++;
      stall_cycles = 0;
      if (hold_cycles == 32)
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
      if (hold_cycles == 32 + IdleCycles) begin
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
        phase = PhaseMain;
      end
    end
    if (phase == PhaseMain && cmd_queue.size() == 0 && !cmd_valid && beat_queue.size() == 0 && post_valid == 8'h00
        && cmd_ready && post_queue[0].size() == 0 && post_queue[1].size() == 0 && post_queue[2].size() == 0
        && post_queue[3].size() == 0 && post_queue[4].size() == 0 && post_queue[5].size() == 0
        && post_queue[6].size() == 0 && post_queue[7].size() == 0) begin
      if (queries_done != expected_queries)
        fail($sformatf("%0d final bursts for %0d queries", queries_done, expected_queries));
      if (meta[12] != 32'hFFFF_FFFF && play_post_gap[play] == 0 && play_ready_pct[play] == 100)
        report_throughput();
      report_play();
      if (play + 1 < play_count) begin
        play++;
        start_play();
      end else begin
        phase = PhaseTail;
        tail_cycles = 0;
      end
    end
    if (phase == PhaseTail) begin
      tail_cycles++;
      stall_cycles = 0;
      if (tail_cycles == TailCycles) begin
        $display("FIGURE cycles %0d", cycle);
        $display("%0d case plays passed, %0d resets, %0d cycles", plays_passed, resets_done, cycle);
        $display("BENCH PASS");
        $finish;
      end
    end

    // WATCHDOG
    stall_cycles++;
    if (stall_cycles > StallLimit)
      fail($sformatf("watchdog: no transfer for %0d cycles; %0d words, %0d beats and %0d stream 0 postings left",
                     StallLimit, cmd_queue.size(), beat_queue.size(), post_queue[0].size()));
    if (cycle > MaxCycles)
      fail($sformatf("watchdog: run longer than %0d cycles", MaxCycles));

    // DRIVERS
    // Valids fall on the first reset edge; they rise again on the release edge, or stay up through the reset
    // when the play asks for it. On the edge that drives rst_n low, a TABLE header is offered for the
    // discarded transfer.
    present = (phase != PhaseReset) || (play_hold_valids[play] && !first_reset_edge);
    if (trigger) begin
      cmd_valid <= 1'b1;
      cmd_data <= ResetEdgeWord;
    end else if (!present || phase == PhaseHold) begin
      if (!cmd_valid || cmd_fire || !present)
        cmd_valid <= 1'b0;
    end else if (!cmd_valid || cmd_fire || releasing) begin
      cmd_random = next_random(cmd_random);
      if (cmd_queue.size() > 0 && (cmd_random % 100) >= play_cmd_gap[play]) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_queue[0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end

    for (int s = 0; s < 8; s++) begin
      if (!present || phase == PhaseHold || (idle_hold && !held)) begin
        if (!post_valid[s] || post_fire[s] || !present || first_reset_edge)
          post_valid[s] <= 1'b0;
      end else if (!post_valid[s] || post_fire[s] || releasing) begin
        post_random[s] = next_random(post_random[s]);
        if (post_queue[s].size() > 0
            && (!play_gap_streams[play][s] || (post_random[s] % 100) >= play_post_gap[play])) begin
          post_valid[s] <= 1'b1;
          post_doc[24 * s +: 24] <= post_queue[s][0][23:0];
          post_tf[8 * s +: 8] <= post_queue[s][0][31:24];
          post_len[8 * s +: 8] <= post_queue[s][0][39:32];
          post_last[s] <= post_queue[s][0][40];
        end else begin
          post_valid[s] <= 1'b0;
        end
      end
    end

    res_random = next_random(res_random);
    if (play >= 0 && (play_pause_inside[play] != 0 || play_pause_between[play] != 0)) begin
      if (res_fire && beat_count % BurstBeats == 0)
        pause_left = play_pause_between[play];
      else if (res_fire && (beat_count % BurstBeats == 3 || beat_count % BurstBeats == 7))
        pause_left = play_pause_inside[play];
      res_ready <= (pause_left == 0);
      if (pause_left > 0)
        pause_left--;
    end else if (play >= 0 && play_ready_wait[play]) begin
      if (res_ready && ready_left > 1) begin
        ready_left--;
      end else if (res_ready) begin
        res_ready <= 1'b0;
      end else if (rst_n && res_valid) begin
        res_ready <= 1'b1;
        ready_left = 1 + res_random % 3;
      end
    end else begin
      res_ready <= (play < 0) || ((res_random % 100) < play_ready_pct[play]);
    end

    last_rst_n = rst_n;
  end

endmodule
