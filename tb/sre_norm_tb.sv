// ----------------------------------------------------------------------------
// sre_norm_tb.sv      Self-checking testbench of normalization
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sre_norm_tb;

  import sre_pkg::*;

  typedef logic [ENTRY_W-1:0]          entry_t;
  typedef logic [LIST_LEN*ENTRY_W-1:0] list_t;
  typedef logic [STAT_W-1:0]           record_t;

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [PROB_W-1:0] top_p;
    list_t             entries;
  } chain_list_t;

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [BEAT_W-1:0] data;
    logic              last;
    int                list;
  } egress_beat_t;

  // --------------------------------------------------------------------------
  // Clock, reset and design
  // --------------------------------------------------------------------------

  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  logic [PEERS_W-1:0]        cfg_peers = 5'd16;
  logic [PROB_W-1:0]         cfg_top_p = 22'h20_0000;

  logic                      cin_valid = 1'b0;
  logic [TAG_W-1:0]          cin_tag = '0;
  logic [CHAIN_W-1:0]        cin_data = '0;
  logic                      cin_credit;

  logic [NUM_PORTS-1:0]      st_valid = '0;
  logic [NUM_PORTS*STAT_W-1:0] st_data = '0;
  logic [NUM_PORTS-1:0]      st_credit;

  logic [BEAT_W-1:0]         eg_data;
  logic                      eg_valid;
  logic                      eg_last;
  logic [TAG_W-1:0]          eg_tag;
  logic                      eg_ready = 1'b1;

  logic [STS_NORM_W-1:0]     sts_event;
  logic                      sts_busy;

  sre_norm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_peers  (cfg_peers),
    .cfg_top_p  (cfg_top_p),
    .cin_valid  (cin_valid),
    .cin_tag    (cin_tag),
    .cin_data   (cin_data),
    .cin_credit (cin_credit),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_credit  (st_credit),
    .eg_data    (eg_data),
    .eg_valid   (eg_valid),
    .eg_last    (eg_last),
    .eg_tag     (eg_tag),
    .eg_ready   (eg_ready),
    .sts_event  (sts_event),
    .sts_busy   (sts_busy)
  );

  // --------------------------------------------------------------------------
  // Checking state
  // --------------------------------------------------------------------------

  string test;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // Traffic, indexed by list number from the start of the run
  chain_list_t  lists[$];
  int           list_events[$];
  int           records_due[$];
  egress_beat_t eg_expected[$];

  record_t      lane_queue[NUM_PORTS][$];
  int           lane_list[NUM_PORTS][$];
  int           lane_not_before[NUM_PORTS][$];

  // Agent settings
  string arrival = "early";
  int    eg_ready_pct = 100;
  int    eg_stall_cycles = 0;
  bit    vary_top_p = 1'b0;
  bit    serial = 1'b0;

  // Agent counters
  int lists_sent = 0;
  int lists_done = 0;
  int cin_credits = 0;
  int credits_granted = 0;
  int lane_credits[NUM_PORTS];
  int records_sent[$];
  int first_record_cycle[$];
  int lane_tag_open[NUM_PORTS];
  int all_lanes_blocked = 0;
  logic [STS_NORM_W-1:0] events_seen = '0;

  // Timing of each list
  int arrival_cycle[$];
  int first_beat_cycle[$];
  int latency = -1;

  // --------------------------------------------------------------------------
  // Statistics senders, one per lane
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_lane
    always @(posedge clk) begin
      if (!rst_n) begin
        lane_credits[k] <= STAT_CREDITS;
        lane_tag_open[k] <= -1;
        st_valid[k] <= 1'b0;
      end else begin
        automatic int credits = lane_credits[k] + (st_credit[k] ? 1 : 0);
        if (credits > STAT_CREDITS)
          fail($sformatf("lane %0d holds %0d statistics credits, above %0d", k, credits, STAT_CREDITS));
        st_valid[k] <= 1'b0;
        st_data[k*STAT_W +: STAT_W] <= {$urandom, $urandom, $urandom};
        if (lane_queue[k].size() != 0 && lane_not_before[k][0] <= cycle) begin
          automatic int list = lane_list[k][0];
          automatic bit opens = list != lane_tag_open[k];
          if (!opens || credits > 0) begin
            st_valid[k] <= 1'b1;
            st_data[k*STAT_W +: STAT_W] <= lane_queue[k].pop_front();
            void'(lane_list[k].pop_front());
            void'(lane_not_before[k].pop_front());
            if (records_sent[list] == 0)
              first_record_cycle[list] = cycle;
            records_sent[list]++;
            if (opens) begin
              credits--;
              lane_tag_open[k] <= list;
            end
          end
        end
        lane_credits[k] <= credits;
      end
    end
  end

  // Every lane with records waiting and no credit left
  always @(posedge clk) begin
    automatic bit blocked = 1'b1;
    for (int k = 0; k < NUM_PORTS; k++)
      if (lane_credits[k] != 0 || lane_queue[k].size() == 0)
        blocked = 1'b0;
    if (rst_n && blocked)
      all_lanes_blocked <= all_lanes_blocked + 1;
  end

  // Cycles in which each lane had no statistics credit left
  int credits_out[NUM_PORTS] = '{default: 0};

  always @(posedge clk)
    for (int k = 0; k < NUM_PORTS; k++)
      if (rst_n && lane_credits[k] == 0)
        credits_out[k] <= credits_out[k] + 1;

  // --------------------------------------------------------------------------
  // Chain source, lane 3's side of the link
  // --------------------------------------------------------------------------

  int          cin_beat = 0;
  chain_list_t cin_current;
  logic [PROB_W-1:0] top_p_after;

  always @(posedge clk) begin
    if (!rst_n) begin
      cin_credits <= 0;
      credits_granted <= 0;
      cin_beat <= 0;
      cin_valid <= 1'b0;
      lists_sent <= 0;
    end else begin
      automatic int credits = cin_credits;
      if (cin_credit) begin
        // A credit for a list whose records have not all been sent cannot rest on its statistics
        if (credits_granted < lists.size() && records_sent[credits_granted] < records_due[credits_granted])
          fail($sformatf("chain credit for list %0d before its statistics were sent", credits_granted));
        credits++;
        credits_granted <= credits_granted + 1;
      end
      cin_valid <= 1'b0;
      cin_tag <= TAG_W'($urandom);
      for (int i = 0; i < CHAIN_ENTRIES; i++)
        cin_data[i*ENTRY_W +: ENTRY_W] <= {$urandom, $urandom};
      if (vary_top_p && cin_beat == 1)
        cfg_top_p <= top_p_after;
      if (cin_beat != 0) begin
        cin_valid <= 1'b1;
        cin_tag <= cin_current.tag;
        cin_data <= cin_current.entries[cin_beat*CHAIN_W +: CHAIN_W];
        cin_beat <= (cin_beat + 1) % CHAIN_BEATS;
      end else if (credits > 0 && lists_sent < lists.size()) begin
        cin_current = lists[lists_sent];
        cin_valid <= 1'b1;
        cin_tag <= cin_current.tag;
        cin_data <= cin_current.entries[0 +: CHAIN_W];
        cfg_top_p <= cin_current.top_p;
        top_p_after <= PROB_W'($urandom);
        arrival_cycle.push_back(cycle + 1);
        cin_beat <= 1;
        lists_sent <= lists_sent + 1;
        credits--;
      end
      cin_credits <= credits;
    end
  end

  // --------------------------------------------------------------------------
  // Egress receiver
  // --------------------------------------------------------------------------

  int           eg_beat = 0;
  int           last_accept_cycle = -1000;
  int           stall_left = 0;
  logic         held_valid = 1'b0;
  logic [BEAT_W+TAG_W:0] held_beat;

  // The reset is synchronous, so the outputs are judged from the second
  // edge in reset on: at the first, the registers still hold what they
  // held before it (in gate-level runs, their random power-up values).
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (!rst_n) begin
      eg_beat <= 0;
      lists_done <= 0;
      held_valid <= 1'b0;
      last_accept_cycle <= -1000;
      if (reset_edges >= 1 && (eg_valid !== 1'b0 || cin_credit !== 1'b0 || st_credit !== '0))
        fail("egress valid or a credit pulse during reset");
    end else begin
      // Data holds while valid waits for ready
      if (held_valid && (!eg_valid || {eg_last, eg_tag, eg_data} !== held_beat))
        fail("egress beat changed or dropped while not accepted");
      held_valid <= eg_valid && !eg_ready;
      held_beat <= {eg_last, eg_tag, eg_data};

      if (eg_valid && !held_valid) begin
        if (eg_beat == 0) begin
          automatic int list = first_beat_cycle.size();
          first_beat_cycle.push_back(cycle);
          if (list >= arrival_cycle.size())
            fail("egress list before its chain list");
          else begin
            automatic int due;
            if (latency < 0)
              latency = cycle - arrival_cycle[list];
            due = arrival_cycle[list] + latency;
            if (last_accept_cycle + 1 > due)
              due = last_accept_cycle + 1;
            if (cycle != due)
              fail($sformatf("list %0d starts on egress %0d cycles after arrival, expected %0d", list, cycle - arrival_cycle[list], due - arrival_cycle[list]));
          end
        end else if (cycle != last_accept_cycle + 1)
          fail($sformatf("egress beat %0d presented %0d cycles after the one before", eg_beat, cycle - last_accept_cycle));
      end

      if (eg_valid && eg_ready) begin
        if (eg_expected.size() == 0)
          fail($sformatf("unexpected egress beat with tag %0d", eg_tag));
        else begin
          automatic egress_beat_t want = eg_expected.pop_front();
          if (eg_tag !== want.tag)
            fail($sformatf("list %0d beat %0d has tag %0d, expected %0d", want.list, eg_beat, eg_tag, want.tag));
          if (eg_last !== want.last)
            fail($sformatf("list %0d beat %0d has last %b", want.list, eg_beat, eg_last));
          for (int e = 0; e < BEAT_ENTRIES; e++)
            if (eg_data[64*e +: 64] !== want.data[64*e +: 64]) begin
              fail($sformatf("list %0d entry %0d is %h, expected %h", want.list, eg_beat * BEAT_ENTRIES + e, eg_data[64*e +: 64], want.data[64*e +: 64]));
              break;
            end
        end
        last_accept_cycle <= cycle;
        if (eg_beat == EG_BEATS - 1)
          lists_done <= lists_done + 1;
        eg_beat <= (eg_beat + 1) % EG_BEATS;
      end

      if (stall_left > 0) begin
        eg_ready <= 1'b0;
        stall_left <= stall_left - 1;
      end else if (eg_stall_cycles > 0 && $urandom_range(199) == 0) begin
        eg_ready <= 1'b0;
        stall_left <= eg_stall_cycles;
      end else
        eg_ready <= $urandom_range(99) < eg_ready_pct;
    end
  end

  // --------------------------------------------------------------------------
  // Status monitor
  // --------------------------------------------------------------------------

  // Busy from shortly after a list's first record until the list has left
  always @(posedge clk)
    if (rst_n && lists_done < records_sent.size() && records_sent[lists_done] != 0
        && first_record_cycle[lists_done] + 3 <= cycle && sts_busy !== 1'b1)
      fail($sformatf("not busy while list %0d is held", lists_done));

  always @(posedge clk)
    if (rst_n)
      events_seen = events_seen | sts_event;

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------

  // Place one list's records on their lanes, timed by the arrival style
  function automatic void schedule_records(int list, record_t records[$]);
    int base_cycle = cycle;
    int lagging = $urandom_range(NUM_PORTS - 1);
    foreach (records[i]) begin
      int lane = int'(records[i][67:64]) % NUM_PORTS;
      int not_before = 0;
      case (arrival)
        "late":       not_before = base_cycle + 20 + $urandom_range(40) * list;
        "interleave": not_before = base_cycle + $urandom_range(30) * list + (lane == lagging ? 60 : 0) + $urandom_range(20);
        // Lane 2 sends at once and fills its record buffer, which stays full until the others start
        "ahead":      not_before = (lane == 2) ? 0 : base_cycle + 300;
        default:      not_before = 0;
      endcase
      lane_queue[lane].push_back(records[i]);
      lane_list[lane].push_back(list);
      lane_not_before[lane].push_back(not_before);
    end
  endfunction

  task automatic read_cases(string path);
    int    fd;
    int    count;
    string word;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    void'($fgets(line, fd));
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "peers") begin
        int peers;
        count = $fscanf(fd, "%d", peers);
        wait_idle(20000, "peer count change");
        cfg_peers = PEERS_W'(peers);
        wait_cycles(4);
      end else if (word == "list") begin
        string name;
        int tag, records;
        logic [PROB_W-1:0] top_p;
        logic [STS_NORM_W-1:0] events;
        record_t pending[$];
        chain_list_t item;
        count = $fscanf(fd, "%s %d %h %h %d", name, tag, top_p, events, records);
        for (int i = 0; i < records; i++) begin
          int lane, peer;
          logic [31:0] max, sum;
          count = $fscanf(fd, "%s %d %d %h %h", word, lane, peer, max, sum);
          pending.push_back({TAG_W'(tag), PEER_W'(peer), max, sum});
        end
        item.tag = TAG_W'(tag);
        item.top_p = top_p;
        count = $fscanf(fd, "%s", word);
        for (int i = 0; i < LIST_LEN; i++) begin
          entry_t value;
          count = $fscanf(fd, "%h", value);
          item.entries[i*ENTRY_W +: ENTRY_W] = value;
        end
        count = $fscanf(fd, "%s", word);
        for (int b = 0; b < EG_BEATS; b++) begin
          egress_beat_t beat;
          logic [BEAT_W-1:0] data;
          count = $fscanf(fd, "%h", data);
          beat.data = data;
          beat.tag = TAG_W'(tag);
          beat.last = b == EG_BEATS - 1;
          beat.list = lists.size();
          eg_expected.push_back(beat);
        end
        records_due.push_back(records);
        records_sent.push_back(0);
        first_record_cycle.push_back(0);
        list_events.push_back(int'(events));
        schedule_records(lists.size(), pending);
        lists.push_back(item);
        if (serial)
          wait_list(lists.size() - 1, name);
      end
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // One list alone, so that its events can be checked
  task automatic wait_list(int list, string name);
    int waited = 0;
    while (lists_done <= list && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("list %0d (%s) not seen on egress", list, name));
    wait_cycles(30);
    if (int'(events_seen) != list_events[list])
      fail($sformatf("list %0d (%s): events %b, expected %b", list, name, events_seen, STS_NORM_W'(list_events[list])));
    events_seen = '0;
  endtask

  // Core reset in mid-traffic; every queued list is dropped
  task automatic reset_in_traffic(int after_lists, int delay);
    wait (lists_sent >= after_lists);
    repeat (delay) @(posedge clk);
    @(negedge clk);
    $display("core reset at cycle %0d, %0d of %0d lists out", cycle, lists_done, lists.size());
    rst_n = 1'b0;
    lists.delete();
    list_events.delete();
    records_due.delete();
    records_sent.delete();
    first_record_cycle.delete();
    eg_expected.delete();
    arrival_cycle.delete();
    first_beat_cycle.delete();
    for (int k = 0; k < NUM_PORTS; k++) begin
      lane_queue[k].delete();
      lane_list[k].delete();
      lane_not_before[k].delete();
    end
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    events_seen = '0;
  endtask

  task automatic wait_idle(int limit, string phase);
    int waited = 0;
    while ((lists_done < lists.size() || sts_busy !== 1'b0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d of %0d lists seen on egress after %0d cycles", phase, lists_done, lists.size(), limit));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    string cases;
    int expected_events = 0;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    cases = "norm_mixed";

    case (test)
      "workload":     cases = "norm_mixed";
      "peers":        begin cases = "norm_peers"; arrival = "interleave"; end
      "late":         arrival = "late";
      "interleave":   arrival = "interleave";
      "backpressure": begin arrival = "interleave"; eg_ready_pct = 40; end
      "stall":        eg_stall_cycles = 400;
      "reset":        begin arrival = "interleave"; eg_ready_pct = 80; end
      "special":      begin cases = "norm_special"; serial = 1'b1; end
      "nan_keys":     begin cases = "norm_nan"; serial = 1'b1; end
      "top_p":        begin cases = "norm_top_p"; vary_top_p = 1'b1; eg_ready_pct = 70; end
      "tiny":         begin cases = "norm_tiny"; serial = 1'b1; end
      "ahead":        begin cases = "norm_ahead"; arrival = "ahead"; end
      default:        fail($sformatf("unknown test %s", test));
    endcase

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);

    read_cases($sformatf("tests/cases/%s.txt", cases));
    if (test == "reset") begin
      reset_in_traffic(5, 2 + $urandom_range(4));
      read_cases($sformatf("tests/cases/%s.txt", cases));
      reset_in_traffic(7, 10 + $urandom_range(6));
      read_cases($sformatf("tests/cases/%s.txt", cases));
    end
    wait_idle(40000, test);
    wait_cycles(50);

    if (eg_expected.size() != 0)
      fail($sformatf("%0d egress beats never arrived", eg_expected.size()));
    if (sts_busy !== 1'b0)
      fail("busy after the last list");
    if (!serial) begin
      foreach (list_events[i])
        expected_events |= list_events[i];
      if (int'(events_seen) != expected_events)
        fail($sformatf("events %b, expected %b", events_seen, STS_NORM_W'(expected_events)));
    end
    if (test == "stall" && all_lanes_blocked == 0)
      fail("the statistics credits of every lane were never used up");
    if (test == "ahead" && credits_out[2] == 0)
      fail("lane 2 never used up its statistics credits");
    if (latency >= 0)
      $display("FIGURE norm_latency_cycles %0d", latency);
    else
      fail("no list reached egress");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(100_000.0 * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
