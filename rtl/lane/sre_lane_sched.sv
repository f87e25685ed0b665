// ----------------------------------------------------------------------------
// sre_lane_sched.sv       Request table, merge schedule and link credits
// ----------------------------------------------------------------------------

module sre_lane_sched
  import sre_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int ENTRY_ID_W = $clog2(ENTRIES),
  parameter int MERGE_ID_W = ENTRY_ID_W + 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Configuration
  input  logic                    armed,
  input  logic                    cfg_enable,
  input  logic [TAG_W-1:0]        cfg_drain_tag,
  input  logic                    has_upstream,
  input  logic [2:0]              local_peers,

  // Ingress headers and shards
  input  logic                    header_valid,
  input  logic [1:0]              header_shard,
  output logic                    header_grant,
  output logic [SLOT_W-1:0]       header_slot,
  output logic [TAG_W-1:0]        header_tag,
  input  logic                    shard_done,
  input  logic [1:0]              shard_done_index,

  // Merge commands
  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic [SLOT_W-1:0]       cmd_slot_a,
  output logic [SLOT_W-1:0]       cmd_slot_b,
  output logic [SLOT_W-1:0]       cmd_slot_out,
  output logic [MERGE_ID_W-1:0]   cmd_id,
  input  logic                    done_valid,
  input  logic [MERGE_ID_W-1:0]   done_id,

  // Upstream lists
  output logic                    want_valid,
  output logic [SLOT_W-1:0]       want_slot,
  output logic [TAG_W-1:0]        want_tag,
  output logic [ENTRY_ID_W-1:0]   want_id,
  input  logic                    want_taken,
  input  logic                    list_done,
  input  logic [ENTRY_ID_W-1:0]   list_done_id,

  // Chain out
  output logic                    chain_read,
  output logic [SLOT_W-1:0]       chain_slot,
  output logic [1:0]              chain_row,
  output logic                    cout_valid,
  output logic [TAG_W-1:0]        cout_tag,
  input  logic                    cout_credit,

  // Statistics credits
  input  logic                    st_credit,

  // Status
  output logic [TAG_W-1:0]        sts_next_tag,
  output logic                    sts_busy
);

  localparam int SLOTS_W = $clog2(RUN_SLOTS + 1);
  localparam int READ_LATENCY = 3;
  localparam int LIST_WAIT_MAX = 3;

  // ==========================================================================
  // Request table
  // ==========================================================================

  logic [ENTRIES-1:0]     entry_valid;
  logic [TAG_W-1:0]       entry_tag        [ENTRIES];
  logic [SLOT_W-1:0]      entry_slot_up    [ENTRIES];
  logic [3:0][SLOT_W-1:0] entry_slot_run   [ENTRIES];
  logic [3:0][SLOT_W-1:0] entry_slot_merge [ENTRIES];
  logic [3:0]             entry_shard      [ENTRIES];
  logic [3:0]             entry_issued     [ENTRIES];
  logic [3:0]             entry_merged     [ENTRIES];
  logic [ENTRIES-1:0]     entry_list;
  logic [ENTRIES-1:0]     entry_credited;

  logic [ENTRY_ID_W-1:0]  head;
  logic [ENTRY_ID_W-1:0]  tail;
  logic [ENTRY_ID_W-1:0]  ingest;
  logic [ENTRY_ID_W-1:0]  upstream_ptr;
  logic [TAG_W-1:0]       next_tag;

  // Decisions of this cycle
  logic                   admit;
  logic                   issue;
  logic                   chain_upgrade;

  // ==========================================================================
  // Merge plan of one request
  // ==========================================================================

  logic has_m0;
  logic has_m1;
  logic has_m2;
  logic has_m3;

  assign has_m0 = (local_peers >= 3'd2);
  assign has_m1 = (local_peers == 3'd4);
  assign has_m2 = (local_peers >= 3'd3);
  assign has_m3 = has_upstream & (local_peers != 3'd0);

  // The local result is the last local merge, or the only run
  function automatic logic local_done(input logic shard0, input logic merged0, input logic merged2, input logic [2:0] peers);
    if (peers >= 3'd3) begin
      return merged2;
    end else if (peers == 3'd2) begin
      return merged0;
    end else begin
      return shard0;
    end
  endfunction

  function automatic logic [SLOT_W-1:0] local_slot(input logic [SLOT_W-1:0] run0, input logic [SLOT_W-1:0] merge0, input logic [SLOT_W-1:0] merge2, input logic [2:0] peers);
    if (peers >= 3'd3) begin
      return merge2;
    end else if (peers == 3'd2) begin
      return merge0;
    end else begin
      return run0;
    end
  endfunction

  // Slots that a request may still hold at its worst point from here on. The
  // second first-level merge waits for the first, so four peers hold at most
  // six slots, the upstream slot included, instead of seven. A
  // request that waits for its upstream list holds its local result and the
  // upstream slot, and only the oldest request also keeps the slot of its
  // chain result in reserve. A younger one takes that slot from spare room
  // when it issues its chain merge.
  function automatic logic [2:0] quota(input logic [3:0] merged, input logic chain_issued, input logic oldest, input logic [2:0] peers, input logic upstream);
    logic [2:0] count;
    logic [2:0] waiting;
    count   = 3'd1;
    waiting = (chain_issued | oldest) ? 3'd3 : 3'd2;
    if (upstream) begin
      case (peers)
        3'd1: count = merged[3] ? 3'd1 : waiting;
        3'd2: count = merged[3] ? 3'd1 : (merged[0] ? waiting : 3'd4);
        3'd3: count = merged[3] ? 3'd1 : (merged[2] ? waiting : (merged[0] ? 3'd4 : 3'd5));
        3'd4: count = merged[3] ? 3'd1 : (merged[2] ? waiting : (merged[1] ? 3'd4 : (merged[0] ? 3'd5 : 3'd6)));
        default: count = 3'd1;
      endcase
    end else begin
      case (peers)
        3'd2: count = merged[0] ? 3'd1 : 3'd3;
        3'd3: count = merged[2] ? 3'd1 : (merged[0] ? 3'd3 : 3'd4);
        3'd4: count = merged[2] ? 3'd1 : (merged[1] ? 3'd3 : (merged[0] ? 3'd4 : 3'd5));
        default: count = 3'd1;
      endcase
    end
    return count;
  endfunction

  // ==========================================================================
  // Slot pool
  // ==========================================================================

  logic [RUN_SLOTS-1:0] slot_free;
  logic [RUN_SLOTS-1:0] slot_release;
  logic [RUN_SLOTS-1:0] slot_take;
  logic [SLOTS_W+1:0]   committed;
  logic [2:0]           admit_quota;

  // Quotas are registered, and an admission or a borrowed chain slot blocks
  // the next two decisions, which would not yet see it in the sum.
  logic [2:0] quota_q [ENTRIES];
  logic       chain_ok_q;
  logic       event_now;
  logic       event_last;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e]) begin
        quota_q[e] <= quota(entry_merged[e], entry_issued[e][3], ENTRY_ID_W'(e) == head, local_peers, has_upstream);
      end else begin
        quota_q[e] <= '0;
      end
    end
  end

  always_comb begin
    committed = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      committed = committed + (SLOTS_W+2)'(quota_q[e]);
    end
  end

  assign admit_quota = quota(4'd0, 1'b0, 1'b0, local_peers, has_upstream);
  assign event_now   = admit | chain_upgrade;

  // Spare room for a younger request's chain result, left even if a request
  // is admitted in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_ok_q <= 1'b0;
      event_last <= 1'b0;
    end else begin
      chain_ok_q <= ((committed + (SLOTS_W+2)'(admit_quota)) < (SLOTS_W+2)'(RUN_SLOTS)) & ~event_now & ~event_last;
      event_last <= event_now;
    end
  end

  // Ingress takes the two lowest free slots and merges the highest
  logic [1:0][SLOT_W-1:0] pick;
  logic [SLOT_W-1:0]      pick_high;

  always_comb begin
    logic [RUN_SLOTS-1:0] remaining;
    remaining = slot_free;
    for (int k = 0; k < 2; k++) begin
      pick[k] = '0;
      for (int s = RUN_SLOTS - 1; s >= 0; s--) begin
        if (remaining[s]) begin
          pick[k] = SLOT_W'(s);
        end
      end
      remaining[pick[k]] = 1'b0;
    end
    pick_high = '0;
    for (int s = 0; s < RUN_SLOTS; s++) begin
      if (slot_free[s]) begin
        pick_high = SLOT_W'(s);
      end
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic [2:0] stat_credits;
  logic       drain_open;
  logic       admit_ready_q;
  logic       admit_window;
  logic       admit_empty;
  logic       admit_shard;
  logic       header_more;
  logic       ingress_blocked;
  logic [1:0] header_takes;

  // Room for the next request is judged a cycle ahead, from state that can
  // only gain room until the next admission. Only the enable and drain tag
  // ports arrive late, so they join at the end.
  // A lane holds at most three requests that still wait for their upstream
  // list, so it stops returning credits when it runs that far ahead.
  logic [ENTRY_ID_W:0] list_pending;
  logic [ENTRIES-1:0]  list_missing;
  logic                list_room;

  assign list_missing = entry_valid & ~entry_list;

  always_comb begin
    list_pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      list_pending = list_pending + (ENTRY_ID_W+1)'(list_missing[e]);
    end
  end

  assign list_room = ~has_upstream | (list_pending < (ENTRY_ID_W+1)'(LIST_WAIT_MAX));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_ready_q <= 1'b0;
    end else begin
      admit_ready_q <= armed
                     & ~event_now
                     & ~event_last
                     & ~entry_valid[tail]
                     & list_room
                     & ((committed + (SLOTS_W+2)'(admit_quota)) <= (SLOTS_W+2)'(RUN_SLOTS))
                     & ((stat_credits != 3'd0) | (local_peers == 3'd0));
    end
  end

  assign drain_open      = cfg_enable | (next_tag != cfg_drain_tag);
  assign admit_window    = admit_ready_q;
  // With three or more free slots the merge's pick differs from both of
  // ingress, so only a nearly full pool makes the merge go first.
  logic [SLOT_W:0] free_count;
  logic            pool_low;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < RUN_SLOTS; i++) begin
      free_count = free_count + (SLOT_W+1)'(slot_free[i]);
    end
  end

  // Registered against six free slots, because at most three are taken in
  // one cycle and the flag is a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_low <= 1'b1;
    end else begin
      pool_low <= (free_count < (SLOT_W+1)'(6));
    end
  end

  assign ingress_blocked = issue & pool_low;

  assign admit_empty  = admit_window & drain_open & (local_peers == 3'd0);
  assign admit_shard  = admit_window & drain_open & header_valid & (header_shard == 2'd0) & ~ingress_blocked;
  assign header_more  = header_valid & (header_shard != 2'd0) & ~ingress_blocked;
  assign header_grant = header_more | admit_shard;
  assign admit        = admit_empty | admit_shard;

  // Slots taken by ingress: the upstream slot and the first run at admission
  always_comb begin
    header_takes = 2'd0;
    header_slot  = pick[0];
    if (admit_shard & has_upstream) begin
      header_takes = 2'd2;
      header_slot  = pick[1];
    end else if (header_grant | admit_empty) begin
      header_takes = 2'd1;
    end
  end

  assign header_tag = (header_shard == 2'd0) ? next_tag : entry_tag[ingest];

  // ==========================================================================
  // Merge issue
  // ==========================================================================

  logic                  issue_found;
  logic [ENTRY_ID_W-1:0] issue_entry;
  logic [1:0]            issue_merge;
  logic [SLOT_W-1:0]     issue_slot_a;
  logic [SLOT_W-1:0]     issue_slot_b;

  // Merges whose inputs are complete, registered per request
  logic [3:0] ready_q [ENTRIES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [3:0] ready;
      ready[0] = has_m0 & entry_shard[e][0] & entry_shard[e][1];
      ready[1] = has_m1 & entry_shard[e][2] & entry_shard[e][3] & entry_merged[e][0];
      ready[2] = has_m2 & entry_merged[e][0] & (has_m1 ? entry_merged[e][1] : entry_shard[e][2]);
      ready[3] = has_m3 & entry_list[e] & local_done(entry_shard[e][0], entry_merged[e][0], entry_merged[e][2], local_peers);
      ready    = ready & ~entry_issued[e] & {4{entry_valid[e]}};
      if (issue && (issue_entry == ENTRY_ID_W'(e))) begin
        ready[issue_merge] = 1'b0;
      end
      if (!rst_n) begin
        ready = '0;
      end
      ready_q[e] <= ready;
    end
  end

  // Fixed order among requests, lowest entry and lowest merge first, with the
  // chain merge of a younger request allowed only from spare room
  logic [ENTRIES-1:0]      head_hot;
  logic [ENTRIES-1:0][3:0] ready_now;
  logic [ENTRIES-1:0]      entry_any;
  logic [ENTRIES-1:0]      entry_pick;
  logic [3:0]              merge_pick;
  logic [3:0]              picked_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready_now[e]    = ready_q[e];
      ready_now[e][3] = ready_q[e][3] & (head_hot[e] | chain_ok_q);
      entry_any[e]    = |ready_now[e];
    end
  end

  assign entry_pick  = entry_any & ~(entry_any - 1'b1);
  assign issue_found = |entry_any;

  always_comb begin
    issue_entry  = '0;
    picked_ready = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_pick[e]) begin
        issue_entry  = issue_entry | ENTRY_ID_W'(e);
        picked_ready = picked_ready | ready_now[e];
      end
    end
  end

  assign merge_pick = picked_ready & ~(picked_ready - 1'b1);

  always_comb begin
    issue_merge = '0;
    for (int m = 0; m < 4; m++) begin
      if (merge_pick[m]) begin
        issue_merge = issue_merge | 2'(m);
      end
    end
  end

  always_comb begin
    issue_slot_a = '0;
    issue_slot_b = '0;
    case (issue_merge)
      2'd0: begin
        issue_slot_a = entry_slot_run[issue_entry][0];
        issue_slot_b = entry_slot_run[issue_entry][1];
      end
      2'd1: begin
        issue_slot_a = entry_slot_run[issue_entry][2];
        issue_slot_b = entry_slot_run[issue_entry][3];
      end
      2'd2: begin
        issue_slot_a = entry_slot_merge[issue_entry][0];
        issue_slot_b = has_m1 ? entry_slot_merge[issue_entry][1] : entry_slot_run[issue_entry][2];
      end
      default: begin
        issue_slot_a = local_slot(entry_slot_run[issue_entry][0], entry_slot_merge[issue_entry][0], entry_slot_merge[issue_entry][2], local_peers);
        issue_slot_b = entry_slot_up[issue_entry];
      end
    endcase
  end

  // Command register towards the merge unit

  assign issue = issue_found & (~cmd_valid | cmd_ready);

  assign chain_upgrade = issue & (issue_merge == 2'd3) & (issue_entry != head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (issue) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_slot_a   <= issue_slot_a;
      cmd_slot_b   <= issue_slot_b;
      cmd_slot_out <= pick_high;
      cmd_id       <= {issue_entry, issue_merge};
    end
  end

  // ==========================================================================
  // Upstream credits, in request order
  // ==========================================================================

  assign want_valid = has_upstream & entry_valid[upstream_ptr] & ~entry_credited[upstream_ptr];
  assign want_slot  = entry_slot_up[upstream_ptr];
  assign want_tag   = entry_tag[upstream_ptr];
  assign want_id    = upstream_ptr;

  // ==========================================================================
  // Chain out
  // ==========================================================================

  logic [7:0]        cout_credits;
  logic              send_ready;
  logic [SLOT_W-1:0] send_slot;
  logic              sending;
  logic [1:0]        send_row;
  logic              send_start;
  logic              send_end;

  always_comb begin
    if (!has_upstream) begin
      send_ready = local_done(entry_shard[head][0], entry_merged[head][0], entry_merged[head][2], local_peers);
      send_slot  = local_slot(entry_slot_run[head][0], entry_slot_merge[head][0], entry_slot_merge[head][2], local_peers);
    end else if (local_peers == 3'd0) begin
      send_ready = entry_list[head];
      send_slot  = entry_slot_up[head];
    end else begin
      send_ready = entry_merged[head][3];
      send_slot  = entry_slot_merge[head][3];
    end
  end

  assign send_start = entry_valid[head] & send_ready & ~sending & (cout_credits != '0);
  assign send_end   = sending & (send_row == 2'd3);
  assign chain_read = sending;
  assign chain_slot = send_slot;
  assign chain_row  = send_row;

  logic [READ_LATENCY-1:0] beat_q;
  logic [TAG_W-1:0]        beat_tag_q [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending      <= 1'b0;
      send_row     <= '0;
      cout_credits <= '0;
      beat_q       <= '0;
    end else begin
      if (send_start) begin
        sending  <= 1'b1;
        send_row <= '0;
      end else if (sending) begin
        send_row <= send_row + 1'b1;
        if (send_end) begin
          sending <= 1'b0;
        end
      end
      cout_credits <= cout_credits + 8'(cout_credit) - 8'(send_start);
      beat_q       <= {beat_q[READ_LATENCY-2:0], sending};
    end
  end

  always_ff @(posedge clk) begin
    beat_tag_q[0] <= entry_tag[head];
    for (int s = 1; s < READ_LATENCY; s++) begin
      beat_tag_q[s] <= beat_tag_q[s-1];
    end
  end

  assign cout_valid = beat_q[READ_LATENCY-1];
  assign cout_tag   = beat_tag_q[READ_LATENCY-1];

  // ==========================================================================
  // Slot releases
  // ==========================================================================

  logic [ENTRY_ID_W-1:0] done_entry;
  logic [1:0]            done_merge;

  assign done_entry = done_id[MERGE_ID_W-1:2];
  assign done_merge = done_id[1:0];

  always_comb begin
    slot_release = '0;
    if (done_valid) begin
      case (done_merge)
        2'd0: begin
          slot_release[entry_slot_run[done_entry][0]] = 1'b1;
          slot_release[entry_slot_run[done_entry][1]] = 1'b1;
        end
        2'd1: begin
          slot_release[entry_slot_run[done_entry][2]] = 1'b1;
          slot_release[entry_slot_run[done_entry][3]] = 1'b1;
        end
        2'd2: begin
          slot_release[entry_slot_merge[done_entry][0]] = 1'b1;
          if (has_m1) begin
            slot_release[entry_slot_merge[done_entry][1]] = 1'b1;
          end else begin
            slot_release[entry_slot_run[done_entry][2]] = 1'b1;
          end
        end
        default: begin
          slot_release[local_slot(entry_slot_run[done_entry][0], entry_slot_merge[done_entry][0], entry_slot_merge[done_entry][2], local_peers)] = 1'b1;
          slot_release[entry_slot_up[done_entry]] = 1'b1;
        end
      endcase
    end
    if (send_end) begin
      slot_release[send_slot] = 1'b1;
    end
  end

  always_comb begin
    slot_take = '0;
    if (header_takes != 2'd0) begin
      slot_take[pick[0]] = 1'b1;
    end
    if (header_takes == 2'd2) begin
      slot_take[pick[1]] = 1'b1;
    end
    if (issue) begin
      slot_take[pick_high] = 1'b1;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_list   <= '0;
      entry_credited <= '0;
      head         <= '0;
      head_hot     <= ENTRIES'(1);
      tail         <= '0;
      ingest       <= '0;
      upstream_ptr <= '0;
      next_tag     <= '0;
      slot_free    <= '1;
      stat_credits <= 3'(STAT_CREDITS);
      for (int e = 0; e < ENTRIES; e++) begin
        entry_shard[e]  <= '0;
        entry_issued[e] <= '0;
        entry_merged[e] <= '0;
      end
    end else begin
      slot_free <= (slot_free & ~slot_take) | slot_release;

      // Admission
      if (admit) begin
        entry_valid[tail]  <= 1'b1;
        entry_list[tail]   <= 1'b0;
        entry_credited[tail] <= 1'b0;
        entry_shard[tail]  <= '0;
        entry_issued[tail] <= '0;
        entry_merged[tail] <= '0;
        tail               <= tail + 1'b1;
        next_tag           <= next_tag + 1'b1;
        if (!admit_empty) begin
          ingest <= tail;
        end
      end
      stat_credits <= stat_credits + 3'(st_credit) - 3'(admit_shard);

      // Shards, merges and lists
      if (shard_done) begin
        entry_shard[ingest][shard_done_index] <= 1'b1;
      end
      if (issue) begin
        entry_issued[issue_entry][issue_merge] <= 1'b1;
      end
      if (done_valid) begin
        entry_merged[done_entry][done_merge] <= 1'b1;
      end
      if (want_taken) begin
        entry_credited[upstream_ptr] <= 1'b1;
        upstream_ptr                 <= upstream_ptr + 1'b1;
      end
      if (list_done) begin
        entry_list[list_done_id] <= 1'b1;
      end

      // Retire after the last chain beat is read
      if (send_end) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 1'b1;
        head_hot          <= {head_hot[ENTRIES-2:0], head_hot[ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      entry_tag[tail]     <= next_tag;
      entry_slot_up[tail] <= pick[0];
    end
    if (header_grant) begin
      entry_slot_run[(header_shard == 2'd0) ? tail : ingest][header_shard] <= header_slot;
    end
    if (issue) begin
      entry_slot_merge[issue_entry][issue_merge] <= pick_high;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign sts_next_tag = next_tag;
  assign sts_busy     = |entry_valid;

endmodule
