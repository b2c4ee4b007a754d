`timescale 1ns/1ps
// Revati-RDO testbench

module revati_rdo_tb;

  // Specification constants
  localparam int FIFO_DEPTH = 4;
  localparam int SLOT = 256;
  localparam int BIN_WORDS = 64;
  localparam int FLUSH_CYCLES = 32 * FIFO_DEPTH + 16;
  localparam int RESET_CYCLES = 2;
  localparam int STAGES = 18;
  localparam int CHAIN_LATENCY = 2;
  localparam int BYPASS_LATENCY = 4;
  localparam int MASK_CYCLES = 10;
  localparam int REQUEST_RING_CYCLES = 12;
  localparam int RELOAD_RING_CYCLES = 18;
  localparam int JUDGE_CYCLES = 3;
  localparam int WRITE_AHEAD = 4;
  localparam int OPEN_FRAMES = 4;

  localparam logic [3:0] FRAME_HEADER = 4'h1;
  localparam logic [3:0] SEGMENT_HEADER = 4'h2;
  localparam logic [3:0] TRAILER = 4'hF;

  // Bench settings
  localparam real RING_HALF_NS = 50.0;
  localparam real RING_START_NS = 23.7;
  localparam int RELOAD_CYCLES = 80;
  localparam int WATCHDOG_CYCLES = 12000;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int PATH_CHAIN = 0;
  localparam int PATH_BYPASS = 1;

  localparam logic [1:0] EXPECT_WORD = 2'd1;
  localparam logic [1:0] EXPECT_HIT = 2'd2;
  localparam logic [1:0] EXPECT_TRAILER = 2'd3;

  typedef struct packed {
    logic [127:0] mask;
    logic [3:0]   segment_id;
    logic         bypass_next;
    logic         chain_bypass;
    logic         chain_head;
  } config_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  word_type;
    logic [31:0] data;
    logic [15:0] frame;
    logic [1:0]  quadrant;
    logic [31:0] floor_count;
    logic [15:0] list_frame;
    logic [15:0] upstream_count;
    logic        local_word;
  } expected_t;

  typedef struct packed {
    logic       bypass_path;
    logic       shift;
    logic       update;
    logic       mid_slot;
    logic       forced;
    logic [7:0] data;
  } ring_command_t;

  class hit_entry;
    int group;
    int frame;
    int bin;
    int window;
    int first_cycle;
    int fine;
    int hitmap;
    int hits;

    function logic [31:0] word();
      logic [31:0] value;
      value[31:27] = group[4:0];
      value[26:16] = window[10:0];
      value[15:8] = fine[7:0];
      value[7:0] = hitmap[7:0];
      return value;
    endfunction
  endclass

  class entry_list;
    hit_entry items[$];
  endclass

  class offer_list;
    int group[$];
    int address[$];
  endclass

  class bin_event;
    logic [7:0] empty_bins;
    logic [7:0] discard_bins;
    bit         reload;
    bit         restart;
  endclass

  // Ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [127:0]  col_valid = '0;
  logic [127:0]  col_ready;
  logic [1791:0] col_addr = '0;
  logic          chain_in_valid = 1'b0;
  logic [3:0]    chain_in_type = '0;
  logic [31:0]   chain_in_data = '0;
  logic          byp_in_valid = 1'b0;
  logic [3:0]    byp_in_type = '0;
  logic [31:0]   byp_in_data = '0;
  logic          chain_out_valid;
  logic [3:0]    chain_out_type;
  logic [31:0]   chain_out_data;
  logic          byp_out_valid;
  logic [3:0]    byp_out_type;
  logic [31:0]   byp_out_data;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          ring_in_shift = 1'b0;
  logic          ring_in_update = 1'b0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_out_shift;
  logic          ring_out_update;
  logic [7:0]    ring_out_data;
  logic          ring_byp_in_shift = 1'b0;
  logic          ring_byp_in_update = 1'b0;
  logic [7:0]    ring_byp_in_data = '0;
  logic          ring_byp_in_select = 1'b0;
  logic          ring_byp_out_shift;
  logic          ring_byp_out_update;
  logic [7:0]    ring_byp_out_data;
  logic          ring_byp_out_select;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  revati_rdo dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .col_valid           (col_valid),
    .col_ready           (col_ready),
    .col_addr            (col_addr),
    .chain_in_valid      (chain_in_valid),
    .chain_in_type       (chain_in_type),
    .chain_in_data       (chain_in_data),
    .byp_in_valid        (byp_in_valid),
    .byp_in_type         (byp_in_type),
    .byp_in_data         (byp_in_data),
    .chain_out_valid     (chain_out_valid),
    .chain_out_type      (chain_out_type),
    .chain_out_data      (chain_out_data),
    .byp_out_valid       (byp_out_valid),
    .byp_out_type        (byp_out_type),
    .byp_out_data        (byp_out_data),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_shift       (ring_in_shift),
    .ring_in_update      (ring_in_update),
    .ring_in_data        (ring_in_data),
    .ring_out_shift      (ring_out_shift),
    .ring_out_update     (ring_out_update),
    .ring_out_data       (ring_out_data),
    .ring_byp_in_shift   (ring_byp_in_shift),
    .ring_byp_in_update  (ring_byp_in_update),
    .ring_byp_in_data    (ring_byp_in_data),
    .ring_byp_in_select  (ring_byp_in_select),
    .ring_byp_out_shift  (ring_byp_out_shift),
    .ring_byp_out_update (ring_byp_out_update),
    .ring_byp_out_data   (ring_byp_out_data),
    .ring_byp_out_select (ring_byp_out_select),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Run control
  string test_name = "";
  real   period_ns = 13.333;
  int    error_count = 0;
  int    errors_shown = 0;
  int    edge_count = 0;
  int    ring_edge_count = 0;
  int    step_edge = 0;
  int    ring_step_edge = 0;
  int    origin_edge = 0;
  bit    started = 1'b0;
  bit    checking = 1'b0;
  bit    use_model = 1'b1;
  event  step_done;
  event  ring_step_done;

  // Report an error with the cycle number of the model files
  function automatic void fail(string text);
    error_count++;
    errors_shown++;
    if (errors_shown <= 40)
      $display("ERROR cycle %0d (%0.1f ns): %s", step_edge - origin_edge, $realtime, text);
    if (errors_shown == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  always @(posedge clk) edge_count = edge_count + 1;
  always @(posedge ring_clk) ring_edge_count = ring_edge_count + 1;

  // Model state

  // Reset
  bit reset_low = 1'b1;
  int live_from = NEVER;
  int reset_rise_edge = 0;

  // Only the tests of the configuration kept through rst_n set this. The others leave a window for a reload after the reset.
  bit reset_keeps_config = 1'b0;

  // Timebase
  bit ts_known = 1'b0;
  int ts_edge = 0;
  int ts_value = 0;
  bit ts_next_pending = 1'b0;
  int ts_next_edge = 0;
  int ts_next_value = 0;
  bit locked = 1'b0;
  int accept_from = NEVER;

  // Frame in progress
  bit awaiting = 1'b0;
  int await_frame = 0;
  int await_header_edge = 0;
  bit block_active = 1'b0;
  int block_start = 0;
  int block_end = 0;
  int block_frame = 0;
  int block_own_drops = 0;

  // Chain head
  bit head_checking = 1'b0;
  int head_check_from = NEVER;

  // Configuration in use and pending changes
  config_t config_now = '0;
  bit      mask_pending = 1'b0;
  int      mask_change_edge = 0;
  logic [127:0] mask_next = '0;
  logic [127:0] mask_unsure = '0;
  int      mask_unsure_until = 0;
  bit      chain_pending = 1'b0;
  int      chain_change_edge = 0;
  config_t chain_next = '0;
  int      chain_unsure_from = NEVER;
  int      chain_unsure_until = 0;
  bit      reload_pending = 1'b0;
  int      reload_edge = 0;

  // A request abandoned by ring_rst_n applies the whole new configuration or none of it
  config_t capture_value = '0;
  config_t capture_previous = '0;
  bit      config_undecided = 1'b0;
  int      applied_whole = 0;
  int      applied_none = 0;

  // Blind windows where the specification leaves the chain open
  int blind_from[$];
  int blind_to[$];

  // Expected words and hit entries
  expected_t  expected_out[int];
  hit_entry   newest_entry[128];
  entry_list  group_fifo[128];
  int         arbiter_pointer[4] = '{0, 0, 0, 0};

  // Stimulus schedules
  logic [35:0] chain_schedule[int];
  logic [35:0] bypass_schedule[int];
  offer_list   offers[int];

  // Upstream emulation
  bit up_enable = 1'b0;
  int up_next_edge = 0;
  int up_next_frame = 0;
  int up_path = PATH_CHAIN;
  int up_words_min = 20;
  int up_words_max = 60;
  int up_count_max = 300;
  bit up_gaps = 1'b0;
  int override_words[int];
  int override_trailer_at[int];
  int override_count[int];
  int override_jump[int];
  int override_delay[int];
  int override_trailer_frame[int];
  int override_stray[int];
  int override_extra_trailer[int];
  int override_path[int];
  bit override_no_trailer[int];
  bit override_skip[int];
  int override_repeat[int];
  bit chain_dead = 1'b0;
  bit bypass_dead = 1'b0;
  bit chain_junk = 1'b0;
  bit bypass_junk = 1'b0;

  // Random hit traffic
  bit traffic_on = 1'b0;
  int traffic_rate[4] = '{0, 0, 0, 0};
  int traffic_cluster = 25;
  logic [127:0] traffic_exclude = '0;
  int last_address[128];

  // Groups kept full, or kept at three entries with a hit packed into each new one
  int refill_left[128];
  int refill_from[128];
  bit refill_keep_room[128];
  bit refill_pack[128];
  logic [13:0] refill_pack_address[128];
  int refill_serial = 0;

  // Statistics
  int hits_offered = 0;
  int hits_accepted = 0;
  int hits_refused = 0;
  int hits_discarded = 0;
  int entries_created = 0;
  int words_delivered = 0;
  int trailers_checked = 0;
  int frames_with_hits = 0;

  // Latency measurement
  int chain_history_edge[16];
  logic [35:0] chain_history_word[16];
  int chain_history_next = 0;
  int bypass_history_edge[16];
  logic [35:0] bypass_history_word[16];
  int bypass_history_next = 0;
  int last_trailer_in_edge = -100;
  bit last_trailer_in_bypass = 1'b0;
  bit last_trailer_used = 1'b1;
  int chain_latency_most[2] = '{-1, -1};
  int chain_latency_least[2] = '{1000, 1000};
  int local_latency_most[2] = '{-1, -1};
  int local_latency_least[2] = '{1000, 1000};

  // Bin writers, eight bins per quadrant at slot 8q + b
  entry_list bin_words[32];
  int        bin_count[32];
  int        bin_full[32];
  int        bin_frame[32];
  entry_list judge_queue[int];
  bin_event  bin_events[int];
  bit        write_frame_valid = 1'b0;
  int        write_frame = 0;
  int        write_ts_frame = 0;
  int        flush_from = NEVER;
  int        flush_to = NEVER;

  // Drops waiting for a trailer, each counted from its first cycle
  bit debug_drops = 1'b0;
  int drop_count[$];
  int drop_from[$];
  int drops_just_due = 0;
  int late_words = 0;
  int flush_words = 0;
  int opened_words = 0;
  int emptied_words = 0;
  int cut_words = 0;

  bit model_file_run = 1'b0;
  logic [95:0] stimulus_words[$];
  logic [63:0] expected_words[$];
  int model_end_cycle = 0;
  int model_compared = 0;
  int stimulus_index = 0;
  int expected_index = 0;

  // Slot saturation measurement
  bit measure_on = 1'b0;
  int measure_first_frame = 0;
  int measure_last_frame = 0;
  int measure_slots = 0;
  int measure_words = 0;
  int measure_slot_start = NEVER;
  int measure_slot_words = 0;
  int measure_full_slots = 0;

  // Words of each frame read, delivered and counted
  int frame_expected[int];
  int frame_delivered[int];
  int frame_counted[int];
  logic [127:0] last_offered = '0;
  logic [127:0] last_accepted = '0;

  // Hits of a burst on one quadrant that leave on chain_out
  int burst_quadrant = -1;
  int burst_from = NEVER;
  int burst_to = NEVER;
  int burst_delivered = 0;

  // Hit words that masked groups would give if they took their hits
  logic [35:0] discarded_words[$];

  // Helpers

  function automatic int ts_at(int at);
    if (ts_next_pending && at >= ts_next_edge)
      return (ts_next_value + (at - ts_next_edge)) & 24'hffffff;
    return (ts_value + (at - ts_edge)) & 24'hffffff;
  endfunction

  function automatic int frame_at(int at);
    return (ts_at(at) >> 8) & 16'hffff;
  endfunction

  function automatic int fine_at(int at);
    return ts_at(at) & 8'hff;
  endfunction

  function automatic config_t config_at(int at);
    config_t value;
    value = config_now;
    if (mask_pending && at >= mask_change_edge)
      value.mask = mask_next;
    if (chain_pending && at >= chain_change_edge) begin
      value.chain_head = chain_next.chain_head;
      value.chain_bypass = chain_next.chain_bypass;
      value.segment_id = chain_next.segment_id;
    end
    return value;
  endfunction

  function automatic bit same_in_use(config_t one, config_t two);
    return one.mask == two.mask && one.segment_id == two.segment_id && one.chain_bypass == two.chain_bypass
           && one.chain_head == two.chain_head;
  endfunction

  function automatic bit clk_live(int at);
    return !reset_low && at >= live_from;
  endfunction

  function automatic bit is_blind(int at);
    foreach (blind_from[index])
      if (at >= blind_from[index] && at <= blind_to[index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_blind(int from, int to);
    blind_from.push_back(from);
    blind_to.push_back(to);
  endfunction

  function automatic int saturate(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic string word_text(logic [3:0] word_type, logic [31:0] data);
    return $sformatf("type %h data %h", word_type, data);
  endfunction

  function automatic int bin_slot(int quadrant, int bin);
    return 8 * quadrant + (bin & 7);
  endfunction

  function automatic bin_event event_at(int at);
    if (!bin_events.exists(at)) begin
      bin_events[at] = new;
      bin_events[at].empty_bins = '0;
      bin_events[at].discard_bins = '0;
      bin_events[at].reload = 1'b0;
      bin_events[at].restart = 1'b0;
    end
    return bin_events[at];
  endfunction

  // Count drops in the first trailer that leaves in cycle from or later
  function automatic void add_drops(int count, int from);
    if (count <= 0)
      return;
    if (debug_drops)
      $display("DEBUG cycle %0d: %0d drops due from cycle %0d", step_edge - origin_edge, count, from - origin_edge);
    drop_count.push_back(count);
    drop_from.push_back(from);
  endfunction

  function automatic int take_drops(int at);
    int total;
    int keep_count[$];
    int keep_from[$];
    total = 0;
    drops_just_due = 0;
    foreach (drop_count[index])
      if (drop_from[index] <= at) begin
        total += drop_count[index];
        if (drop_from[index] >= at - 1)
          drops_just_due += drop_count[index];
      end else begin
        keep_count.push_back(drop_count[index]);
        keep_from.push_back(drop_from[index]);
      end
    drop_count = keep_count;
    drop_from = keep_from;
    return total;
  endfunction

  // Empty one bin in every quadrant, returning its words and full-bin drops
  function automatic int empty_bin(int bin);
    int dropped;
    dropped = 0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      int slot;
      slot = bin_slot(quadrant, bin);
      dropped += bin_words[slot].items.size() + bin_full[slot];
      bin_words[slot].items.delete();
      bin_count[slot] = 0;
      bin_full[slot] = 0;
    end
    return dropped;
  endfunction

  // Grant one eligible group per quadrant, searching from the pointer
  function automatic void arbitrate(int at);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int offset = 0; offset < 32; offset++) begin
        int local_group;
        entry_list fifo;
        local_group = (arbiter_pointer[quadrant] + offset) % 32;
        fifo = group_fifo[32 * quadrant + local_group];
        if (fifo.items.size() > 0 && (fifo.items.size() > 1 || at - fifo.items[0].first_cycle >= 8)) begin
          hit_entry entry;
          entry = fifo.items.pop_front();
          arbiter_pointer[quadrant] = (local_group + 1) % 32;
          if (!judge_queue.exists(at + JUDGE_CYCLES))
            judge_queue[at + JUDGE_CYCLES] = new;
          judge_queue[at + JUDGE_CYCLES].items.push_back(entry);
          break;
        end
      end
  endfunction

  function automatic void record_latency(int which, int value, bit is_local);
    if (is_local) begin
      if (value > local_latency_most[which]) local_latency_most[which] = value;
      if (value < local_latency_least[which]) local_latency_least[which] = value;
    end else begin
      if (value > chain_latency_most[which]) chain_latency_most[which] = value;
      if (value < chain_latency_least[which]) chain_latency_least[which] = value;
    end
  endfunction

  // Model events

  function automatic void model_reset(int at);
    int keys[$];
    foreach (expected_out[key])
      if (key >= at)
        keys.push_back(key);
    foreach (keys[index])
      expected_out.delete(keys[index]);
    for (int slot = 0; slot < 32; slot++) begin
      bin_words[slot].items.delete();
      bin_count[slot] = 0;
      bin_full[slot] = 0;
    end
    judge_queue.delete();
    bin_events.delete();
    write_frame_valid = 1'b0;
    flush_from = NEVER;
    flush_to = NEVER;
    drop_count.delete();
    drop_from.delete();
    for (int group = 0; group < 128; group++) begin
      newest_entry[group] = null;
      group_fifo[group].items.delete();
    end
    arbiter_pointer = '{0, 0, 0, 0};
    locked = 1'b0;
    accept_from = NEVER;
    ts_known = 1'b0;
    ts_next_pending = 1'b0;
    awaiting = 1'b0;
    block_active = 1'b0;
    head_checking = 1'b0;
    head_check_from = NEVER;
    if (!reset_keeps_config)
      config_now = '0;
    mask_pending = 1'b0;
    chain_pending = 1'b0;
    reload_pending = 1'b0;
    last_trailer_used = 1'b1;
  endfunction

  // Accept a hit into the packing model
  function automatic void accept_hit(int group, logic [13:0] address, int at);
    config_t active;
    hit_entry entry;
    int ts;
    int window;
    int position;
    int bin;
    active = config_at(at);
    hits_accepted++;
    if (mask_unsure[group] && at <= mask_unsure_until)
      fail($sformatf("bench: hit on group %0d while its mask changes", group));
    if (active.mask[group]) begin
      hits_discarded++;
      return;
    end
    if (!ts_known) begin
      fail($sformatf("bench: hit accepted on group %0d with no known timebase", group));
      return;
    end
    ts = ts_at(at);
    window = {address[13:11], address[9:2]};
    position = 4 * address[10] + address[1:0];
    bin = (ts >> 8) & 7;
    entry = newest_entry[group];
    if (entry != null && at - entry.first_cycle <= 7 && entry.window == window && entry.bin == bin) begin
      entry.hitmap |= 1 << position;
      entry.hits++;
      return;
    end
    entry = new;
    entry.group = group;
    entry.frame = (ts >> 8) & 16'hffff;
    entry.bin = bin;
    entry.window = window;
    entry.first_cycle = at;
    entry.fine = ts & 8'hff;
    entry.hitmap = 1 << position;
    entry.hits = 1;
    newest_entry[group] = entry;
    group_fifo[group].items.push_back(entry);
    entries_created++;
  endfunction

  // Judge a word in the bin writer against the write frame N
  function automatic void judge_word(hit_entry entry, int at);
    int age;
    int frame;
    int slot;
    if (at >= flush_from && at <= flush_to) begin
      flush_words++;
      add_drops(1, at + 4);
      return;
    end
    if (!write_frame_valid) begin
      fail($sformatf("bench: a word of group %0d is judged with no timebase", entry.group));
      return;
    end
    age = (write_frame - entry.bin) & 7;
    if (age >= OPEN_FRAMES) begin
      late_words++;
      $display("INFO cycle %0d: late word of frame %0d, bin %0d closed at write frame %0d", at - origin_edge, entry.frame, entry.bin,
               write_frame);
      add_drops(1, at + 4);
      return;
    end
    frame = (write_frame - age) & 16'hffff;
    if (frame != entry.frame)
      fail($sformatf("bench: a word of frame %0d goes to the bin of frame %0d", entry.frame, frame));
    slot = bin_slot(entry.group / 32, entry.bin);
    if (bin_count[slot] > 0 && bin_frame[slot] != frame)
      fail($sformatf("bench: bin %0d of quadrant %0d holds frame %0d and takes frame %0d", entry.bin, entry.group / 32, bin_frame[slot],
                     frame));
    bin_frame[slot] = frame;
    if (bin_count[slot] >= BIN_WORDS)
      bin_full[slot]++;
    else begin
      bin_words[slot].items.push_back(entry);
      bin_count[slot]++;
    end
  endfunction

  // Bin events, write frame and judgements of one cycle
  function automatic void process_bins(int at);
    if (bin_events.exists(at)) begin
      bin_event change;
      int dropped;
      change = bin_events[at];
      bin_events.delete(at);
      for (int bin = 0; bin < 8; bin++)
        if (change.discard_bins[bin])
          void'(empty_bin(bin));
      dropped = 0;
      for (int bin = 0; bin < 8; bin++)
        if (change.empty_bins[bin])
          dropped += empty_bin(bin);
      if (dropped > 0)
        $display("INFO cycle %0d: header empties %0d words", at - origin_edge, dropped);
      emptied_words += dropped;
      add_drops(dropped, at + 1);
      if (change.reload) begin
        flush_from = at;
        flush_to = at + FLUSH_CYCLES - 1;
      end
      if (change.restart)
        write_frame_valid = 1'b0;
    end

    // Follow N, the frame of ts + 4. A late header leaves it ahead, and only a reload to another frame moves it back.
    if (ts_known && !(ts_next_pending && at < ts_next_edge && !write_frame_valid)) begin
      int candidate;
      int ts_frame;
      int ahead;
      ts_frame = frame_at(at);
      candidate = ((ts_at(at) + WRITE_AHEAD) >> 8) & 16'hffff;
      ahead = (candidate - write_frame) & 16'hffff;
      if (!write_frame_valid) begin
        write_frame = candidate;
        write_frame_valid = 1'b1;
      end else if (ts_frame != write_ts_frame && ts_frame != ((write_ts_frame + 1) & 16'hffff))
        write_frame = candidate;
      else if (ahead != 0 && ahead < 16'h8000) begin
        int opened;
        if (ahead != 1)
          fail($sformatf("bench: write frame jumps from %0d to %0d", write_frame, candidate));
        write_frame = candidate;
        opened = empty_bin(candidate);
        if (opened > 0)
          $display("INFO cycle %0d: bin of frame %0d opens with %0d words", at - origin_edge, candidate, opened);
        opened_words += opened;
        add_drops(opened, at + 2);
      end
      write_ts_frame = ts_frame;
    end

    if (judge_queue.exists(at)) begin
      entry_list list;
      list = judge_queue[at];
      judge_queue.delete(at);
      foreach (list.items[index])
        judge_word(list.items[index], at);
    end
  endfunction

  // Schedule the local words and trailer of a frame
  function automatic void schedule_local(int frame, int trailer_frame, int start, int slot_start, int upstream_count);
    int counts[4];
    int full_drops;
    int total;
    int room;
    int sent;
    int overrun;
    int position;
    config_t active;
    expected_t item;
    bit emptied;
    full_drops = 0;
    total = 0;

    // A header still on its way may empty the bin before the local words start
    emptied = 1'b0;
    foreach (bin_events[at])
      if (at <= start && (bin_events[at].empty_bins[frame & 7] || bin_events[at].discard_bins[frame & 7]))
        emptied = 1'b1;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      int slot;
      slot = bin_slot(quadrant, frame);
      counts[quadrant] = emptied ? 0 : bin_words[slot].items.size();
      full_drops += emptied ? 0 : bin_full[slot];
      if (counts[quadrant] > 0 && bin_frame[slot] != frame)
        fail($sformatf("bench: the bin read for frame %0d holds frame %0d", frame, bin_frame[slot]));
      total += counts[quadrant];
    end
    room = 255 - (start - slot_start);
    sent = total;
    if (sent > room - 1)
      sent = room - 1;
    if (sent < 0)
      sent = 0;
    overrun = total - sent;
    if (total > 0)
      frames_with_hits++;
    if (room < 0)
      $display("INFO cycle %0d: trailer of frame %0d arrives %0d cycles after its slot, with no local words and %0d counted",
               start - origin_edge, frame, -room, total + full_drops);
    active = config_at(start);
    position = start;
    if (sent > 0) begin
      int left;
      item = '0;
      item.kind = EXPECT_WORD;
      item.word_type = SEGMENT_HEADER;
      item.local_word = 1'b1;
      item.data = {4'b0, active.segment_id, 14'b0, sent[9:0]};
      expected_out[position] = item;
      position++;
      left = sent;
      for (int quadrant = 0; quadrant < 4 && left > 0; quadrant++)
        for (int index = 0; index < counts[quadrant] && left > 0; index++) begin
          item = '0;
          item.kind = EXPECT_HIT;
          item.word_type = 4'h4 + quadrant;
          item.frame = frame;
          item.quadrant = quadrant;
          expected_out[position] = item;
          position++;
          left--;
        end
    end
    item = '0;
    item.kind = EXPECT_TRAILER;
    item.word_type = TRAILER;
    item.frame = trailer_frame;
    item.quadrant = 0;
    item.floor_count = upstream_count + full_drops + overrun;
    item.list_frame = frame;
    item.upstream_count = upstream_count;
    expected_out[position] = item;
    block_active = 1'b1;
    block_start = start;
    block_end = position;
    block_frame = frame;
    block_own_drops = full_drops + overrun;
    frame_expected[frame & 16'hffff] = full_drops + total;
    frame_delivered[frame & 16'hffff] = 0;
  endfunction

  // Cut the local words short when an upstream word lands among them
  function automatic void cut_local(int at);
    int cut;
    cut = 0;
    if (!block_active || at > block_end || at < block_start)
      return;
    if (at == block_start && expected_out.exists(at) && expected_out[at].kind == EXPECT_WORD)
      fail("bench: upstream word lands on the segment header");
    for (int position = at; position <= block_end; position++)
      if (expected_out.exists(position)) begin
        if (expected_out[position].kind == EXPECT_HIT)
          cut++;
        expected_out.delete(position);
      end

    // Count the words not sent here, and never again at a header
    $display("INFO cycle %0d: an upstream word cuts the local words of frame %0d, %0d hit words not sent", at - origin_edge, block_frame,
             cut);
    cut_words += cut;
    add_drops(block_own_drops + cut, at);
    event_at(at).discard_bins[block_frame & 7] = 1'b1;
    block_active = 1'b0;
  endfunction

  function automatic void header_event(logic [31:0] data, int out_edge);
    int frame;
    expected_t item;
    frame = data[15:0];
    cut_local(out_edge);
    if (locked) begin
      int expected_frame;
      expected_frame = frame_at(out_edge);
      if (expected_frame != ((frame + 4) & 16'hffff)) begin
        event_at(out_edge).empty_bins = 8'hff;
        event_at(out_edge).reload = 1'b1;
        $display("INFO cycle %0d: header %0d mismatches the timebase (frame %0d expected)", out_edge - origin_edge, frame,
                 (expected_frame - 4) & 16'hffff);
      end else if (fine_at(out_edge) != 0)
        $display("INFO cycle %0d: header %0d is %0d cycles late", out_edge - origin_edge, frame, fine_at(out_edge));
    end else begin
      locked = 1'b1;
      accept_from = out_edge;
      event_at(out_edge).restart = 1'b1;
      $display("INFO cycle %0d: lock on header %0d", out_edge - origin_edge, frame);
    end

    // Empty the bin of an open frame and those of frames F-3 to F-1
    if (awaiting) begin
      $display("INFO cycle %0d: header %0d ends frame %0d with no trailer", out_edge - origin_edge, frame, await_frame);
      event_at(out_edge).empty_bins[await_frame & 7] = 1'b1;
    end
    for (int age = 1; age < OPEN_FRAMES; age++)
      event_at(out_edge).empty_bins[(frame - age) & 7] = 1'b1;
    ts_known = 1'b1;
    ts_next_pending = 1'b1;
    ts_next_edge = out_edge;
    ts_next_value = ((frame + 4) & 16'hffff) << 8;
    awaiting = 1'b1;
    await_frame = frame;
    await_header_edge = out_edge;
    item = '0;
    item.kind = EXPECT_WORD;
    item.word_type = FRAME_HEADER;
    item.data = data;
    expected_out[out_edge] = item;
  endfunction

  function automatic void trailer_event(logic [31:0] data, int out_edge);
    expected_t item;
    cut_local(out_edge);
    if (!awaiting) begin
      item = '0;
      item.kind = EXPECT_WORD;
      item.word_type = TRAILER;
      item.data = data;
      expected_out[out_edge] = item;
      return;
    end
    awaiting = 1'b0;
    schedule_local(await_frame, data[15:0], out_edge, await_header_edge, data[31:16]);
  endfunction

  function automatic void pass_event(logic [3:0] word_type, logic [31:0] data, int out_edge);
    expected_t item;
    cut_local(out_edge);
    item = '0;
    item.kind = EXPECT_WORD;
    item.word_type = word_type;
    item.data = data;
    expected_out[out_edge] = item;
  endfunction

  // Own frames of the chain head
  function automatic void head_event(int at);
    int frame;
    expected_t item;
    frame = (frame_at(at) - 4) & 16'hffff;
    for (int age = 1; age < OPEN_FRAMES; age++)
      event_at(at).empty_bins[(frame - age) & 7] = 1'b1;
    item = '0;
    item.kind = EXPECT_WORD;
    item.word_type = FRAME_HEADER;
    item.data = {16'b0, frame[15:0]};
    expected_out[at] = item;
    schedule_local(frame, frame, at + 1, at, 0);
  endfunction

  // Configuration captured from the ring, with the window in which it lands
  function automatic void capture_config(config_t value, int first, int last);
    config_t previous;
    previous = config_at(last);
    capture_value = value;
    capture_previous = previous;
    mask_unsure |= value.mask ^ previous.mask;
    mask_unsure_until = last;
    mask_pending = 1'b1;
    mask_change_edge = last;
    mask_next = value.mask;
    if (value.chain_head == previous.chain_head && value.chain_bypass == previous.chain_bypass && value.segment_id == previous.segment_id)
      return;
    chain_next = value;
    chain_pending = 1'b1;
    if (locked || config_at(first).chain_head) begin
      int boundary;
      boundary = NEVER;
      for (int at = first; at <= last; at++)
        if (fine_at(at) == 0)
          fail("bench: configuration lands near a slot boundary");
      for (int at = last + 1; at <= last + SLOT; at++)
        if (fine_at(at) == 0 && boundary == NEVER)
          boundary = at;
      chain_change_edge = boundary;
      add_blind(boundary - 2, boundary + SLOT - 1);
      $display("INFO cycle %0d: configuration applies at slot boundary %0d", first - origin_edge, boundary - origin_edge);
    end else begin
      chain_change_edge = last;
      chain_unsure_from = first;
      chain_unsure_until = last;
    end
  endfunction

  function automatic void abandon_request();
    if (capture_value.chain_head != capture_previous.chain_head || capture_value.chain_bypass != capture_previous.chain_bypass
        || capture_value.segment_id == capture_previous.segment_id)
      fail("bench: an abandoned request must differ in the segment ID alone among the chain fields");
    config_undecided = 1'b1;
    mask_unsure |= capture_value.mask ^ capture_previous.mask;
    mask_unsure_until = NEVER;
    $display("INFO cycle %0d: ring_rst_n abandons the request for segment ID %0d (in use %0d)", edge_count + 1 - origin_edge,
             capture_value.segment_id, capture_previous.segment_id);
  endfunction

  // The first segment header after the blind slot shows which configuration the clk domain applied
  function automatic void settle_config(logic [3:0] seen, int now);
    if (seen == capture_previous.segment_id) begin
      config_now.segment_id = capture_previous.segment_id;
      config_now.mask = capture_previous.mask;
      mask_pending = 1'b0;
      chain_pending = 1'b0;
      applied_none++;
      $display("INFO cycle %0d: the clk domain kept the configuration in use", now - origin_edge);
    end else begin
      applied_whole++;
      $display("INFO cycle %0d: the clk domain applied the whole new configuration", now - origin_edge);
    end
    config_undecided = 1'b0;
    mask_unsure_until = now;
  endfunction

  // Clock cycle step: monitor, drive, model

  logic [127:0] ready_sample;

  task automatic step_reset(int now);
    if (!rst_n) begin
      if (!reset_low) begin
        reset_low = 1'b1;
        model_reset(now);
      end
      live_from = NEVER;

      // Clear the configuration in use while both domains are in reset
      if (reset_keeps_config && !ring_rst_n)
        config_now = '0;
    end else if (reset_low) begin
      reset_low = 1'b0;
      reset_rise_edge = now;
      live_from = now + RESET_CYCLES;

      // Keep the configuration in use when the reload has nothing else to give
      if (reset_keeps_config && (!hold_loaded || same_in_use(hold_config, config_now)))
        $display("INFO cycle %0d: rst_n rises, the configuration in use is kept", now - origin_edge);
      else begin
        reload_pending = 1'b1;
        reload_edge = now + RELOAD_CYCLES;
        mask_unsure |= hold_config.mask;
        mask_unsure_until = now + RELOAD_CYCLES;
        if (hold_config.chain_bypass || hold_config.chain_head) begin
          chain_unsure_from = now;
          chain_unsure_until = now + RELOAD_CYCLES;
        end
        if (hold_config.chain_head) begin
          ts_known = 1'b1;
          ts_next_pending = 1'b0;
          ts_edge = now + RESET_CYCLES;
          ts_value = 0;
          accept_from = now + RELOAD_CYCLES;
        end
      end
    end
  endtask

  task automatic commit_state(int now);
    if (ts_next_pending && now >= ts_next_edge) begin
      ts_edge = ts_next_edge;
      ts_value = ts_next_value;
      ts_next_pending = 1'b0;
    end
    if (mask_pending && now >= mask_change_edge) begin
      config_now.mask = mask_next;
      mask_pending = 1'b0;
    end
    if (chain_pending && now >= chain_change_edge) begin
      config_now.chain_head = chain_next.chain_head;
      config_now.chain_bypass = chain_next.chain_bypass;
      config_now.segment_id = chain_next.segment_id;
      chain_pending = 1'b0;
    end
    if (now > mask_unsure_until)
      mask_unsure = '0;
  endtask

  task automatic monitor_chain(int now);
    expected_t item;
    bit has;
    bit blind;
    has = expected_out.exists(now);
    if (has) begin
      item = expected_out[now];
      expected_out.delete(now);
    end
    if (!checking)
      return;

    // Check the bypass copy and the idle value
    if (byp_out_valid !== chain_out_valid || byp_out_type !== chain_out_type || byp_out_data !== chain_out_data)
      fail($sformatf("byp_out (%b %s) differs from chain_out (%b %s)", byp_out_valid, word_text(byp_out_type, byp_out_data),
                     chain_out_valid, word_text(chain_out_type, chain_out_data)));
    if (!chain_out_valid && (chain_out_type !== 4'h0 || chain_out_data !== 32'h0))
      fail($sformatf("chain_out carries %s while valid is low", word_text(chain_out_type, chain_out_data)));

    // Check that no hit of a masked group leaves
    if (chain_out_valid)
      foreach (discarded_words[index])
        if ({chain_out_type, chain_out_data} === discarded_words[index])
          fail($sformatf("hit word %h of masked group %0d left on chain_out", chain_out_data,
                         32 * (chain_out_type - 4) + chain_out_data[31:27]));

    // Measure latency from the inputs
    if (chain_out_valid)
      measure_latency(now);

    // Measure saturated slots
    if (chain_out_valid && chain_out_type == FRAME_HEADER) begin
      if (measure_slot_start != NEVER) begin
        measure_slots++;
        measure_words += measure_slot_words;
        if (measure_slot_words == SLOT)
          measure_full_slots++;
        else
          $display("INFO slot at cycle %0d carried %0d words", measure_slot_start - origin_edge, measure_slot_words);
        measure_slot_start = NEVER;
      end
      if (measure_on) begin
        int frame;
        frame = chain_out_data[15:0];
        if (((frame - measure_first_frame) & 16'hffff) <= ((measure_last_frame - measure_first_frame) & 16'hffff)) begin
          measure_slot_start = now;
          measure_slot_words = 0;
        end
      end
    end
    if (measure_slot_start != NEVER && now < measure_slot_start + SLOT && chain_out_valid)
      measure_slot_words++;
    if (measure_slot_start != NEVER && now == measure_slot_start + SLOT - 1) begin
      measure_slots++;
      measure_words += measure_slot_words;
      if (measure_slot_words == SLOT)
        measure_full_slots++;
      else
        $display("INFO slot at cycle %0d carried %0d words", measure_slot_start - origin_edge, measure_slot_words);
      measure_slot_start = NEVER;
    end

    if (!use_model)
      return;
    blind = is_blind(now);
    if (blind) begin
      if (has && item.kind == EXPECT_TRAILER)
        void'(retire_trailer(item, now));
      return;
    end
    if (!has) begin
      if (chain_out_valid)
        fail($sformatf("unexpected word on chain_out: %s", word_text(chain_out_type, chain_out_data)));
      return;
    end
    if (!chain_out_valid) begin
      if (item.kind == EXPECT_HIT)
        fail($sformatf("missing hit word of frame %0d quadrant %0d", item.frame, item.quadrant));
      else if (item.kind == EXPECT_TRAILER) begin
        fail($sformatf("missing trailer of frame %0d", item.frame));
        void'(retire_trailer(item, now));
      end else
        fail($sformatf("missing word %s", word_text(item.word_type, item.data)));
      return;
    end
    if (config_undecided && item.local_word && chain_out_type === SEGMENT_HEADER) begin
      settle_config(chain_out_data[27:24], now);
      item.data[27:24] = config_now.segment_id;
    end
    case (item.kind)
      EXPECT_WORD: begin
        if (chain_out_type !== item.word_type || chain_out_data !== item.data)
          fail($sformatf("chain_out %s, expected %s", word_text(chain_out_type, chain_out_data), word_text(item.word_type, item.data)));
      end
      EXPECT_HIT: check_hit(item);
      EXPECT_TRAILER: check_trailer(item, now);
      default: fail("bench: unknown expectation");
    endcase
  endtask

  task automatic check_hit(expected_t item);
    int slot;
    hit_entry next;
    slot = bin_slot(item.quadrant, item.frame);
    if (chain_out_type !== item.word_type) begin
      fail($sformatf("chain_out %s, expected a hit word of quadrant %0d, frame %0d", word_text(chain_out_type, chain_out_data),
                     item.quadrant, item.frame));
      return;
    end
    if (bin_words[slot].items.size() == 0) begin
      fail($sformatf("hit word %h of quadrant %0d is not a word of frame %0d", chain_out_data, item.quadrant, item.frame));
      return;
    end

    // Words leave in the order in which the bin writer wrote them
    next = bin_words[slot].items.pop_front();
    if (next.word() !== chain_out_data)
      fail($sformatf("hit word %h of quadrant %0d frame %0d, expected %h (next in write order)", chain_out_data, item.quadrant, item.frame,
                     next.word()));
    else begin
      words_delivered++;
      if (frame_delivered.exists(item.frame))
        frame_delivered[item.frame]++;
      if (next.group / 32 == burst_quadrant && next.first_cycle >= burst_from && next.first_cycle <= burst_to)
        burst_delivered += next.hits;
    end
  endtask

  // A trailer takes every drop due by its cycle, and its bin is emptied for frame F+8
  function automatic int retire_trailer(expected_t item, int now);
    int taken;
    taken = take_drops(now);
    void'(empty_bin(item.list_frame));
    block_active = 1'b0;
    return taken;
  endfunction

  task automatic check_trailer(expected_t item, int now);
    int counted;
    int due;
    if (chain_out_type !== TRAILER || chain_out_data[15:0] !== item.frame) begin
      fail($sformatf("chain_out %s, expected the trailer of frame %0d", word_text(chain_out_type, chain_out_data), item.frame));
      void'(retire_trailer(item, now));
      return;
    end
    counted = chain_out_data[31:16];
    due = saturate(item.floor_count + retire_trailer(item, now));
    if (counted != due)
      fail($sformatf("trailer of frame %0d counts %0d dropped words, expected %0d, of which %0d became due in this cycle or the one before",
                     item.frame, counted, due, drops_just_due));
    trailers_checked++;
    frame_counted[item.list_frame] = counted - item.upstream_count;
    $display("INFO cycle %0d: trailer of frame %0d at fine time %0d, %0d of %0d hit words sent, count %0d (upstream %0d)",
             now - origin_edge, item.frame, fine_at(now), frame_delivered.exists(item.list_frame) ? frame_delivered[item.list_frame] : 0,
             frame_expected.exists(item.list_frame) ? frame_expected[item.list_frame] : 0, counted, item.upstream_count);
  endtask

  // An upstream word that entered before the trailer and may still be passing
  function automatic bit passed_before(logic [35:0] word, int which, int earlier);
    for (int index = 0; index < 16; index++) begin
      if (which == 0 && chain_history_word[index] === word && chain_history_edge[index] < earlier && earlier - chain_history_edge[index] <= 8)
        return 1'b1;
      if (which == 1 && bypass_history_word[index] === word && bypass_history_edge[index] < earlier && earlier - bypass_history_edge[index] <= 8)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic measure_latency(int now);
    logic [35:0] word;
    config_t active;
    int which;
    word = {chain_out_type, chain_out_data};
    active = config_at(now);
    which = active.chain_bypass ? 1 : 0;
    if (active.chain_head || is_blind(now))
      return;

    // Match the most recent upstream word with this value; local words may repeat upstream values
    if (chain_out_type != SEGMENT_HEADER && chain_out_type != TRAILER) begin
      int latency;
      latency = 1000;
      for (int index = 0; index < 16; index++) begin
        if (which == 0 && chain_history_word[index] === word && now > chain_history_edge[index] && now - chain_history_edge[index] < latency)
          latency = now - chain_history_edge[index];
        if (which == 1 && bypass_history_word[index] === word && now > bypass_history_edge[index] && now - bypass_history_edge[index] < latency)
          latency = now - bypass_history_edge[index];
      end
      if (latency <= 8) begin
        record_latency(which, latency, 1'b0);
        if (latency != (which == 1 ? BYPASS_LATENCY : CHAIN_LATENCY))
          $display("INFO cycle %0d: %s left %0d cycles after it entered", now - origin_edge, word_text(word[35:32], word[31:0]), latency);
      end
    end

    // Time the first local word after an upstream trailer
    if ((chain_out_type == SEGMENT_HEADER || chain_out_type == TRAILER) && !last_trailer_used && now > last_trailer_in_edge
        && now - last_trailer_in_edge <= 8 && !passed_before(word, which, last_trailer_in_edge)) begin
      if (last_trailer_in_bypass == active.chain_bypass)
        record_latency(which, now - last_trailer_in_edge, 1'b1);
      last_trailer_used = 1'b1;
    end
  endtask

  task automatic monitor_ready(int now);
    config_t active;
    ready_sample = col_ready;
    if (!checking || !use_model)
      return;
    if (!clk_live(now)) begin
      if (col_ready !== '0)
        fail($sformatf("col_ready is %h during reset", col_ready));
      return;
    end

    // While the reloaded chain fields land, only a chain head may accept
    if (now >= chain_unsure_from && now <= chain_unsure_until) begin
      bit head_possible;
      head_possible = config_at(now).chain_head || (chain_pending && chain_next.chain_head) || (reload_pending && hold_config.chain_head);
      if (!locked && !head_possible && col_ready !== '0)
        fail($sformatf("col_ready is %h before the timebase is set", col_ready));
      return;
    end
    if (now < accept_from) begin
      if (col_ready !== '0 && !config_at(now).chain_head)
        fail($sformatf("col_ready is %h before the timebase is set", col_ready));
      return;
    end
    active = config_at(now);
    for (int group = 0; group < 128; group++) begin
      bit should;
      int held;
      if (mask_unsure[group] && now <= mask_unsure_until)
        continue;
      held = group_fifo[group].items.size();
      should = active.mask[group] || held < FIFO_DEPTH;
      if (col_ready[group] !== should)
        fail($sformatf("col_ready[%0d] is %b with %0d entries queued%s", group, col_ready[group], held,
                       active.mask[group] ? " on a masked group" : ""));
    end
  endtask

  // Drive one chain input from its schedule, or idle
  task automatic drive_chain(int now);
    logic [35:0] word;
    if (chain_schedule.exists(now)) begin
      word = chain_schedule[now];
      chain_schedule.delete(now);
      chain_in_valid = 1'b1;
      {chain_in_type, chain_in_data} = word;
    end else if (chain_junk && ($urandom % 2) == 0) begin
      chain_in_valid = 1'b1;
      {chain_in_type, chain_in_data} = junk_word();
    end else if (chain_dead) begin
      chain_in_valid = 1'b0;
      {chain_in_type, chain_in_data} = '0;
    end else begin
      chain_in_valid = 1'b0;
      {chain_in_type, chain_in_data} = {$urandom, $urandom};
    end
    if (bypass_schedule.exists(now)) begin
      word = bypass_schedule[now];
      bypass_schedule.delete(now);
      byp_in_valid = 1'b1;
      {byp_in_type, byp_in_data} = word;
    end else if (bypass_junk && ($urandom % 2) == 0) begin
      byp_in_valid = 1'b1;
      {byp_in_type, byp_in_data} = junk_word();
    end else if (bypass_dead) begin
      byp_in_valid = 1'b0;
      {byp_in_type, byp_in_data} = '0;
    end else begin
      byp_in_valid = 1'b0;
      {byp_in_type, byp_in_data} = {$urandom, $urandom};
    end
    if (chain_in_valid) begin
      chain_history_word[chain_history_next] = {chain_in_type, chain_in_data};
      chain_history_edge[chain_history_next] = now;
      chain_history_next = (chain_history_next + 1) % 16;
    end
    if (byp_in_valid) begin
      bypass_history_word[bypass_history_next] = {byp_in_type, byp_in_data};
      bypass_history_edge[bypass_history_next] = now;
      bypass_history_next = (bypass_history_next + 1) % 16;
    end
  endtask

  function automatic logic [35:0] junk_word();
    logic [3:0] word_type;
    word_type = 4'h4 + ($urandom % 4);
    if (($urandom % 8) == 0)
      word_type = 4'h2;
    if (($urandom % 8) == 0)
      word_type = 4'h9;
    return {word_type, 32'($urandom)};
  endfunction

  // Drive the column groups and record what is accepted
  task automatic drive_hits(int now);
    logic [127:0] valid;
    logic [127:0] refill_offer;
    logic [1791:0] address;
    int offered_address[128];
    valid = '0;
    for (int index = 0; index < 56; index++)
      address[32 * index +: 32] = $urandom;
    if (offers.exists(now)) begin
      offer_list list;
      list = offers[now];
      foreach (list.group[index]) begin
        int group;
        group = list.group[index];
        valid[group] = 1'b1;
        address[14 * group +: 14] = list.address[index];
        offered_address[group] = list.address[index];
      end
      offers.delete(now);
    end
    if (traffic_on)
      for (int quadrant = 0; quadrant < 4; quadrant++)
        if (($urandom % 256) < traffic_rate[quadrant]) begin
          int group;
          logic [13:0] value;
          group = 32 * quadrant + ($urandom % 32);
          if (!valid[group] && !traffic_exclude[group] && !(mask_unsure[group] && now <= mask_unsure_until + 2)) begin
            value = $urandom;
            if (($urandom % 100) < traffic_cluster) begin
              value = last_address[group];
              value[10] = $urandom;
              value[1:0] = $urandom;
            end
            valid[group] = 1'b1;
            address[14 * group +: 14] = value;
            offered_address[group] = value;
          end
        end

    // Offer a hit on every group that is kept full, whether it is ready or not
    refill_offer = '0;
    for (int group = 0; group < 128; group++)
      if ((refill_left[group] > 0 || refill_pack[group]) && now >= refill_from[group] && !valid[group]) begin
        logic [13:0] value;
        if (refill_pack[group]) begin
          value = refill_pack_address[group];
          value[1:0] = ~value[1:0];
          refill_pack[group] = 1'b0;
        end else if (!refill_keep_room[group] || group_fifo[group].items.size() < FIFO_DEPTH - 1) begin
          value = fresh_address(refill_serial);
          refill_serial++;
          refill_offer[group] = 1'b1;
        end else
          continue;
        valid[group] = 1'b1;
        address[14 * group +: 14] = value;
        offered_address[group] = value;
      end
    col_valid = valid;
    col_addr = address;
    last_offered = valid;
    last_accepted = valid & ready_sample;
    for (int group = 0; group < 128; group++)
      if (valid[group]) begin
        hits_offered++;
        last_address[group] = offered_address[group];
        if (ready_sample[group] === 1'b1) begin
          if (use_model)
            accept_hit(group, offered_address[group], now);
          if (refill_offer[group]) begin
            refill_left[group]--;
            refill_pack[group] = refill_keep_room[group];
            refill_pack_address[group] = offered_address[group];
          end
        end else
          hits_refused++;
      end
  endtask

  // Take the input words into the model
  task automatic model_step(int now);
    config_t active;
    logic valid;
    logic [3:0] word_type;
    logic [31:0] data;
    int latency;
    int out_edge;
    if (!use_model)
      return;
    if (reload_pending && now >= reload_edge) begin
      reload_pending = 1'b0;
      capture_config(hold_config, now, now);
    end
    if (!clk_live(now))
      return;
    active = config_at(now);
    if (active.chain_head) begin
      if (head_checking && now + 2 >= head_check_from && fine_at(now + 2) == 0)
        head_event(now + 2);
      return;
    end
    if (active.chain_bypass) begin
      valid = byp_in_valid;
      word_type = byp_in_type;
      data = byp_in_data;
      latency = BYPASS_LATENCY;
    end else begin
      valid = chain_in_valid;
      word_type = chain_in_type;
      data = chain_in_data;
      latency = CHAIN_LATENCY;
    end
    if (!valid)
      return;
    if (now >= chain_unsure_from && now <= chain_unsure_until && (word_type == FRAME_HEADER || locked))
      fail("bench: chain word while the chain configuration changes");
    out_edge = now + latency;
    if (word_type == FRAME_HEADER)
      header_event(data, out_edge);
    else if (!locked)
      return;
    else if (word_type == TRAILER) begin
      if (awaiting) begin
        last_trailer_in_edge = now;
        last_trailer_in_bypass = active.chain_bypass;
        last_trailer_used = 1'b0;
      end
      trailer_event(data, out_edge);
    end else
      pass_event(word_type, data, out_edge);
  endtask

  // Generate upstream frames ahead of time
  task automatic upstream_step(int now);
    int lead;
    lead = 8;
    if (override_delay.exists(up_next_frame) && override_delay[up_next_frame] < 0)
      lead -= override_delay[up_next_frame];
    if (!up_enable || now != up_next_edge - lead)
      return;
    generate_frame(up_next_edge, up_next_frame);
  endtask

  function automatic logic [35:0] upstream_word();
    int choice;
    logic [31:0] data;
    choice = $urandom % 16;
    data = $urandom;
    if (choice < 2)
      return {SEGMENT_HEADER, 4'b0, 4'($urandom), 14'b0, 10'($urandom % 64)};
    if (choice == 2)
      return {4'h3, data};
    if (choice == 3)
      return {4'h0 + 4'(8 + ($urandom % 7)), data};
    return {4'h4 + 4'(choice % 4), data};
  endfunction

  function automatic void put_word(int path, int at, logic [35:0] word);
    if (path == PATH_BYPASS)
      bypass_schedule[at - 2] = word;
    else
      chain_schedule[at] = word;
  endfunction

  function automatic void generate_frame(int at, int frame);
    int words;
    int trailer_at;
    int count;
    int path;
    int offset;
    int number;
    logic [15:0] upper;
    if (override_jump.exists(frame)) begin
      number = override_jump[frame];
      override_jump.delete(frame);
    end else
      number = frame;
    if (override_delay.exists(number))
      at += override_delay[number];

    // Send the header once more, with the frame, after some words
    if (override_repeat.exists(number)) begin
      path = override_path.exists(number) ? override_path[number] : up_path;
      put_word(path, at, {FRAME_HEADER, 16'($urandom), number[15:0]});
      for (int index = 1; index < override_repeat[number] / 2; index++)
        put_word(path, at + index, upstream_word());
      at += override_repeat[number];
    end
    up_next_edge = at + SLOT;
    up_next_frame = (number + 1) & 16'hffff;
    if (override_skip.exists(number))
      return;
    path = override_path.exists(number) ? override_path[number] : up_path;
    words = override_words.exists(number) ? override_words[number] : up_words_min + ($urandom % (up_words_max - up_words_min + 1));
    count = override_count.exists(number) ? override_count[number] : $urandom % (up_count_max + 1);
    upper = $urandom;
    put_word(path, at, {FRAME_HEADER, upper, number[15:0]});
    offset = 1;
    for (int index = 0; index < words; index++) begin
      if (up_gaps && ($urandom % 4) == 0)
        offset++;
      put_word(path, at + offset, upstream_word());
      offset++;
    end
    trailer_at = override_trailer_at.exists(number) ? override_trailer_at[number] : offset;
    if (trailer_at < offset)
      $display("ERROR bench: trailer of frame %0d placed among its words", number);
    if (!override_no_trailer.exists(number)) begin
      int trailer_frame;
      trailer_frame = override_trailer_frame.exists(number) ? override_trailer_frame[number] : number;
      put_word(path, at + trailer_at, {TRAILER, count[15:0], trailer_frame[15:0]});
    end
    if (override_stray.exists(number))
      put_word(path, at + trailer_at + override_stray[number], {4'h3, 32'($urandom)});
    if (override_extra_trailer.exists(number))
      put_word(path, at + trailer_at + override_extra_trailer[number], {TRAILER, 16'($urandom), 16'($urandom)});
  endfunction

  always @(negedge clk) begin
    if (started) begin
      step_edge = edge_count + 1;
      step_reset(step_edge);
      commit_state(step_edge);
      monitor_chain(step_edge);
      monitor_ready(step_edge);
      if (use_model && clk_live(step_edge)) begin
        process_bins(step_edge);
        arbitrate(step_edge);
      end
      upstream_step(step_edge);
      drive_chain(step_edge);
      drive_hits(step_edge);
      model_step(step_edge);
      if (model_file_run)
        model_file_step(step_edge);
      -> step_done;
    end
  end

  // Ring cycle step

  logic [7:0]    stage_model[STAGES];
  config_t       hold_config = '0;
  bit            hold_loaded = 1'b0;
  ring_command_t ring_queue[$];
  bit            ring_reset_low = 1'b1;
  int            ring_live_from = NEVER;
  bit            ring_checking = 1'b0;
  logic          expect_shift = 1'b0;
  logic          expect_update = 1'b0;
  logic [7:0]    expect_data = '0;
  logic          expect_select = 1'b0;
  logic          hold_bypass_before = 1'b0;
  int            request_open_edge = -NEVER;
  bit            clk_reset_seen = 1'b1;
  int            clk_reset_change_ring = 0;
  int            ring_updates_taken = 0;
  int            ring_updates_ignored = 0;
  logic [7:0]    ring_out_seen[$];
  bit            ring_record = 1'b0;
  bit            ring_direct_junk = 1'b0;
  bit            ring_bypass_junk = 1'b0;
  bit            ring_select_drive = 1'b0;
  logic [7:0]    last_reserved = '0;
  int            ring_queue_from = 0;

  function automatic config_t config_of_stages();
    config_t value;
    value.chain_head = stage_model[17][0];
    value.chain_bypass = stage_model[17][1];
    value.bypass_next = stage_model[17][2];
    value.segment_id = stage_model[16][3:0];
    for (int index = 0; index < 16; index++)
      value.mask[8 * index +: 8] = stage_model[15 - index];
    return value;
  endfunction

  function automatic logic [7:0] config_byte(config_t value, int index, logic [7:0] reserved);
    if (index == 0)
      return {reserved[7:3], value.bypass_next, value.chain_bypass, value.chain_head};
    if (index == 1)
      return {reserved[7:4], value.segment_id};
    return value.mask[8 * (index - 2) +: 8];
  endfunction

  // Configuration captured from a request seen at this ring edge
  function automatic void request_to_clk(config_t value);
    int first;
    int last;
    first = edge_count + 1;
    last = edge_count + 5 + MASK_CYCLES + 2;
    capture_config(value, first, last);
  endfunction

  task automatic ring_step(int now);
    ring_command_t command;
    logic shift;
    logic update;
    logic [7:0] data;
    bit live;

    // Apply the ring reset
    if (!ring_rst_n) begin
      if (!ring_reset_low) begin
        ring_reset_low = 1'b1;
        if (now - request_open_edge <= REQUEST_RING_CYCLES)
          abandon_request();
        request_open_edge = -NEVER;
      end
      ring_live_from = NEVER;
      expect_shift = 1'b0;
      expect_update = 1'b0;
      expect_data = '0;
      expect_select = 1'b0;
      for (int index = 0; index < STAGES; index++)
        stage_model[index] = '0;
      hold_config = '0;
      hold_loaded = 1'b0;
      hold_bypass_before = 1'b0;
    end else if (ring_reset_low) begin
      ring_reset_low = 1'b0;
      ring_live_from = now + RESET_CYCLES;
    end

    // Follow the clk reset as the ring domain sees it
    if (reset_low != clk_reset_seen) begin
      clk_reset_seen = reset_low;
      clk_reset_change_ring = now;
    end

    // Check the outputs
    if (ring_checking) begin
      if (ring_out_shift !== expect_shift || ring_out_update !== expect_update || ring_out_data !== expect_data)
        fail($sformatf("ring_out shift %b update %b data %h, expected %b %b %h", ring_out_shift, ring_out_update, ring_out_data,
                       expect_shift, expect_update, expect_data));
      if (ring_byp_out_shift !== ring_out_shift || ring_byp_out_update !== ring_out_update || ring_byp_out_data !== ring_out_data)
        fail("ring_byp_out differs from ring_out");
      if (ring_byp_out_select !== expect_select)
        fail($sformatf("ring_byp_out_select is %b, expected %b", ring_byp_out_select, expect_select));
    end
    if (ring_record && ring_out_shift === 1'b1)
      ring_out_seen.push_back(ring_out_data);

    // Drive the inputs
    command = '0;
    if (ring_queue.size() > 0) begin
      command = ring_queue[0];
      if (now < ring_queue_from || now < ring_live_from || !ring_rst_n || command.update && !command.forced && !update_allowed(now, command.mid_slot))
        command = '0;
      else
        void'(ring_queue.pop_front());
    end
    ring_byp_in_select = ring_select_drive;
    if (command.bypass_path) begin
      ring_byp_in_shift = command.shift;
      ring_byp_in_update = command.update;
      ring_byp_in_data = command.data;
      ring_in_shift = ring_direct_junk ? 1'($urandom) : 1'b0;
      ring_in_update = ring_direct_junk ? 1'($urandom % 4 == 0) : 1'b0;
      ring_in_data = ring_direct_junk ? 8'($urandom) : 8'h0;
    end else begin
      ring_in_shift = command.shift;
      ring_in_update = command.update;
      ring_in_data = command.data;
      ring_byp_in_shift = ring_bypass_junk ? 1'($urandom) : 1'b0;
      ring_byp_in_update = ring_bypass_junk ? 1'($urandom % 4 == 0) : 1'b0;
      ring_byp_in_data = ring_bypass_junk ? 8'($urandom) : 8'h0;
    end
    if (command.bypass_path != ring_select_drive && (command.shift || command.update))
      $display("INFO ring command on the unselected path, to be ignored");

    // Drive a command in the last ring cycle of a reset, which must be ignored
    if (ring_rst_n && now == ring_live_from - 1) begin
      ring_in_shift = 1'b1;
      ring_in_update = 1'b1;
      ring_in_data = 8'h5a;
      ring_byp_in_shift = 1'b1;
      ring_byp_in_update = 1'b1;
      ring_byp_in_data = 8'ha5;
    end

    // Model the stages
    live = ring_rst_n && now >= ring_live_from;
    if (!live) begin
      expect_shift = 1'b0;
      expect_update = 1'b0;
      expect_data = '0;
      expect_select = 1'b0;
    end else begin
      shift = ring_select_drive ? ring_byp_in_shift : ring_in_shift;
      update = ring_select_drive ? ring_byp_in_update : ring_in_update;
      data = ring_select_drive ? ring_byp_in_data : ring_in_data;
      expect_shift = shift;
      expect_update = update;
      expect_data = stage_model[17];
      expect_select = hold_bypass_before;
      if (update)
        ring_update_event(now);
      if (shift) begin
        for (int index = STAGES - 1; index > 0; index--)
          stage_model[index] = stage_model[index - 1];
        stage_model[0] = data;
      end
      hold_bypass_before = hold_config.bypass_next;
    end
    if (!ring_rst_n)
      expect_select = 1'b0;
  endtask

  function automatic bit update_allowed(int now, bit mid_slot);
    if (now - request_open_edge <= REQUEST_RING_CYCLES)
      return 1'b0;
    if (!clk_reset_seen && now - clk_reset_change_ring <= RELOAD_RING_CYCLES)
      return 1'b0;
    if (now - clk_reset_change_ring <= 3)
      return 1'b0;
    if (mid_slot && (locked || config_now.chain_head)) begin
      int fine;
      fine = fine_at(edge_count + 1);
      if (fine < 8 || fine > 200)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void ring_update_event(int now);
    if (now - request_open_edge <= 2) begin
      ring_updates_ignored++;
      return;
    end
    if (now - request_open_edge <= REQUEST_RING_CYCLES) begin
      fail("bench: ring update while the request state is unknown");
      return;
    end
    if (now - clk_reset_change_ring <= 3) begin
      fail("bench: ring update while the clk reset changes");
      return;
    end
    hold_config = config_of_stages();
    hold_loaded = 1'b1;
    ring_updates_taken++;
    if (clk_reset_seen)
      return;
    request_open_edge = now;
    request_to_clk(hold_config);
  endfunction

  always @(negedge ring_clk) begin
    if (started) begin
      ring_step_edge = ring_edge_count + 1;
      ring_step(ring_step_edge);
      -> ring_step_done;
    end
  end

  // Model file run

  task automatic model_file_step(int now);
    int cycle;
    cycle = now - origin_edge;
    if (!rst_n || cycle < 0)
      return;

    // Compare the output of this cycle
    if (cycle < model_end_cycle) begin
      bit listed;
      listed = expected_index < expected_words.size() && expected_words[expected_index][63:40] == 24'(cycle);
      if (listed) begin
        logic [63:0] word;
        word = expected_words[expected_index];
        expected_index++;
        model_compared++;
        if (chain_out_valid !== 1'b1 || chain_out_type !== word[35:32] || chain_out_data !== word[31:0])
          fail($sformatf("chain_out %b %s, model expects %s", chain_out_valid, word_text(chain_out_type, chain_out_data),
                         word_text(word[35:32], word[31:0])));
      end else if (chain_out_valid !== 1'b0)
        fail($sformatf("chain_out %s, model expects no word", word_text(chain_out_type, chain_out_data)));
    end

    // Drive the stimulus of this cycle
    col_valid = '0;
    chain_in_valid = 1'b0;
    {chain_in_type, chain_in_data} = '0;
    byp_in_valid = 1'b0;
    {byp_in_type, byp_in_data} = '0;
    while (stimulus_index < stimulus_words.size() && stimulus_words[stimulus_index][95:72] == 24'(cycle)) begin
      logic [95:0] word;
      int index;
      word = stimulus_words[stimulus_index];
      stimulus_index++;
      index = word[63:56];
      case (word[71:64])
        8'h01: begin
          col_valid[index] = 1'b1;
          col_addr[14 * index +: 14] = word[13:0];
        end
        8'h02: begin
          chain_in_valid = 1'b1;
          {chain_in_type, chain_in_data} = word[35:0];
        end
        8'h03: begin
          byp_in_valid = 1'b1;
          {byp_in_type, byp_in_data} = word[35:0];
        end
        8'hff: ;
        default: fail($sformatf("model stimulus has an unknown kind %h", word[71:64]));
      endcase
    end
  endtask

  function automatic bit read_model_files();
    int file;
    string line;
    logic [95:0] stimulus;
    logic [63:0] expected;
    file = $fopen("tests/cases/model_stimulus.hex", "r");
    if (file == 0) begin
      fail("tests/cases/model_stimulus.hex is missing: generate it with the reference model");
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//" || line.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%h", stimulus) == 1)
        stimulus_words.push_back(stimulus);
    end
    $fclose(file);
    file = $fopen("tests/cases/model_expected.hex", "r");
    if (file == 0) begin
      fail("tests/cases/model_expected.hex is missing: generate it with the reference model");
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//" || line.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%h", expected) == 1)
        expected_words.push_back(expected);
    end
    $fclose(file);
    if (stimulus_words.size() == 0 || stimulus_words[$][71:64] != 8'hff) begin
      fail("model stimulus does not end with a word of kind FF");
      return 1'b0;
    end
    if (expected_words.size() == 0 || expected_words[$] != 64'hffff_ffff_ffff_ffff) begin
      fail("model expectation does not end with all ones");
      return 1'b0;
    end
    void'(expected_words.pop_back());
    model_end_cycle = stimulus_words[$][95:72];
    $display("INFO model files: %0d stimulus words, %0d expected words, %0d cycles", stimulus_words.size(), expected_words.size(),
             model_end_cycle);
    return 1'b1;
  endfunction

  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_until(int at);
    while (step_edge < at)
      @(step_done);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_step_done);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = 1'b1;
    #(RING_START_NS + 25.0);
    ring_rst_n = 1'b1;

    // Check the clk-domain outputs from the third edge of the reset
    wait_until(4);
    checking = 1'b1;
    wait_until(8);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    origin_edge = 9;
    @(step_done);
    ring_checking = 1'b1;
  endtask

  // Assert rst_n from the next cycle for a number of cycles
  task automatic pulse_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic start_upstream(int at, int frame, int path);
    up_enable = 1'b1;
    up_next_edge = at;
    up_next_frame = frame;
    up_path = path;
  endtask

  task automatic offer(int at, int group, logic [13:0] address);
    if (!offers.exists(at))
      offers[at] = new;
    offers[at].group.push_back(group);
    offers[at].address.push_back(address);
  endtask

  // Address in a window that no other hit of the bench uses
  function automatic logic [13:0] fresh_address(int serial);
    logic [13:0] address;
    address[13:11] = serial[2:0];
    address[9:2] = serial[10:3];
    address[10] = serial[11];
    address[1:0] = serial[13:12];
    return address;
  endfunction

  // Hit word of a lone hit taken in cycle at
  function automatic logic [35:0] hit_word_at(int group, logic [13:0] address, int at);
    logic [31:0] data;
    data[31:27] = 5'(group % 32);
    data[26:24] = address[13:11];
    data[23:16] = address[9:2];
    data[15:8] = 8'(fine_at(at));
    data[7:0] = 8'(1 << (4 * address[10] + address[1:0]));
    return {4'(4 + group / 32), data};
  endfunction

  // Check that frame header F leaves chain_out in cycle at
  task automatic expect_header_at(int at, int frame, string reason);
    wait_until(at);
    if (chain_out_valid !== 1'b1 || chain_out_type !== FRAME_HEADER || chain_out_data[15:0] !== 16'(frame))
      fail($sformatf("chain_out %b %s in cycle %0d, expected header %0d %s", chain_out_valid, word_text(chain_out_type, chain_out_data),
                     at - origin_edge, frame, reason));
    else
      $display("INFO cycle %0d: header %0d leaves chain_out %s", at - origin_edge, frame, reason);
  endtask

  task automatic ring_shift_bytes(logic [7:0] bytes[$], bit bypass_path);
    ring_command_t command;
    foreach (bytes[index]) begin
      command = '0;
      command.bypass_path = bypass_path;
      command.shift = 1'b1;
      command.data = bytes[index];
      ring_queue.push_back(command);
    end
  endtask

  task automatic ring_update(bit bypass_path, bit mid_slot);
    ring_command_t command;
    command = '0;
    command.bypass_path = bypass_path;
    command.update = 1'b1;
    command.mid_slot = mid_slot;
    ring_queue.push_back(command);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0)
      @(ring_step_done);
    @(ring_step_done);
  endtask

  // Shift a whole configuration and update
  task automatic ring_write(config_t value, bit bypass_path, bit mid_slot);
    logic [7:0] bytes[$];
    logic [7:0] reserved;
    reserved = $urandom;
    last_reserved = reserved;
    for (int index = 0; index < STAGES; index++)
      bytes.push_back(config_byte(value, index, reserved));
    ring_shift_bytes(bytes, bypass_path);
    ring_update(bypass_path, mid_slot);
    ring_drain();
  endtask

  function automatic config_t make_config(int segment_id, bit head, bit bypass, bit bypass_next, logic [127:0] mask);
    config_t value;
    value.mask = mask;
    value.segment_id = segment_id;
    value.bypass_next = bypass_next;
    value.chain_bypass = bypass;
    value.chain_head = head;
    return value;
  endfunction

  // Read 18 bytes back through the ring while shifting new ones in
  task automatic ring_read_back(config_t written, logic [7:0] reserved, config_t next, bit bypass_path);
    logic [7:0] bytes[$];
    ring_out_seen.delete();
    ring_record = 1'b1;
    last_reserved = $urandom;
    for (int index = 0; index < STAGES; index++)
      bytes.push_back(config_byte(next, index, last_reserved));
    ring_shift_bytes(bytes, bypass_path);
    ring_drain();
    @(ring_step_done);
    ring_record = 1'b0;
    if (ring_out_seen.size() != STAGES)
      fail($sformatf("ring read-back gave %0d bytes, expected %0d", ring_out_seen.size(), STAGES));
    else
      for (int index = 0; index < STAGES; index++) begin
        logic [7:0] want;
        want = config_byte(written, index, reserved);
        if (ring_out_seen[index] !== want)
          fail($sformatf("ring read-back byte %0d is %h, expected %h", index, ring_out_seen[index], want));
      end
  endtask

  // Results

  task automatic print_latency();
    int chain_most;
    int local_most;
    chain_most = chain_latency_most[0] > chain_latency_most[1] ? chain_latency_most[0] : chain_latency_most[1];
    local_most = local_latency_most[0] > local_latency_most[1] ? local_latency_most[0] : local_latency_most[1];
    if (chain_latency_most[0] >= 0)
      $display("INFO chain latency without bypass %0d to %0d cycles", chain_latency_least[0], chain_latency_most[0]);
    if (chain_latency_most[1] >= 0)
      $display("INFO chain latency through the bypass %0d to %0d cycles", chain_latency_least[1], chain_latency_most[1]);
    if (local_latency_most[0] >= 0)
      $display("INFO local latency without bypass %0d to %0d cycles", local_latency_least[0], local_latency_most[0]);
    if (local_latency_most[1] >= 0)
      $display("INFO local latency through the bypass %0d to %0d cycles", local_latency_least[1], local_latency_most[1]);
    if (chain_most >= 0)
      $display("FIGURE chain_latency_cycles %0d", chain_most);
    if (local_most >= 0)
      $display("FIGURE local_latency_cycles %0d", local_most);
    for (int which = 0; which < 2; which++) begin
      int want;
      want = which == 1 ? BYPASS_LATENCY : CHAIN_LATENCY;
      if (chain_latency_most[which] >= 0 && (chain_latency_most[which] != want || chain_latency_least[which] != want))
        fail($sformatf("chain latency %0d to %0d cycles, specified %0d", chain_latency_least[which], chain_latency_most[which], want));
      if (local_latency_most[which] >= 0 && (local_latency_most[which] != want || local_latency_least[which] != want))
        fail($sformatf("local latency %0d to %0d cycles, specified %0d", local_latency_least[which], local_latency_most[which], want));
    end
  endtask

  task automatic finish_run();
    int left;
    left = 0;
    for (int slot = 0; slot < 32; slot++) begin
      int behind;
      behind = (frame_at(step_edge) - bin_frame[slot] - 4) & 16'hffff;
      if (use_model && ts_known && behind >= 1 && behind < 100)
        left += bin_words[slot].items.size();
    end
    if (left > 0)
      fail($sformatf("%0d hit words of frames already read were never delivered or counted", left));
    print_latency();
    $display("INFO hits offered %0d, accepted %0d, refused %0d, discarded by masks %0d", hits_offered, hits_accepted, hits_refused,
             hits_discarded);
    $display("INFO hit words %0d, delivered %0d, trailers checked %0d, frames with local words %0d", entries_created, words_delivered,
             trailers_checked, frames_with_hits);
    $display("INFO bin writers: %0d late words, %0d in flush windows; %0d words emptied at headers, %0d as bins opened, %0d cut",
             late_words, flush_words, emptied_words, opened_words, cut_words);
    $display("INFO ring updates taken %0d, ignored %0d", ring_updates_taken, ring_updates_ignored);
    $display("FIGURE cycles %0d", step_edge - origin_edge);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // Tests


  // Wait for the lock and return the first cycle with the timebase set
  task automatic wait_lock(output int lock_edge);
    int limit;
    limit = step_edge + 3 * SLOT;
    while (!locked && step_edge < limit)
      @(step_done);
    if (!locked) begin
      fail("bench: no frame header reached the segment");
      finish_run();
    end
    lock_edge = accept_from;
  endtask

  // Offer hits in distinct windows, spread over a slot, with counts per quadrant
  task automatic offer_counts(int first, int counts[4], inout int serial);
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int index = 0; index < counts[quadrant]; index++) begin
        offer(first + 2 * index, 32 * quadrant + (index % 32), fresh_address(serial));
        serial++;
      end
  endtask

  function automatic int popcount(logic [127:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 128; index++)
      count += value[index];
    return count;
  endfunction

  function automatic logic [127:0] random_mask(int count);
    logic [127:0] value;
    value = '0;
    repeat (count) value[$urandom % 128] = 1'b1;
    return value;
  endfunction

  // Sustained traffic over saturated slots
  task automatic test_workload();
    int lock_edge;
    int first_frame;
    real gbps;
    power_up();
    ring_write(make_config(10, 0, 0, 0, '0), 0, 0);
    wait_cycles(30);
    up_words_min = 60;
    up_words_max = 120;
    up_count_max = 200;
    start_upstream(step_edge + 20, 16'hfffb, PATH_CHAIN);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge);
    wait_until(lock_edge - 1);
    traffic_rate = '{128, 128, 128, 128};
    traffic_cluster = 25;
    traffic_on = 1'b1;
    measure_first_frame = first_frame;
    measure_last_frame = (first_frame + 7) & 16'hffff;
    measure_on = 1'b1;
    wait_until(lock_edge + 8 * SLOT - 1);
    traffic_on = 1'b0;
    $display("INFO traffic stopped after 8 slots, %0d hits accepted", hits_accepted);
    wait_until(lock_edge + 12 * SLOT + 4);
    up_enable = 1'b0;
    wait_cycles(8);
    gbps = 32.0 * measure_words / (measure_slots * SLOT * period_ns);
    $display("INFO %0d slots measured, %0d full, %0d words", measure_slots, measure_full_slots, measure_words);
    $display("FIGURE chain_gbps %0.4f", gbps);
    if (measure_slots != 8)
      fail($sformatf("measured %0d saturated slots, expected 8", measure_slots));
    if (gbps < 2.4)
      fail($sformatf("chain carries %0.4f Gb/s over saturated slots, specified 2.4", gbps));
  endtask

  // Burst of FIFO_DEPTH hits in distinct windows on every group of a quadrant
  task automatic burst_on(int quadrants[$], int first, inout int serial, output int accepted, output int refused,
                          output logic [127:0] extra_taken);
    accepted = 0;
    refused = 0;
    for (int cycle = 0; cycle <= FIFO_DEPTH; cycle++)
      foreach (quadrants[index])
        for (int group = 0; group < 32; group++) begin
          offer(first + cycle, 32 * quadrants[index] + group, fresh_address(serial));
          serial++;
        end
    for (int cycle = 0; cycle < FIFO_DEPTH; cycle++) begin
      wait_until(first + cycle);
      accepted += popcount(last_accepted);
      refused += popcount(last_offered & ~last_accepted);
    end
    wait_until(first + FIFO_DEPTH);
    extra_taken = last_accepted;
  endtask

  task automatic check_extra(int quadrant, logic [127:0] taken);
    logic [31:0] groups;
    logic [31:0] want;
    groups = taken[32 * quadrant +: 32];
    want = (1 << (FIFO_DEPTH - 2)) - 1;
    $display("INFO quadrant %0d took the extra hit on groups %b", quadrant, groups);
    if (groups !== want)
      fail($sformatf("after the burst quadrant %0d took the extra hit on groups %b; groups 0 to %0d have popped one entry, the rest hold %0d",
                     quadrant, groups, FIFO_DEPTH - 3, FIFO_DEPTH));
  endtask

  task automatic test_burst();
    int lock_edge;
    int serial;
    int accepted;
    int refused;
    int burst_accepted;
    int burst_refused;
    int extra_accepted;
    int extra_delivered;
    int burst_counted;
    int lost;
    int frames[2];
    int queue_one[$];
    int queue_two[$];
    logic [127:0] taken;
    serial = 1;
    power_up();
    up_words_min = 10;
    up_words_max = 50;
    start_upstream(step_edge + 40, 16'h0100, PATH_CHAIN);
    wait_lock(lock_edge);

    // Burst on quadrant 2 alone
    queue_one.push_back(2);
    frames[0] = frame_at(lock_edge + SLOT + 20);
    burst_quadrant = 2;
    burst_from = lock_edge + SLOT + 20;
    burst_to = burst_from + FIFO_DEPTH - 1;
    burst_on(queue_one, burst_from, serial, burst_accepted, burst_refused, taken);
    $display("INFO burst on quadrant 2: %0d hits accepted, %0d refused", burst_accepted, burst_refused);
    check_extra(2, taken);
    extra_accepted = popcount(taken);

    // Burst on quadrants 0, 1 and 3 together
    queue_two = '{0, 1, 3};
    frames[1] = frame_at(lock_edge + 2 * SLOT + 20);
    burst_on(queue_two, lock_edge + 2 * SLOT + 20, serial, accepted, refused, taken);
    $display("INFO burst on quadrants 0, 1 and 3: %0d hits accepted, %0d refused", accepted, refused);
    check_extra(0, taken);
    check_extra(1, taken);
    check_extra(3, taken);

    // Check that every word of both burst frames is delivered or counted
    wait_until(lock_edge + 7 * SLOT + 4);
    foreach (frames[index]) begin
      int frame;
      int missing;
      frame = frames[index];
      if (!frame_expected.exists(frame) || !frame_counted.exists(frame)) begin
        fail($sformatf("burst frame %0d was never read", frame));
        continue;
      end
      missing = frame_expected[frame] - frame_delivered[frame] - frame_counted[frame];
      $display("INFO burst frame %0d: %0d words, %0d delivered, %0d counted as dropped", frame, frame_expected[frame],
               frame_delivered[frame], frame_counted[frame]);
      if (missing > 0)
        fail($sformatf("burst frame %0d loses %0d words that are neither delivered nor counted", frame, missing));
      if (missing < 0)
        fail($sformatf("burst frame %0d counts %0d more drops than words", frame, -missing));
    end

    // Count every hit of the quadrant 2 burst that is refused or never leaves on chain_out
    // The frame also holds the extra hits taken after the burst, so their share is taken out of its counts.
    if (frame_counted.exists(frames[0])) begin
      extra_delivered = frame_delivered[frames[0]] - burst_delivered;
      burst_counted = frame_counted[frames[0]] - (extra_accepted - extra_delivered);
      $display("INFO burst on quadrant 2: %0d hits accepted, %0d delivered, %0d counted as dropped, %0d refused", burst_accepted,
               burst_delivered, burst_counted, burst_refused);
      $display("INFO extra hits on quadrant 2: %0d accepted, %0d delivered", extra_accepted, extra_delivered);
    end
    lost = burst_refused + burst_accepted - burst_delivered;
    $display("FIGURE burst_lost_hits %0d", lost);
    up_enable = 1'b0;
    wait_cycles(8);
  endtask

  // Latency with and without chain bypass
  task automatic test_latency();
    int lock_edge;
    int first_frame;
    int boundary;
    power_up();
    ring_write(make_config(4, 0, 0, 0, '0), 0, 0);
    wait_cycles(30);
    up_words_min = 20;
    up_words_max = 80;
    up_gaps = 1'b1;
    bypass_junk = 1'b1;
    start_upstream(step_edge + 20, 16'h2000, PATH_CHAIN);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge) - 4;
    boundary = lock_edge + 6 * SLOT;

    // Switch to the bypass across a skipped frame
    override_skip[(first_frame + 6) & 16'hffff] = 1'b1;
    for (int index = 7; index < 12; index++)
      override_path[(first_frame + index) & 16'hffff] = PATH_BYPASS;

    traffic_rate = '{16, 16, 16, 16};
    traffic_cluster = 30;
    wait_until(lock_edge - 1);
    traffic_on = 1'b1;
    wait_until(lock_edge + 2 * SLOT - 1);
    traffic_on = 1'b0;
    wait_until(lock_edge + 3 * SLOT - 1);
    traffic_on = 1'b1;
    wait_until(lock_edge + 5 * SLOT - 1);
    traffic_on = 1'b0;
    ring_write(make_config(4, 0, 1, 0, '0), 0, 1);
    if (chain_change_edge != boundary)
      fail($sformatf("bench: bypass lands at cycle %0d, planned %0d", chain_change_edge - origin_edge, boundary - origin_edge));
    wait_until(boundary - 8);
    bypass_junk = 1'b0;
    wait_until(boundary + 4);
    chain_junk = 1'b1;
    wait_until(lock_edge + 9 * SLOT + 4);
    up_enable = 1'b0;
    wait_cycles(8);
    if (chain_latency_most[0] < 0 || chain_latency_most[1] < 0 || local_latency_most[0] < 0 || local_latency_most[1] < 0)
      fail("latency was not seen in both modes");
  endtask

  // Clusters arriving one hit per cycle at low load
  task automatic cluster_at(int first, int group, int window_serial, int pattern[$]);
    logic [13:0] address;
    address = fresh_address(window_serial);
    foreach (pattern[index]) begin
      address[10] = $urandom;
      address[1:0] = $urandom;
      offer(first + pattern[index], group, address);
    end
  endtask

  // Hits of one window in consecutive cycles, on neighbouring pixels
  task automatic pack_cluster(int first, int group, int window_serial, int position, int hits);
    logic [13:0] address;
    logic [2:0] bit_index;
    address = fresh_address(window_serial);
    for (int hit = 0; hit < hits; hit++) begin
      bit_index = 3'(position + hit);
      address[10] = bit_index[2];
      address[1:0] = bit_index[1:0];
      offer(first + hit, group, address);
    end
  endtask

  task automatic test_cluster();
    int lock_edge;
    int serial;
    int slot_first;
    int pattern[$];
    serial = 1;
    power_up();
    up_words_min = 20;
    up_words_max = 60;
    start_upstream(step_edge + 40, 16'h7ff0, PATH_CHAIN);
    wait_lock(lock_edge);
    for (int slot = 0; slot < 3; slot++) begin
      slot_first = lock_edge + slot * SLOT;

      // Two hits in consecutive cycles on an idle group
      for (int index = 0; index < 8; index++)
        cluster_at(slot_first + 4 + 24 * index, 32 * (index % 4) + 5 + slot, serial++, '{0, 1});

      // Long clusters, one hit per cycle, across the 8-cycle window
      for (int index = 0; index < 4; index++)
        cluster_at(slot_first + 10 + 40 * index, 32 * index + 11, serial++, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11});

      // Hits with gaps, the last one just inside or outside the window
      cluster_at(slot_first + 30, 20, serial++, '{0, 3, 7});
      cluster_at(slot_first + 30, 52, serial++, '{0, 2, 8});
      cluster_at(slot_first + 30, 84, serial++, '{0, 7, 8, 15, 16});

      // Another window in between, then the first window again
      cluster_at(slot_first + 60, 100, serial, '{0, 1, 4});
      cluster_at(slot_first + 62, 100, serial + 1, '{0});
      serial += 2;

      // Clusters on neighbouring groups in the same cycles
      for (int group = 64; group < 72; group++)
        cluster_at(slot_first + 120, group, serial++, '{0, 1, 2, 3});

      // A cluster across the slot boundary
      cluster_at(slot_first + SLOT - 3, 127, serial++, '{0, 1, 2, 3, 4, 5});
    end

    // Pack into every entry of every group: five clusters of two or three hits a group, 40 cycles apart,
    // eight groups a quadrant per slot
    for (int batch = 0; batch < 4; batch++) begin
      slot_first = lock_edge + (3 + batch) * SLOT;
      for (int quadrant = 0; quadrant < 4; quadrant++)
        for (int group = 8 * batch; group < 8 * batch + 8; group++)
          for (int cluster = 0; cluster < 5; cluster++)
            pack_cluster(slot_first + 10 + 40 * cluster + group % 8, 32 * quadrant + group, serial++, cluster + group, 2 + cluster % 2);
    end
    wait_until(lock_edge + 11 * SLOT);
    up_enable = 1'b0;
    wait_cycles(8);
    if (entries_created == hits_accepted - hits_discarded)
      fail("no hit was packed");
    $display("INFO %0d hits packed into %0d words", hits_accepted - hits_discarded, entries_created);
  endtask

  // Dead left neighbour: chain and ring from two segments upstream
  task automatic test_dead_neighbour();
    int lock_edge;
    int relock_edge;
    int first_frame;
    config_t first_pass;
    config_t second_pass;
    power_up();
    chain_dead = 1'b1;
    wait_ring(4);
    ring_select_drive = 1'b1;

    // Pass 1 through the ring bypass, applied at once
    first_pass = make_config(5, 0, 1, 1, random_mask(6));
    ring_write(first_pass, 1, 0);
    wait_cycles(30);
    if (!config_now.chain_bypass)
      fail("bench: bypass not in use after pass 1");
    up_words_min = 20;
    up_words_max = 60;
    start_upstream(step_edge + 20, 16'h4321, PATH_BYPASS);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge) - 4;
    wait_until(lock_edge - 1);
    traffic_rate = '{24, 24, 24, 24};
    traffic_on = 1'b1;
    wait_until(lock_edge + 2 * SLOT - 1);
    traffic_on = 1'b0;

    // Pass 2 reads pass 1 back and changes the segment ID and masks
    second_pass = make_config(6, 0, 1, 1, random_mask(6));
    ring_read_back(first_pass, last_reserved, second_pass, 1);
    ring_update(1, 1);
    ring_drain();

    // Reset the clk domain alone with chain_in silent
    wait_until(lock_edge + 5 * SLOT + 40);
    pulse_reset(40);
    wait_lock(relock_edge);
    if ((relock_edge - lock_edge) % SLOT != 0)
      fail("bench: relock off the slot grid");
    wait_until(relock_edge - 1);
    traffic_on = 1'b1;
    wait_until(relock_edge + SLOT - 1);
    traffic_on = 1'b0;
    wait_until(relock_edge + 5 * SLOT + 4);
    up_enable = 1'b0;
    wait_cycles(8);
    if (config_now.segment_id != 6 || !config_now.chain_bypass)
      fail("bench: configuration after the reset is not pass 2");
  endtask

  // Pulse ring_rst_n; ring commands start in the first ring cycle after it
  task automatic ring_reset_pulse();
    @(ring_step_done);
    @(posedge ring_clk);
    #(25.0);
    ring_rst_n = 1'b0;
    repeat (3) @(ring_step_done);
    ring_queue_from = ring_step_edge + 1 + RESET_CYCLES;
    @(posedge ring_clk);
    #(25.0);
    ring_rst_n = 1'b1;
  endtask

  // Update the ring and assert ring_rst_n a while after the ring edge that samples the update
  task automatic ring_reset_in_handshake(config_t value, real delay_ns);
    logic [7:0] bytes[$];
    for (int index = 0; index < STAGES; index++)
      bytes.push_back(config_byte(value, index, 8'h00));
    ring_shift_bytes(bytes, 0);
    ring_update(0, 1);
    while (ring_queue.size() > 0)
      @(ring_step_done);
    @(posedge ring_clk);
    #(delay_ns);
    ring_rst_n = 1'b0;
    repeat (3) @(ring_step_done);
    @(posedge ring_clk);
    #(25.0);
    ring_rst_n = 1'b1;
  endtask

  // Release rst_n so that the clk domain is out of reset from cycle at
  task automatic reset_until(int at);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    wait_until(at - RESET_CYCLES - 1);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Release rst_n so that the clk domain is out of reset from cycle at
  task automatic release_until(int at);
    wait_until(at - RESET_CYCLES - 1);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic test_resets();
    int lock_edge;
    int relock_edge;
    int release_edge;
    int first_frame;
    int header_edge;
    int boundary;
    config_t first_config;
    config_t bypass_config;
    config_t during_one;
    config_t during_two;
    logic [7:0] bytes[$];
    logic [7:0] zeros[$];
    ring_command_t command;
    int serial;
    logic [13:0] packed_address;
    serial = 1;
    power_up();
    first_config = make_config(3, 0, 0, 0, random_mask(5));
    ring_write(first_config, 0, 0);
    wait_cycles(30);
    up_words_min = 20;
    up_words_max = 60;
    start_upstream(step_edge + 20, 16'h0ff8, PATH_CHAIN);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge) - 4;
    wait_until(lock_edge - 1);
    traffic_rate = '{40, 40, 40, 40};
    traffic_on = 1'b1;

    // rst_n alone mid-slot, with a header in the first cycle after it
    wait_until(lock_edge + 4 * SLOT + 100);
    header_edge = lock_edge + 5 * SLOT - CHAIN_LATENCY;
    $display("INFO rst_n alone, out of reset at cycle %0d with a header on chain_in", header_edge - origin_edge);
    reset_until(header_edge);
    wait_lock(relock_edge);
    if (relock_edge != header_edge + CHAIN_LATENCY)
      fail($sformatf("bench: relock at cycle %0d, planned %0d", relock_edge - origin_edge, header_edge + CHAIN_LATENCY - origin_edge));

    // Switch to the chain bypass across a skipped frame
    wait_until(relock_edge + 2 * SLOT);
    bypass_config = first_config;
    bypass_config.chain_bypass = 1'b1;
    bypass_config.bypass_next = 1'b1;
    boundary = relock_edge + 3 * SLOT;
    override_skip[(first_frame + 8) & 16'hffff] = 1'b1;
    for (int index = 9; index < 40; index++)
      override_path[(first_frame + index) & 16'hffff] = PATH_BYPASS;
    ring_write(bypass_config, 0, 1);
    if (chain_change_edge != boundary)
      fail($sformatf("bench: bypass lands at cycle %0d, planned %0d", chain_change_edge - origin_edge, boundary - origin_edge));
    wait_until(boundary + 4);
    chain_junk = 1'b1;

    // ring_rst_n alone mid-traffic, with a shift in the first ring cycle after it
    wait_until(boundary + SLOT + 60);
    $display("INFO ring_rst_n alone");
    @(ring_step_done);
    @(posedge ring_clk);
    #(25.0);
    ring_rst_n = 1'b0;
    repeat (3) @(ring_step_done);
    ring_queue_from = ring_step_edge + 1 + RESET_CYCLES;
    @(posedge ring_clk);
    #(25.0);
    ring_rst_n = 1'b1;
    for (int index = 0; index < STAGES; index++)
      bytes.push_back(8'($urandom));
    ring_shift_bytes(bytes, 0);
    ring_drain();
    if (ring_step_edge - ring_queue_from != STAGES)
      fail("bench: shifts after the ring reset did not start in its first cycle");
    ring_out_seen.delete();
    ring_record = 1'b1;
    for (int index = 0; index < STAGES; index++)
      zeros.push_back(8'h00);
    ring_shift_bytes(zeros, 0);
    ring_drain();
    @(ring_step_done);
    ring_record = 1'b0;
    if (ring_out_seen.size() != STAGES)
      fail($sformatf("ring gave %0d bytes after the ring reset, expected %0d", ring_out_seen.size(), STAGES));
    else
      for (int index = 0; index < STAGES; index++)
        if (ring_out_seen[index] !== bytes[index])
          fail($sformatf("byte %0d shifted after the ring reset came back as %h, expected %h", index, ring_out_seen[index], bytes[index]));

    // Two ring updates during one rst_n reset
    wait_until(boundary + 3 * SLOT + 40);
    during_one = make_config(7, 0, 1, 1, random_mask(4));
    during_two = make_config(9, 0, 0, 0, random_mask(4));
    up_enable = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    $display("INFO rst_n with two ring updates");
    wait_ring(4);
    ring_write(during_one, 0, 0);
    ring_write(during_two, 0, 0);
    wait_ring(2);

    // A header one cycle before the end of the reset is lost; the next one locks
    chain_junk = 1'b0;
    override_path.delete();
    release_edge = step_edge + 12;
    start_upstream(release_edge - 1, 16'h6000, PATH_CHAIN);
    release_until(release_edge);
    wait_lock(relock_edge);
    if (relock_edge != release_edge - 1 + SLOT + CHAIN_LATENCY)
      fail($sformatf("lock at cycle %0d, expected on the header after the lost one at cycle %0d", relock_edge - origin_edge,
                     release_edge - 1 + SLOT + CHAIN_LATENCY - origin_edge));
    traffic_exclude = '0;
    wait_until(relock_edge + 3 * SLOT);
    if (config_now.segment_id != 9)
      fail("bench: configuration after the reset is not the second update");

    // ring_rst_n during a handshake, just after the update and once the clk domain may have applied it
    for (int trial = 0; trial < 2; trial++) begin
      config_t during_handshake;
      during_handshake = make_config(12 + trial, 0, 0, 0, random_mask(6) | config_now.mask);
      wait_until(relock_edge + (3 + 3 * trial) * SLOT + 20);
      ring_reset_in_handshake(during_handshake, trial == 0 ? 5.0 : 160.0);
      wait_until(relock_edge + (5 + 3 * trial) * SLOT + 200);
      if (config_undecided)
        fail("bench: no segment header showed which configuration the clk domain applied");

      // Offer hits on the groups whose mask the request would change
      for (int group = 0; group < 128; group++)
        if (capture_value.mask[group] != capture_previous.mask[group])
          offer(step_edge + 10 + 2 * (group % 16), group, fresh_address(serial++));
    end

    // ring_rst_n with an update in the first ring cycle after it: the cleared stages apply
    wait_until(relock_edge + 9 * SLOT + 40);
    ring_reset_pulse();
    command = '0;
    command.update = 1'b1;
    ring_queue.push_back(command);
    ring_drain();
    if (ring_step_edge - ring_queue_from != 1)
      fail("bench: the update after the ring reset did not come in its first cycle");

    // A one-cycle rst_n in the packing window of group 121; a repeated header relocks in the same frame
    wait_until(relock_edge + 12 * SLOT - 40);
    traffic_on = 1'b0;
    header_edge = up_next_edge;
    override_repeat[up_next_frame] = 7;
    packed_address = fresh_address(serial++);
    offer(header_edge + 2, 121, packed_address);
    offer(header_edge + 7, 122, fresh_address(serial++));
    packed_address[1:0] = ~packed_address[1:0];
    offer(header_edge + 9, 121, packed_address);
    wait_until(header_edge + 3);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_until(header_edge + 10);
    if (accept_from != header_edge + 9)
      fail($sformatf("bench: relock at cycle %0d, planned %0d", accept_from - origin_edge, header_edge + 9 - origin_edge));
    wait_until(header_edge + 5 * SLOT);
    up_enable = 1'b0;
    wait_cycles(8);
    if (config_now.segment_id != 0 || config_now.mask != '0)
      fail("bench: the cleared stages did not apply after the ring reset");
    $display("INFO abandoned requests: %0d applied whole, %0d kept the configuration in use", applied_whole, applied_none);
  endtask

  // Configuration in use through rst_n alone, through rst_n after ring_rst_n, and cleared by both resets, then late trailers
  task automatic test_reset_bypass();
    int lock_edge;
    int relock_edge;
    int first_frame;
    int release_edge;
    int boundary;
    int frame;
    int serial;
    int refused;
    int discarded;
    logic [127:0] mask;
    config_t chain_config;
    config_t bypass_config;
    int masked_group[$];
    logic [13:0] masked_address[$];
    int masked_cycle[$];
    serial = 1;
    reset_keeps_config = 1'b1;
    power_up();

    // Lock on chain_in with eight groups of quadrant 1 and three others masked
    mask = '0;
    for (int group = 32; group < 40; group++)
      mask[group] = 1'b1;
    mask[5] = 1'b1;
    mask[70] = 1'b1;
    mask[127] = 1'b1;
    chain_config = make_config(3, 0, 0, 0, mask);
    ring_write(chain_config, 0, 0);
    wait_cycles(30);
    up_words_min = 10;
    up_words_max = 30;
    start_upstream(step_edge + 20, 16'h2ff0, PATH_CHAIN);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge) - 4;
    wait_until(lock_edge - 1);
    traffic_rate = '{16, 16, 16, 16};
    traffic_on = 1'b1;

    // Offer eight hits in a row on every masked group from the first cycle after the next reset
    release_edge = lock_edge + SLOT - CHAIN_LATENCY;
    for (int cycle = 0; cycle < 8; cycle++)
      for (int group = 0; group < 128; group++)
        if (mask[group]) begin
          masked_group.push_back(group);
          masked_address.push_back(fresh_address(serial));
          masked_cycle.push_back(release_edge + cycle);
          offer(release_edge + cycle, group, fresh_address(serial));
          serial++;
        end

    // Reset with a header on chain_in in the first cycle after it
    wait_until(release_edge - 12);
    discarded = hits_discarded;
    $display("INFO rst_n alone, out of reset at cycle %0d with a header on chain_in", release_edge - origin_edge);
    reset_until(release_edge);
    wait_lock(relock_edge);
    if (relock_edge != release_edge + CHAIN_LATENCY)
      fail($sformatf("bench: relock at cycle %0d, planned %0d", relock_edge - origin_edge, release_edge + CHAIN_LATENCY - origin_edge));
    foreach (masked_cycle[index])
      if (masked_cycle[index] >= relock_edge)
        discarded_words.push_back(hit_word_at(masked_group[index], masked_address[index], masked_cycle[index]));
    expect_header_at(relock_edge, first_frame + 1, "2 cycles after it entered chain_in");
    wait_until(relock_edge + 8);
    $display("INFO %0d hits on masked groups discarded since the reset, %0d errors so far", hits_discarded - discarded, error_count);

    // Switch to the chain bypass across a skipped frame, with chain_in idle from then on
    wait_until(lock_edge + 2 * SLOT);
    bypass_config = chain_config;
    bypass_config.chain_bypass = 1'b1;
    boundary = lock_edge + 3 * SLOT;
    override_skip[(first_frame + 3) & 16'hffff] = 1'b1;
    for (int index = 4; index < 12; index++)
      override_path[(first_frame + index) & 16'hffff] = PATH_BYPASS;
    ring_write(bypass_config, 0, 1);
    if (chain_change_edge != boundary)
      fail($sformatf("bench: bypass lands at cycle %0d, planned %0d", chain_change_edge - origin_edge, boundary - origin_edge));
    wait_until(boundary + 4);
    chain_dead = 1'b1;

    // rst_n alone in chain bypass, with a header on byp_in in the first cycle after it
    release_edge = lock_edge + 6 * SLOT - BYPASS_LATENCY;
    frame = (first_frame + 6) & 16'hffff;
    wait_until(release_edge - 12);
    $display("INFO rst_n alone in chain bypass, out of reset at cycle %0d with header %0d on byp_in", release_edge - origin_edge, frame);
    reset_until(release_edge);
    wait_lock(relock_edge);
    if (relock_edge != release_edge + BYPASS_LATENCY)
      fail($sformatf("bench: relock at cycle %0d, planned %0d", relock_edge - origin_edge, release_edge + BYPASS_LATENCY - origin_edge));
    expect_header_at(release_edge + BYPASS_LATENCY, frame, "4 cycles after it entered byp_in");
    wait_until(relock_edge + SLOT - 1);
    if (!frame_counted.exists(frame))
      fail($sformatf("frame %0d did not pass after the reset: its trailer never left chain_out", frame));
    $display("INFO rst_n in chain bypass checked, %0d errors so far", error_count);

    // ring_rst_n, then rst_n before the ring is loaded again
    // The next header comes about 160 cycles after the reset, well after a reload would have applied.
    wait_until(relock_edge + SLOT + 20);
    $display("INFO ring_rst_n, then rst_n with the holding register cleared");
    ring_reset_pulse();
    wait_until(relock_edge + SLOT + 80);
    pulse_reset(8);
    frame = (first_frame + 8) & 16'hffff;
    wait_lock(relock_edge);
    if (relock_edge != lock_edge + 8 * SLOT)
      fail($sformatf("bench: relock at cycle %0d, planned %0d", relock_edge - origin_edge, lock_edge + 8 * SLOT - origin_edge));
    $display("INFO cycle %0d: header %0d due %0d cycles after the reset", relock_edge - origin_edge, frame, relock_edge - reset_rise_edge);
    expect_header_at(relock_edge, frame, "through the bypass kept over ring_rst_n and rst_n");
    expect_header_at(relock_edge + SLOT, frame + 1, "through the bypass kept over ring_rst_n and rst_n");
    $display("INFO rst_n after ring_rst_n checked, %0d errors so far", error_count);

    // Load the ring again, then assert both resets together, which clear the configuration in use
    wait_until(lock_edge + 9 * SLOT + 20);
    ring_write(bypass_config, 0, 1);
    wait_until(lock_edge + 10 * SLOT + 60);
    up_enable = 1'b0;
    traffic_on = 1'b0;
    $display("INFO both resets together");
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(4);
    @(posedge ring_clk);
    #(25.0);
    ring_rst_n = 1'b1;
    wait_ring(3);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(step_done);
    release_edge = reset_rise_edge + RESET_CYCLES;

    // Put a header on byp_in, which must be ignored, ahead of the upstream on chain_in
    override_path.delete();
    bypass_schedule[release_edge + 20] = {FRAME_HEADER, 16'h0, 16'h0777};
    start_upstream(release_edge + 60, 16'h0300, PATH_CHAIN);
    wait_lock(relock_edge);
    if (relock_edge != release_edge + 60 + CHAIN_LATENCY)
      fail($sformatf("bench: lock at cycle %0d, planned %0d", relock_edge - origin_edge, release_edge + 60 + CHAIN_LATENCY - origin_edge));
    expect_header_at(relock_edge, 16'h0300, "from chain_in, with no chain bypass after power-up");

    // Offer six hits in a row on the groups that were masked, so that their FIFOs fill and refuse some
    refused = 0;
    for (int cycle = 0; cycle < 6; cycle++)
      for (int group = 0; group < 128; group++)
        if (mask[group])
          offer(relock_edge + 1 + cycle, group, fresh_address(serial++));
    for (int cycle = 0; cycle < 6; cycle++) begin
      wait_until(relock_edge + 1 + cycle);
      refused += popcount(last_offered & ~last_accepted & mask);
    end
    $display("INFO groups masked before power-up refused %0d of %0d hits", refused, 6 * popcount(mask));
    if (refused == 0)
      fail("the groups masked before power-up took every hit, so their masks were kept");
    wait_until(relock_edge + SLOT + 4);
    $display("INFO power-up checked, %0d errors so far", error_count);

    // Continue on the same upstream with late trailers
    check_late_trailer(relock_edge + 2 * SLOT, serial);
  endtask

  // Lost trailers, skipped frames, late and repeated headers, cut local words and timebase reloads
  task automatic test_lost_trailer();
    int lock_edge;
    int first_frame;
    int jump_edge;
    int repeat_edge;
    int early_edge;
    int serial;
    int counts[4];
    serial = 1;
    power_up();
    up_words_min = 20;
    up_words_max = 50;
    start_upstream(step_edge + 40, 16'h1230, PATH_CHAIN);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge) - 4;

    // Frame 4 has no trailer, frame 6 is skipped
    override_no_trailer[(first_frame + 4) & 16'hffff] = 1'b1;
    override_skip[(first_frame + 6) & 16'hffff] = 1'b1;

    // Frame 7 gets a stray upstream word among its local words
    override_words[(first_frame + 7) & 16'hffff] = 20;
    override_stray[(first_frame + 7) & 16'hffff] = 6;

    // Frame 8 ends with a trailer of another number, frame 9 comes 59 cycles late
    override_trailer_frame[(first_frame + 8) & 16'hffff] = (first_frame + 100) & 16'hffff;
    override_delay[(first_frame + 9) & 16'hffff] = 59;

    // Frame 10 is followed by a second trailer, frame 12 comes 253 cycles late
    override_extra_trailer[(first_frame + 10) & 16'hffff] = 180;
    override_delay[(first_frame + 12) & 16'hffff] = 253;

    // Frame 13 repeats its header 100 cycles later, with no trailer between, and then sends its trailer at once
    override_repeat[(first_frame + 13) & 16'hffff] = 100;
    override_words[(first_frame + 13) & 16'hffff] = 0;

    // Frame 18 carries a number 3 ahead
    override_jump[(first_frame + 18) & 16'hffff] = (first_frame + 21) & 16'hffff;
    jump_edge = lock_edge + 18 * SLOT + 412;

    // The frame after it comes twice, the second time in the next slot
    override_jump[(first_frame + 23) & 16'hffff] = (first_frame + 22) & 16'hffff;
    repeat_edge = jump_edge + 2 * SLOT;

    // Frame 26 ends at fine time 100; frame 27 arrives 76 cycles early among its local words
    override_words[(first_frame + 26) & 16'hffff] = 60;
    override_trailer_at[(first_frame + 26) & 16'hffff] = 100;
    override_delay[(first_frame + 27) & 16'hffff] = -76;
    override_words[(first_frame + 27) & 16'hffff] = 30;
    override_extra_trailer[(first_frame + 27) & 16'hffff] = 70;
    early_edge = repeat_edge + 5 * SLOT - 76;

    // Frames 32 to 35 are never sent, so the bin of frame 32 is still full when it opens for frame 40
    for (int index = 32; index < 36; index++)
      override_skip[(first_frame + index) & 16'hffff] = 1'b1;

    // Keep traffic on across the late and repeated headers
    traffic_rate = '{24, 24, 24, 24};
    traffic_cluster = 20;
    wait_until(lock_edge - 1);
    traffic_on = 1'b1;

    // Queue hits just before the first reload, then none in its flush window
    wait_until(jump_edge - 40);
    traffic_on = 1'b0;
    for (int cycle = 0; cycle < 36; cycle++)
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        offer(jump_edge - 38 + cycle, 32 * quadrant + (cycle % 32), fresh_address(serial));
        serial++;
      end
    wait_until(jump_edge + FLUSH_CYCLES + 4);
    traffic_on = 1'b1;

    // Fill the bin of frame 26 after the second reload's flush window
    wait_until(repeat_edge + 1);
    if (frame_at(repeat_edge) != ((first_frame + 26) & 16'hffff))
      fail($sformatf("bench: frame %0d runs after the repeated header, planned %0d", frame_at(repeat_edge), (first_frame + 26) & 16'hffff));
    counts = '{50, 50, 50, 50};
    offer_counts(repeat_edge + FLUSH_CYCLES + 4, counts, serial);

    // Lone hits judged 3, 2 and 1 cycles before the trailer at early_edge + 31, before a stray trailer at early_edge + 101,
    // and at both ends of the flush window
    wait_until(early_edge - 30);
    traffic_on = 1'b0;
    for (int quadrant = 0; quadrant < 3; quadrant++)
      offer(early_edge + 31 - 3 + quadrant - 11, 32 * quadrant + 9, fresh_address(serial++));
    offer(early_edge + 60 - 11, 116, fresh_address(serial++));
    offer(early_edge + FLUSH_CYCLES - 1 - 11, 3, fresh_address(serial++));
    offer(early_edge + FLUSH_CYCLES - 11, 35, fresh_address(serial++));
    wait_until(early_edge + FLUSH_CYCLES + 20);
    traffic_on = 1'b1;

    wait_until(early_edge + 9 * SLOT + 160);
    if (opened_words == 0)
      fail("bench: no bin opened with words in it");
    up_enable = 1'b0;
    wait_cycles(8);
  endtask

  // One awaited trailer after the slot of its frame, with the header after it late from then on
  // Header F leaves at start + 4 slots with no trailer, and frames F+1 to F+late-1 are skipped. The trailer of F leaves at
  // trailer_fine in the slot of frame F+late, whose header follows at header_fine with its trailer one cycle later.
  // The case checks frames F to F+frames-1, so frames = late + 2 takes in the frame after the late header.
  // Counted is what each frame's trailer adds to the upstream count, or -1 for a frame that sends no trailer.
  task automatic late_trailer_case(string name, int start, int late, int trailer_fine, int header_fine, int frames, int hits[3][4],
                                   int planned[3], int delivered[3], int counted[3], inout int serial, output int next_start);
    int frame;
    int late_frame;
    int trailer_out;
    int header_out;
    int planned_total;
    int delivered_total;
    int counted_total;
    frame = frame_at(start);
    late_frame = (frame + late) & 16'hffff;
    $display("INFO late trailer, %s, frame %0d from cycle %0d", name, frame, start - origin_edge);

    // Check that the case starts at a slot boundary with the bins of its frames empty
    if (fine_at(start) != 0)
      fail($sformatf("bench: %s starts at fine time %0d", name, fine_at(start)));
    for (int index = 0; index < frames; index++)
      for (int quadrant = 0; quadrant < 4; quadrant++)
        if (bin_count[bin_slot(quadrant, frame + index)] != 0 || bin_full[bin_slot(quadrant, frame + index)] != 0)
          fail($sformatf("bench: %s starts with words in the bin of frame %0d, quadrant %0d", name, (frame + index) & 16'hffff,
                         quadrant));

    // Offer the hits of each frame, each in a window of its own
    for (int index = 0; index < frames; index++)
      offer_counts(start + index * SLOT + 10, hits[index], serial);

    // Send header F on time with no trailer, skip the frames before the late one, and send trailer F in its slot
    trailer_out = start + (4 + late) * SLOT + trailer_fine;
    header_out = start + (4 + late) * SLOT + header_fine;
    override_no_trailer[frame] = 1'b1;
    for (int index = 1; index < late; index++)
      override_skip[(frame + index) & 16'hffff] = 1'b1;
    chain_schedule[trailer_out - CHAIN_LATENCY] = {TRAILER, 16'h0, 16'(frame)};

    // Delay the late header with its trailer right after it; every later frame stays as late
    override_delay[late_frame] = header_fine;
    override_words[late_frame] = 0;
    override_count[late_frame] = 0;
    $display("INFO trailer of frame %0d due at cycle %0d, header %0d at cycle %0d", frame, trailer_out - origin_edge, late_frame,
             header_out - origin_edge);
    wait_until(header_out + (frames - late - 1) * SLOT + 80);

    // Check the words of each frame, delivered and counted
    planned_total = 0;
    delivered_total = 0;
    counted_total = 0;
    for (int index = 0; index < frames; index++) begin
      int number;
      int sent;
      int dropped;
      number = (frame + index) & 16'hffff;
      sent = frame_delivered.exists(number) ? frame_delivered[number] : 0;
      planned_total += planned[index];
      delivered_total += sent;
      if (counted[index] < 0) begin
        $display("INFO frame %0d: %0d words, %0d delivered, no trailer of its own", number, planned[index], sent);
        if (frame_counted.exists(number))
          fail($sformatf("the trailer of skipped frame %0d left chain_out", number));
        if (sent != delivered[index])
          fail($sformatf("skipped frame %0d: %0d words delivered, expected %0d", number, sent, delivered[index]));
        continue;
      end
      if (!frame_expected.exists(number) || !frame_counted.exists(number)) begin
        fail($sformatf("the trailer of frame %0d never left chain_out", number));
        continue;
      end
      dropped = frame_counted[number];
      counted_total += dropped;
      $display("INFO frame %0d: %0d words, %0d delivered, %0d counted", number, frame_expected[number], sent, dropped);
      if (frame_expected[number] != planned[index])
        fail($sformatf("bench: frame %0d holds %0d words, planned %0d", number, frame_expected[number], planned[index]));
      if (sent != delivered[index] || dropped != counted[index])
        fail($sformatf("frame %0d: %0d words delivered and %0d counted, expected %0d and %0d", number, sent, dropped, delivered[index],
                       counted[index]));
    end

    // Check that every word of the case is delivered or counted, once
    if (delivered_total + counted_total != planned_total)
      fail($sformatf("%s: %0d words delivered and %0d counted, but %0d were taken", name, delivered_total, counted_total,
                     planned_total));
    $display("INFO late trailer, %s, checked, %0d errors so far", name, error_count);
    next_start = header_out + (frames - late) * SLOT;
  endtask

  // Awaited trailers after the slot of their frame
  // They run on the upstream that is already locked, from first_edge, a cycle some way ahead in which a header leaves
  // chain_out. Each case ends on a late header that moves the slot phase, and the next starts in the slot after the last
  // frame that it checks.
  task automatic check_late_trailer(int first_edge, int serial);
    int start;
    int hits[3][4];
    int planned[3];
    int delivered[3];
    int counted[3];

    // Print the errors of this part even when the checks before it used up the limit
    errors_shown = 0;
    start = first_edge;

    // Trailer one slot late, 11 words for F and 22 for F+1
    hits = '{'{3, 3, 3, 2}, '{6, 6, 5, 5}, '{0, 0, 0, 0}};
    planned = '{11, 22, 0};
    delivered = '{0, 22, 0};
    counted = '{11, 0, 0};
    late_trailer_case("one slot late", start, 1, 88, 200, 2, hits, planned, delivered, counted, serial, start);

    // Trailer one slot late, with 70 hits of F+1 on quadrant 0, 6 of them dropped at the full bin
    // The full-bin drops of F+1 are counted in trailer F+1, not in the late trailer F.
    hits = '{'{3, 3, 3, 2}, '{70, 0, 0, 0}, '{0, 0, 0, 0}};
    planned = '{11, 70, 0};
    delivered = '{0, 64, 0};
    counted = '{11, 6, 0};
    late_trailer_case("full bin behind it", start, 1, 90, 200, 2, hits, planned, delivered, counted, serial, start);

    // Trailer two slots late, across skipped frame F+1, with 11, 22 and 33 words for F to F+2
    // Header F+2 empties the bin of F+1, so its 22 words are counted in trailer F+2.
    hits = '{'{3, 3, 3, 2}, '{6, 6, 5, 5}, '{9, 8, 8, 8}};
    planned = '{11, 22, 33};
    delivered = '{0, 0, 33};
    counted = '{11, -1, 22};
    late_trailer_case("skipped frame behind it", start, 2, 90, 200, 3, hits, planned, delivered, counted, serial, start);

    // Trailer one slot late, then header F+1 at fine time 255, with 22 words for F+1 and 33 for F+2
    // The bin of F+2 closes three cycles before that header, and no bin closes in the slot that the header restarts.
    // The 33 words of F+2 are therefore sent in frame F+2, and neither trailer F+1 nor trailer F+2 counts them.
    hits = '{'{3, 3, 3, 2}, '{6, 6, 5, 5}, '{9, 8, 8, 8}};
    planned = '{11, 22, 33};
    delivered = '{0, 22, 33};
    counted = '{11, 0, 0};
    late_trailer_case("header at the last fine time", start, 1, 90, 255, 3, hits, planned, delivered, counted, serial, start);

    // Let the frames after the last late header pass
    wait_until(start + SLOT + 60);
    up_enable = 1'b0;
    wait_cycles(8);
  endtask

  // Slot overrun and bin overflow counted in the trailer
  task automatic test_overrun();
    int lock_edge;
    int first_frame;
    int serial;
    int counts[4];
    int trailer_at[14] = '{200, 20, 150, 214, 215, 250, 255, 20, 20, 20, 20, 20, 20, 20};
    int up_count[14] = '{100, 7, 30000, 0, 1, 65530, 65535, 3, 3, 3, 3, 3, 3, 3};

    // The last seven frames give each quadrant every power of two from 1 to 64
    int plan[14][4] = '{'{30, 30, 20, 20}, '{80, 10, 0, 0}, '{70, 0, 50, 0}, '{10, 10, 10, 10}, '{10, 10, 10, 10}, '{5, 5, 5, 5},
                        '{0, 0, 0, 10}, '{1, 2, 4, 8}, '{2, 4, 8, 16}, '{4, 8, 16, 32}, '{8, 16, 32, 64}, '{16, 32, 64, 1},
                        '{32, 64, 1, 2}, '{64, 1, 2, 4}};
    serial = 1;
    power_up();
    up_words_min = 10;
    up_words_max = 18;
    start_upstream(step_edge + 40, 16'h0040, PATH_CHAIN);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge) - 4;
    for (int slot = 0; slot < 14; slot++) begin
      int frame;
      frame = (first_frame + 4 + slot) & 16'hffff;
      override_trailer_at[frame] = trailer_at[slot];
      override_count[frame] = up_count[slot];
      for (int quadrant = 0; quadrant < 4; quadrant++)
        counts[quadrant] = plan[slot][quadrant];
      offer_counts(lock_edge + slot * SLOT + 10, counts, serial);
    end
    wait_until(lock_edge + 18 * SLOT + 4);
    up_enable = 1'b0;
    wait_cycles(8);
  endtask

  // Ring updates, read-back, masks and the chain head
  task automatic test_ring();
    int lock_edge;
    int first_frame;
    int boundary;
    int release_edge;
    int serial;
    config_t first_pass;
    config_t second_pass;
    config_t third_pass;
    config_t fourth_pass;
    config_t head_config;
    logic [7:0] bytes[$];
    ring_command_t command;
    serial = 1;
    power_up();
    ring_bypass_junk = 1'b1;

    // Pass 1 before any header, applied at once
    first_pass = make_config(9, 0, 0, 1, random_mask(8));
    first_pass.mask[0] = 1'b1;
    first_pass.mask[127] = 1'b1;
    ring_write(first_pass, 0, 0);
    wait_cycles(30);
    up_words_min = 20;
    up_words_max = 60;
    start_upstream(step_edge + 20, 16'h0a00, PATH_CHAIN);
    wait_lock(lock_edge);
    first_frame = frame_at(lock_edge) - 4;
    traffic_rate = '{32, 32, 32, 32};

    // Hammer the masked groups every cycle
    wait_until(lock_edge + SLOT - 1);
    traffic_on = 1'b1;
    traffic_exclude = first_pass.mask;
    for (int cycle = 0; cycle < 40; cycle++)
      for (int group = 0; group < 128; group++)
        if (first_pass.mask[group])
          offer(lock_edge + SLOT + 10 + cycle, group, fresh_address(serial++));

    // Pass 2 reads pass 1 back; its last mask byte keeps the control bits clear
    second_pass = make_config(12, 0, 0, 0, random_mask(8));
    second_pass.mask[127:120] = 8'ha0;
    ring_read_back(first_pass, last_reserved, second_pass, 0);
    ring_update(0, 1);
    ring_drain();
    traffic_exclude = '0;

    // Shift and update in one cycle: the update takes the stages before the shift
    wait_until(lock_edge + 2 * SLOT);
    third_pass = make_config(1, 0, 0, 0, random_mask(8));
    bytes.delete();
    for (int index = 0; index < STAGES - 1; index++)
      bytes.push_back(config_byte(third_pass, index, 8'h08));
    ring_shift_bytes(bytes, 0);
    command = '0;
    command.shift = 1'b1;
    command.update = 1'b1;
    command.mid_slot = 1'b1;
    command.data = config_byte(third_pass, STAGES - 1, 8'h00);
    ring_queue.push_back(command);
    ring_drain();
    if (hold_config.segment_id != 8)
      fail("bench: the shift and update did not load the stages before the shift");

    // Update while the request is open: ignored
    wait_until(lock_edge + 3 * SLOT);
    fourth_pass = make_config(2, 0, 0, 1, random_mask(8));
    bytes.delete();
    for (int index = 0; index < STAGES; index++)
      bytes.push_back(config_byte(fourth_pass, index, 8'h00));
    ring_shift_bytes(bytes, 0);
    ring_update(0, 1);
    bytes.delete();
    bytes.push_back(8'h55);
    ring_shift_bytes(bytes, 0);
    command = '0;
    command.update = 1'b1;
    command.forced = 1'b1;
    ring_queue.push_back(command);
    ring_drain();
    if (ring_updates_ignored != 1)
      fail("bench: the second update was not given while the request was open");

    // Leave out the slot read at the head's first boundary
    wait_until(lock_edge + 5 * SLOT - 1);
    traffic_on = 1'b0;
    wait_until(lock_edge + 6 * SLOT - 1);
    traffic_on = 1'b1;
    wait_until(lock_edge + 8 * SLOT - 1);
    traffic_on = 1'b0;

    // Become the chain head; its first frames carry the hits queued before
    head_config = make_config(1, 1, 0, 0, '0);
    boundary = lock_edge + 9 * SLOT;
    for (int index = 9; index < 40; index++)
      override_skip[(first_frame + index) & 16'hffff] = 1'b1;
    ring_write(head_config, 0, 1);
    if (chain_change_edge != boundary)
      fail($sformatf("bench: chain_head lands at cycle %0d, planned %0d", chain_change_edge - origin_edge, boundary - origin_edge));
    head_checking = 1'b1;
    head_check_from = boundary + SLOT;
    wait_until(boundary + 4);
    chain_junk = 1'b1;
    bypass_junk = 1'b1;
    wait_until(boundary + 4 * SLOT);

    // Reset the head alone: its first frame is 0 at ts 1024
    $display("INFO rst_n of the chain head");
    pulse_reset(40);
    release_edge = reset_rise_edge;
    head_checking = 1'b1;
    head_check_from = release_edge + RESET_CYCLES + 4 * SLOT;
    wait_until(release_edge + RELOAD_CYCLES + 10);
    traffic_rate = '{16, 16, 16, 16};
    traffic_on = 1'b1;
    wait_until(release_edge + 200);
    traffic_on = 1'b0;
    wait_until(release_edge + RESET_CYCLES + 5 * SLOT + 4);
    wait_cycles(8);
  endtask

  // Full group FIFOs: pop and refill every entry, pack beside held entries, and reset with hits pending
  task automatic test_fifo();
    int lock_edge;
    int relock_edge;
    int header_edge;
    int first;
    int serial;
    int batches;
    logic [13:0] packed_address[128];
    logic [13:0] first_address[128];
    serial = 1;
    power_up();
    up_words_min = 8;
    up_words_max = 16;
    start_upstream(step_edge + 40, 16'h3a00, PATH_CHAIN);
    wait_lock(lock_edge);

    // Fill and refill six or seven groups a quadrant per slot
    // Each group takes at most 8 words, so that they fit their bin and the slot. Four more hits after the fill
    // make the FIFO full again with its newest entry in each place in turn, and at least six groups share the
    // arbiter, so a full FIFO stays full for several cycles.
    batches = 5;
    for (int batch = 0; batch < batches; batch++) begin
      first = lock_edge + batch * SLOT + 16;
      for (int quadrant = 0; quadrant < 4; quadrant++)
        for (int local_group = batch; local_group < 32; local_group += batches) begin
          int group;
          logic [13:0] address;
          group = 32 * quadrant + local_group;
          for (int hit = 0; hit < 4; hit++) begin
            address = fresh_address(serial++);
            offer(first + (hit < 3 ? hit : hit + 1), group, address);
            if (hit == 2) begin
              address[10] = ~address[10];
              offer(first + 3, group, address);
            end
          end
          refill_from[group] = first + 5;
          refill_left[group] = 4;
        end
    end

    // Pack into each place beside two held entries, the same groups one slot each
    for (int batch = 0; batch < batches; batch++) begin
      first = lock_edge + (batches + batch) * SLOT + 16;
      for (int quadrant = 0; quadrant < 4; quadrant++)
        for (int local_group = batch; local_group < 32; local_group += batches) begin
          int group;
          logic [13:0] address;
          group = 32 * quadrant + local_group;
          for (int hit = 0; hit < 3; hit++) begin
            address = fresh_address(serial++);
            offer(first + 2 * hit, group, address);
            address[1:0] = ~address[1:0];
            offer(first + 2 * hit + 1, group, address);
          end
        end
    end
    refill_serial = serial;
    for (int batch = 0; batch < batches; batch++) begin
      wait_until(lock_edge + (batches + batch) * SLOT);
      for (int quadrant = 0; quadrant < 4; quadrant++)
        for (int local_group = batch; local_group < 32; local_group += batches) begin
          int group;
          group = 32 * quadrant + local_group;
          if (refill_left[group] != 0)
            fail($sformatf("bench: group %0d took %0d refill hits too few", group, refill_left[group]));
          refill_from[group] = lock_edge + (batches + batch) * SLOT + 22;
          refill_left[group] = 4;
          refill_keep_room[group] = 1'b1;
        end
    end
    wait_until(lock_edge + 2 * batches * SLOT);
    for (int group = 0; group < 128; group++)
      if (refill_left[group] != 0)
        fail($sformatf("bench: group %0d took %0d refill hits too few", group, refill_left[group]));
    serial = refill_serial;

    // Queue three entries on every group and take a fourth hit in the last cycle before a one-edge reset
    // The fourth hit opens a new window on odd groups and packs into the newest entry on even groups.
    wait_until(lock_edge + (2 * batches + 4) * SLOT);
    header_edge = up_next_edge + SLOT;
    for (int group = 0; group < 128; group++) begin
      logic [13:0] address;
      first_address[group] = fresh_address(serial++);
      offer(header_edge - 7, group, first_address[group]);
      offer(header_edge - 6, group, fresh_address(serial++));
      address = fresh_address(serial++);
      offer(header_edge - 5, group, address);
      if (group % 2 == 0)
        address[1:0] = ~address[1:0];
      else
        address = fresh_address(serial++);
      packed_address[group] = address;
      offer(header_edge - 4, group, address);
    end

    // Offer hits through the reset and up to the lock
    for (int cycle = header_edge - 3; cycle < header_edge + CHAIN_LATENCY; cycle++)
      for (int group = cycle % 2; group < 128; group += 2)
        offer(cycle, group, fresh_address(serial++));
    wait_until(header_edge - 4);
    $display("INFO rst_n for one edge with a hit pending on every group, out of reset at cycle %0d with a header on chain_in",
             header_edge - origin_edge);
    reset_until(header_edge);
    wait_lock(relock_edge);
    if (relock_edge != header_edge + CHAIN_LATENCY)
      fail($sformatf("bench: relock at cycle %0d, planned %0d", relock_edge - origin_edge, header_edge + CHAIN_LATENCY - origin_edge));

    // Open new entries in the windows queued before the reset
    for (int group = 0; group < 128; group++)
      offer(relock_edge, group, group % 4 < 2 ? packed_address[group] : first_address[group]);
    for (int group = 0; group < 128; group += 3)
      offer(relock_edge + 1, group, packed_address[group]);
    wait_until(relock_edge + 5 * SLOT + 4);
    up_enable = 1'b0;
    wait_cycles(8);
  endtask

  // Cycle-by-cycle comparison with the reference model's files
  task automatic test_model();
    use_model = 1'b0;
    if (!read_model_files())
      return;
    chain_dead = 1'b1;
    bypass_dead = 1'b1;
    model_file_run = 1'b1;
    power_up();
    wait_until(origin_edge + model_end_cycle + 1);
    $display("INFO compared %0d model words", model_compared);
    if (expected_index != expected_words.size())
      fail($sformatf("%0d expected words were not reached", expected_words.size() - expected_index));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "burst": test_burst();
      "latency": test_latency();
      "cluster": test_cluster();
      "dead_neighbour": test_dead_neighbour();
      "resets": test_resets();
      "lost_trailer": test_lost_trailer();
      "overrun": test_overrun();
      "ring": test_ring();
      "model": test_model();
      "fifo": test_fifo();
      "reset_bypass": test_reset_bypass();
      default: fail({"unknown test ", name});
    endcase
    finish_run();
  endtask

  // Watchdog
  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    $display("ERROR watchdog: test %s did not finish within %0d cycles", test_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int group = 0; group < 128; group++) begin
      newest_entry[group] = null;
      group_fifo[group] = new;
      last_address[group] = 0;
      refill_left[group] = 0;
      refill_from[group] = 0;
      refill_keep_room[group] = 1'b0;
      refill_pack[group] = 1'b0;
    end
    for (int slot = 0; slot < 32; slot++) begin
      bin_words[slot] = new;
      bin_count[slot] = 0;
      bin_full[slot] = 0;
      bin_frame[slot] = 0;
    end
    for (int index = 0; index < STAGES; index++)
      stage_model[index] = '0;
    for (int index = 0; index < 16; index++) begin
      chain_history_edge[index] = -100;
      chain_history_word[index] = '0;
      bypass_history_edge[index] = -100;
      bypass_history_word[index] = '0;
    end
    debug_drops = $test$plusargs("debug_drops");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("INFO test %s, clk period %0.3f ns", test_name, period_ns);
    run_test(test_name);
  end

endmodule
