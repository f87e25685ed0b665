// ----------------------------------------------------------------------------
// sre_lane_banks.sv       Run banks, write arbitration and first entries
// ----------------------------------------------------------------------------

module sre_lane_banks
  import sre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Reads
  input  logic [NUM_BANKS-1:0]                  read_enable,
  input  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] read_address,
  output logic [NUM_BANKS-1:0][ENTRY_W-1:0]     read_data,

  // Write-back, always granted
  input  logic [NUM_BANKS-1:0]                  wb_banks,
  input  logic [BANK_ADDR_W-1:0]                wb_address,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     wb_data,

  // Upstream list rows
  input  logic                                  up_valid,
  input  logic [BANK_ADDR_W-1:0]                up_address,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     up_data,
  output logic                                  up_grant,

  // Ingress half rows
  input  logic                                  in_valid,
  input  logic                                  in_half,
  input  logic [BANK_ADDR_W-1:0]                in_address,
  input  logic [BEAT_ENTRIES-1:0][ENTRY_W-1:0]  in_data,
  output logic                                  in_grant,

  // First entry of every slot
  input  logic [SLOT_W-1:0]                     first_slot_a,
  input  logic [SLOT_W-1:0]                     first_slot_b,
  output logic [ENTRY_W-1:0]                    first_a,
  output logic [ENTRY_W-1:0]                    first_b
);

  localparam int HALF = NUM_BANKS / 2;

  // ==========================================================================
  // Write arbitration
  // ==========================================================================

  logic [NUM_BANKS-1:0] in_banks;
  logic                 wb_any;

  assign wb_any   = |wb_banks;
  assign in_banks = in_half ? {{HALF{1'b1}}, {HALF{1'b0}}} : {{HALF{1'b0}}, {HALF{1'b1}}};
  assign up_grant = up_valid & ~wb_any;
  assign in_grant = in_valid & ~up_grant & ~|(in_banks & wb_banks);

  logic [NUM_BANKS-1:0]                  write_next;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] write_address_next;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     write_data_next;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_next[b]         = 1'b0;
      write_address_next[b] = in_address;
      write_data_next[b]    = in_data[b % BEAT_ENTRIES];
      if (wb_banks[b]) begin
        write_next[b]         = 1'b1;
        write_address_next[b] = wb_address;
        write_data_next[b]    = wb_data[b];
      end else if (up_grant) begin
        write_next[b]         = 1'b1;
        write_address_next[b] = up_address;
        write_data_next[b]    = up_data[b];
      end else if (in_grant & in_banks[b]) begin
        write_next[b]         = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bank input registers
  // ==========================================================================

  logic [NUM_BANKS-1:0]                  read_q;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] read_address_q;
  logic [NUM_BANKS-1:0]                  write_q;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] write_address_q;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q  <= '0;
      write_q <= '0;
    end else begin
      read_q  <= read_enable;
      write_q <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q  <= read_address;
    write_address_q <= write_address_next;
    write_data_q    <= write_data_next;
  end

  // ==========================================================================
  // Banks and output registers
  // ==========================================================================

  logic [NUM_BANKS-1:0][BANK_DATA_W-1:0] macro_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sre_sram_64x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_q[b]),
      .read_address  (read_address_q[b]),
      .read_data     (macro_data[b]),
      .write_enable  (write_q[b]),
      .write_address (write_address_q[b]),
      .write_data    ({{(BANK_DATA_W - ENTRY_W){1'b0}}, write_data_q[b]}),
      .write_mask    ({BANK_DATA_W{1'b1}})
    );

    always_ff @(posedge clk) begin
      read_data[b] <= macro_data[b][ENTRY_W-1:0];
    end
  end

  // ==========================================================================
  // First entry table
  // ==========================================================================

  // Bank 0 row 0 of a slot holds the run's first entry. A copy is kept here
  // so that a merge starts with both leads without reading bank 0 twice.
  logic [ENTRY_W-1:0] first_entry [RUN_SLOTS];

  always_ff @(posedge clk) begin
    if (write_q[0] && (write_address_q[0][1:0] == 2'd0)) begin
      first_entry[write_address_q[0][BANK_ADDR_W-1:2]] <= write_data_q[0];
    end
  end

  assign first_a = first_entry[first_slot_a];
  assign first_b = first_entry[first_slot_b];

endmodule
