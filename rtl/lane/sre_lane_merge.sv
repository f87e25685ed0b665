// ----------------------------------------------------------------------------
// sre_lane_merge.sv       Run select, block fetch and merge contexts
// ----------------------------------------------------------------------------

module sre_lane_merge
  import sre_pkg::*;
#(
  parameter int ID_W = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Merge commands
  input  logic                                 cmd_valid,
  output logic                                 cmd_ready,
  input  logic [SLOT_W-1:0]                    cmd_slot_a,
  input  logic [SLOT_W-1:0]                    cmd_slot_b,
  input  logic [SLOT_W-1:0]                    cmd_slot_out,
  input  logic [ID_W-1:0]                      cmd_id,
  input  logic [ENTRY_W-1:0]                   cmd_lead_a,
  input  logic [ENTRY_W-1:0]                   cmd_lead_b,
  output logic                                 done_valid,
  output logic [ID_W-1:0]                      done_id,

  // Chain beat reads, ahead of every fetch
  input  logic                                 chain_read,
  input  logic [SLOT_W-1:0]                    chain_slot,
  input  logic [1:0]                           chain_row,

  // Bank read ports
  output logic [NUM_BANKS-1:0]                 read_enable,
  output logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] read_address,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]    read_data,

  // Write-back
  output logic [NUM_BANKS-1:0]                 wb_banks,
  output logic [BANK_ADDR_W-1:0]               wb_address,
  output logic [NUM_BANKS-1:0][ENTRY_W-1:0]    wb_data
);

  localparam int WIDTH    = MERGE_W;
  localparam int STAGES   = $clog2(2 * WIDTH);
  localparam int WHEEL    = (STAGES > 4) ? STAGES : 4;
  localparam int BLOCKS   = LIST_LEN / WIDTH;
  localparam int GROUPS   = NUM_BANKS / WIDTH;
  localparam int GROUP_W  = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int PTR_W    = $clog2(BLOCKS + 1);
  localparam int CTX_W    = $clog2(WHEEL);
  localparam int FETCH_LATENCY = 3;

  localparam logic [1:0] CTX_IDLE   = 2'd0;
  localparam logic [1:0] CTX_LOADED = 2'd1;
  localparam logic [1:0] CTX_ACTIVE = 2'd2;

  // ==========================================================================
  // Context table
  // ==========================================================================

  logic [1:0]         ctx_state     [WHEEL];
  logic [SLOT_W-1:0]  ctx_slot_a    [WHEEL];
  logic [SLOT_W-1:0]  ctx_slot_b    [WHEEL];
  logic [SLOT_W-1:0]  ctx_slot_out  [WHEEL];
  logic [ID_W-1:0]    ctx_id        [WHEEL];
  logic [PTR_W-1:0]   ctx_ptr_a     [WHEEL];
  logic [PTR_W-1:0]   ctx_ptr_b     [WHEEL];
  logic [PTR_W-1:0]   ctx_out_count [WHEEL];
  logic [ENTRY_W-1:0] ctx_lead_a    [WHEEL];
  logic [ENTRY_W-1:0] ctx_lead_b    [WHEEL];

  logic [CTX_W-1:0]   fetch_ctx;

  // Free context for a new command, chosen a cycle ahead. An idle context
  // stays idle until a command takes it, so the choice is still valid.
  logic               accept;
  logic [CTX_W-1:0]   accept_ctx;
  logic               free_found;
  logic [CTX_W-1:0]   free_ctx;

  always_comb begin
    free_found = 1'b0;
    free_ctx   = '0;
    for (int c = WHEEL - 1; c >= 0; c--) begin
      if ((ctx_state[c] == CTX_IDLE) && !(accept && (accept_ctx == CTX_W'(c)))) begin
        free_found = 1'b1;
        free_ctx   = CTX_W'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready  <= 1'b0;
      accept_ctx <= '0;
    end else begin
      cmd_ready  <= free_found;
      accept_ctx <= free_ctx;
    end
  end

  assign accept = cmd_valid & cmd_ready;

  // ==========================================================================
  // Run select for the context at the fetch position
  // ==========================================================================

  logic [1:0]         fetch_state;
  logic               a_exhausted;
  logic               b_exhausted;
  logic               take_a;
  logic               issue_load;
  logic               issue_output;
  logic               issue_bubble;
  logic               issue_read;
  logic               issue_last;
  logic [SLOT_W-1:0]  select_slot;
  logic [PTR_W-1:0]   select_ptr;
  logic [ENTRY_W-1:0] select_lead;
  logic               select_more;

  // Fields of the context at the fetch position, selected by a one-hot ring
  // so that no index can pass the end of the table
  logic [WHEEL-1:0]   fetch_hot;
  logic [PTR_W-1:0]   fetch_ptr_a;
  logic [PTR_W-1:0]   fetch_ptr_b;
  logic [PTR_W-1:0]   fetch_out_count;
  logic [SLOT_W-1:0]  fetch_slot_a;
  logic [SLOT_W-1:0]  fetch_slot_b;
  logic [SLOT_W-1:0]  fetch_slot_out;
  logic [ID_W-1:0]    fetch_id;
  logic [ENTRY_W-1:0] fetch_lead_a;
  logic [ENTRY_W-1:0] fetch_lead_b;

  always_comb begin
    fetch_state     = '0;
    fetch_ptr_a     = '0;
    fetch_ptr_b     = '0;
    fetch_out_count = '0;
    fetch_slot_a    = '0;
    fetch_slot_b    = '0;
    fetch_slot_out  = '0;
    fetch_id        = '0;
    fetch_lead_a    = '0;
    fetch_lead_b    = '0;
    for (int c = 0; c < WHEEL; c++) begin
      if (fetch_hot[c]) begin
        fetch_state     = fetch_state | ctx_state[c];
        fetch_ptr_a     = fetch_ptr_a | ctx_ptr_a[c];
        fetch_ptr_b     = fetch_ptr_b | ctx_ptr_b[c];
        fetch_out_count = fetch_out_count | ctx_out_count[c];
        fetch_slot_a    = fetch_slot_a | ctx_slot_a[c];
        fetch_slot_b    = fetch_slot_b | ctx_slot_b[c];
        fetch_slot_out  = fetch_slot_out | ctx_slot_out[c];
        fetch_id        = fetch_id | ctx_id[c];
        fetch_lead_a    = fetch_lead_a | ctx_lead_a[c];
        fetch_lead_b    = fetch_lead_b | ctx_lead_b[c];
      end
    end
  end

  assign a_exhausted  = (fetch_ptr_a == PTR_W'(BLOCKS));
  assign b_exhausted  = (fetch_ptr_b == PTR_W'(BLOCKS));

  // One lead compare per context, so the fetch position selects one bit
  logic [WHEEL-1:0] lead_a_wins;

  always_comb begin
    for (int c = 0; c < WHEEL; c++) begin
      lead_a_wins[c] = (ctx_lead_a[c] >= ctx_lead_b[c]);
    end
  end

  always_comb begin
    if (fetch_state == CTX_LOADED) begin
      take_a = 1'b1;
    end else if (b_exhausted) begin
      take_a = 1'b1;
    end else if (a_exhausted) begin
      take_a = 1'b0;
    end else begin
      take_a = |(lead_a_wins & fetch_hot);
    end
  end

  assign issue_load   = (fetch_state == CTX_LOADED) & ~chain_read;
  assign issue_output = (fetch_state == CTX_ACTIVE) & ~chain_read;
  assign issue_bubble = (fetch_state == CTX_ACTIVE) & chain_read;
  assign issue_read   = issue_load | issue_output;
  assign issue_last   = issue_output & (fetch_out_count == PTR_W'(BLOCKS - 1));

  assign select_slot  = take_a ? fetch_slot_a : fetch_slot_b;
  assign select_ptr   = take_a ? fetch_ptr_a  : fetch_ptr_b;
  assign select_lead  = take_a ? fetch_lead_a : fetch_lead_b;
  assign select_more  = ((select_ptr + 1'b1) != PTR_W'(BLOCKS)) & ~issue_last;

  // ==========================================================================
  // Bank read addresses
  // ==========================================================================

  // A fetch of block i reads entries iW+1 to iW+W of the chosen run. The
  // block's first entry is already held as the run's lead, and the last word
  // read is the lead of the next block, so both leads stay in registers and
  // no bank is read twice in one cycle.
  logic [6:0] fetch_start;

  assign fetch_start = 7'((select_ptr * WIDTH) + 1);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [3:0] offset;
      logic [6:0] entry;
      offset          = 4'(b) - fetch_start[3:0];
      entry           = fetch_start + 7'(offset);
      read_enable[b]  = 1'b0;
      read_address[b] = {select_slot, entry[5:4]};
      if (chain_read) begin
        read_enable[b]  = 1'b1;
        read_address[b] = {chain_slot, chain_row};
      end else if (issue_read) begin
        if ((int'(offset) < WIDTH) && (entry < 7'(LIST_LEN))) begin
          read_enable[b] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Fetch pipeline, aligned with the bank read latency
  // ==========================================================================

  typedef struct packed {
    logic               pass;
    logic               block_valid;
    logic               hold;
    logic               last;
    logic               update;
    logic               update_a;
    logic [CTX_W-1:0]   ctx;
    logic [GROUP_W-1:0] group;
    logic [ENTRY_W-1:0] lead;
    logic [SLOT_W-1:0]  slot_out;
    logic [PTR_W-1:0]   out_index;
    logic [ID_W-1:0]    id;
  } fetch_t;

  fetch_t fetch_now;
  fetch_t fetch_q [FETCH_LATENCY];

  always_comb begin
    fetch_now             = '0;
    fetch_now.pass        = issue_read | issue_bubble;
    fetch_now.block_valid = issue_read;
    fetch_now.hold        = issue_load | issue_bubble;
    fetch_now.last        = issue_last;
    fetch_now.update      = issue_read & select_more;
    fetch_now.update_a    = take_a;
    fetch_now.ctx         = fetch_ctx;
    fetch_now.group       = GROUP_W'(select_ptr % GROUPS);
    fetch_now.lead        = select_lead;
    fetch_now.slot_out    = fetch_slot_out;
    fetch_now.out_index   = fetch_out_count;
    fetch_now.id          = fetch_id;
  end

  always_ff @(posedge clk) begin
    fetch_q[0] <= fetch_now;
    for (int s = 1; s < FETCH_LATENCY; s++) begin
      fetch_q[s] <= fetch_q[s-1];
    end
    if (!rst_n) begin
      for (int s = 0; s < FETCH_LATENCY; s++) begin
        fetch_q[s].pass   <= 1'b0;
        fetch_q[s].update <= 1'b0;
      end
    end
  end

  fetch_t arrive;

  assign arrive = fetch_q[FETCH_LATENCY-1];

  // ==========================================================================
  // Network input
  // ==========================================================================

  logic [WIDTH-1:0][ENTRY_W-1:0] net_block;
  logic [WIDTH-1:0][ENTRY_W-1:0] net_upper;
  logic [ENTRY_W-1:0]            next_lead;

  typedef struct packed {
    logic               hold;
    logic               last;
    logic [SLOT_W-1:0]  slot_out;
    logic [PTR_W-1:0]   out_index;
    logic [ID_W-1:0]    id;
  } pass_t;

  pass_t net_in_ctrl;
  pass_t net_out_ctrl;
  logic  net_out_valid;

  always_comb begin
    net_block[0] = arrive.block_valid ? arrive.lead : '0;
    for (int j = 1; j < WIDTH; j++) begin
      net_block[j] = arrive.block_valid ? read_data[(int'(arrive.group) % GROUPS) * WIDTH + j] : '0;
    end
    next_lead = read_data[((int'(arrive.group) + 1) % GROUPS) * WIDTH];
  end

  always_comb begin
    net_in_ctrl           = '0;
    net_in_ctrl.hold      = arrive.hold;
    net_in_ctrl.last      = arrive.last;
    net_in_ctrl.slot_out  = arrive.slot_out;
    net_in_ctrl.out_index = arrive.out_index;
    net_in_ctrl.id        = arrive.id;
  end

  sre_lane_bitonic #(
    .WIDTH  (WIDTH),
    .ENTRY  (ENTRY_W),
    .EXTRA  (WHEEL - STAGES),
    .CTRL_W ($bits(pass_t))
  ) u_bitonic (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (arrive.pass),
    .in_keep     (arrive.hold),
    .in_last     (arrive.last),
    .in_block    (net_block),
    .in_ctrl     (net_in_ctrl),
    .out_upper   (net_upper),
    .out_valid   (net_out_valid),
    .out_ctrl    (net_out_ctrl)
  );

  // ==========================================================================
  // Write-back of each output block
  // ==========================================================================

  logic       wb_valid;
  logic [1:0] wb_row;

  assign wb_valid   = net_out_valid & ~net_out_ctrl.hold;
  assign wb_row     = 2'((net_out_ctrl.out_index * WIDTH) / NUM_BANKS);
  assign wb_address = {net_out_ctrl.slot_out, wb_row};
  assign done_valid = wb_valid & net_out_ctrl.last;
  assign done_id    = net_out_ctrl.id;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      wb_banks[b] = 1'b0;
      wb_data[b]  = net_upper[b % WIDTH];
      if ((b / WIDTH) == (int'(net_out_ctrl.out_index) % GROUPS)) begin
        wb_banks[b] = wb_valid;
      end
    end
  end

  // ==========================================================================
  // Context updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ctx <= '0;
      fetch_hot <= WHEEL'(1);
      for (int c = 0; c < WHEEL; c++) begin
        ctx_state[c] <= CTX_IDLE;
      end
    end else begin
      if (fetch_ctx == CTX_W'(WHEEL - 1)) begin
        fetch_ctx <= '0;
      end else begin
        fetch_ctx <= fetch_ctx + 1'b1;
      end
      fetch_hot <= {fetch_hot[WHEEL-2:0], fetch_hot[WHEEL-1]};
      for (int c = 0; c < WHEEL; c++) begin
        if (fetch_hot[c] && issue_load) begin
          ctx_state[c] <= CTX_ACTIVE;
        end
        if (fetch_hot[c] && issue_last) begin
          ctx_state[c] <= CTX_IDLE;
        end
      end
      if (accept) begin
        ctx_state[accept_ctx] <= CTX_LOADED;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < WHEEL; c++) begin
      if (fetch_hot[c] && issue_read && take_a) begin
        ctx_ptr_a[c] <= fetch_ptr_a + 1'b1;
      end
      if (fetch_hot[c] && issue_read && !take_a) begin
        ctx_ptr_b[c] <= fetch_ptr_b + 1'b1;
      end
      if (fetch_hot[c] && issue_output) begin
        ctx_out_count[c] <= fetch_out_count + 1'b1;
      end
    end
    if (arrive.update) begin
      if (arrive.update_a) begin
        ctx_lead_a[arrive.ctx] <= next_lead;
      end else begin
        ctx_lead_b[arrive.ctx] <= next_lead;
      end
    end
    if (accept) begin
      ctx_slot_a[accept_ctx]    <= cmd_slot_a;
      ctx_slot_b[accept_ctx]    <= cmd_slot_b;
      ctx_slot_out[accept_ctx]  <= cmd_slot_out;
      ctx_id[accept_ctx]        <= cmd_id;
      ctx_ptr_a[accept_ctx]     <= '0;
      ctx_ptr_b[accept_ctx]     <= '0;
      ctx_out_count[accept_ctx] <= '0;
      ctx_lead_a[accept_ctx]    <= cmd_lead_a;
      ctx_lead_b[accept_ctx]    <= cmd_lead_b;
    end
  end

endmodule
