// ----------------------------------------------------------------------------
// sre_axil_front.sv    AXI4-Lite front end on the bus clock
// ----------------------------------------------------------------------------

module sre_axil_front (
  input  logic        axi_clk,
  input  logic        bus_rst_n,
  input  logic        bus_sync_n,
  input  logic        core_rst_n,

  // AXI4-Lite pins
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Register file request, held while req is high
  output logic        req,
  output logic        op_write,
  output logic [11:0] op_addr,
  output logic [31:0] op_wdata,
  output logic [3:0]  op_wstrb,

  // Register file answer, valid while ack is high
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [3:0] {
    IDLE,
    OFFER_WRITE,
    OFFER_READ,
    CHECK_WRITE,
    CHECK_READ,
    ISSUE,
    WAIT,
    FAIL,
    RESPOND
  } state_t;

  state_t      state;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        read_turn;
  logic        aw_valid_in;
  logic [11:0] aw_addr_in;
  logic        w_valid_in;
  logic [31:0] w_data_in;
  logic [3:0]  w_strb_in;
  logic        ar_valid_in;
  logic [11:0] ar_addr_in;
  logic        start_write;
  logic        start_read;
  logic        grant_write;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    aw_valid_in <= s_axi_awvalid;
    aw_addr_in  <= s_axi_awaddr;
    w_valid_in  <= s_axi_wvalid;
    w_data_in   <= s_axi_wdata;
    w_strb_in   <= s_axi_wstrb;
    ar_valid_in <= s_axi_arvalid;
    ar_addr_in  <= s_axi_araddr;
  end

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------

  // Each ready is raised for one cycle only after its valid has been seen
  // in the input registers. A valid stays high until its handshake, so the
  // handshake happens at the end of that cycle, and the input registers
  // capture the address and data on the same edge.
  assign start_write = aw_valid_in & w_valid_in;
  assign start_read  = ar_valid_in;
  assign grant_write = start_write & (~start_read | ~read_turn);

  always_ff @(posedge axi_clk) begin
    if (!bus_rst_n) begin
      state         <= IDLE;
      read_turn     <= 1'b0;
      req           <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      bvalid_q      <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      rvalid_q      <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      case (state)

        IDLE: begin
          if (core_rst_n && !ack && (start_write || start_read)) begin
            if (grant_write) begin
              s_axi_awready <= 1'b1;
              s_axi_wready  <= 1'b1;
              read_turn     <= 1'b1;
              state         <= OFFER_WRITE;
            end else begin
              s_axi_arready <= 1'b1;
              read_turn     <= 1'b0;
              state         <= OFFER_READ;
            end
          end
        end

        OFFER_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          state         <= CHECK_WRITE;
        end

        OFFER_READ: begin
          s_axi_arready <= 1'b0;
          state         <= CHECK_READ;
        end

        CHECK_WRITE: begin
          if (aw_valid_in && w_valid_in) begin
            state <= core_rst_n ? ISSUE : FAIL;
          end else begin
            state <= IDLE;
          end
        end

        CHECK_READ: begin
          if (ar_valid_in) begin
            state <= core_rst_n ? ISSUE : FAIL;
          end else begin
            state <= IDLE;
          end
        end

        // The request rises one bus cycle after its address and data, so
        // that the register file can decode them into registers first.
        ISSUE: begin
          req   <= core_rst_n;
          state <= core_rst_n ? WAIT : FAIL;
        end

        // An answer that arrives on the edge where the core reset is seen
        // is dropped, and the transfer ends as a failed one.
        WAIT: begin
          if (!core_rst_n) begin
            req   <= 1'b0;
            state <= FAIL;
          end else if (ack) begin
            req   <= 1'b0;
            state <= RESPOND;
            if (op_write) begin
              bvalid_q    <= 1'b1;
              s_axi_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
            end else begin
              rvalid_q    <= 1'b1;
              s_axi_rresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
            end
          end
        end

        FAIL: begin
          if (core_rst_n) begin
            state <= RESPOND;
            if (op_write) begin
              bvalid_q    <= 1'b1;
              s_axi_bresp <= RESP_SLVERR;
            end else begin
              rvalid_q    <= 1'b1;
              s_axi_rresp <= RESP_SLVERR;
            end
          end
        end

        // A response already presented is held through a core reset,
        // because the bus itself is not in reset.
        RESPOND: begin
          if ((bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state    <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response valids
  // ---------------------------------------------------------------------------

  // The synchronizer's output is cleared as axi_rst_n falls, while the
  // registers above clear only on the second bus edge after it, so the
  // gate holds both valids low at every bus edge in reset.
  assign s_axi_bvalid = bvalid_q & bus_sync_n;
  assign s_axi_rvalid = rvalid_q & bus_sync_n;

  // ---------------------------------------------------------------------------
  // Request and read data registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (state == CHECK_WRITE) begin
      op_write <= 1'b1;
      op_addr  <= aw_addr_in;
      op_wdata <= w_data_in;
      op_wstrb <= w_strb_in;
    end else if (state == CHECK_READ) begin
      op_write <= 1'b0;
      op_addr  <= ar_addr_in;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state == WAIT && core_rst_n && ack && !op_write) begin
      s_axi_rdata <= ack_rdata;
    end else if (state == FAIL && core_rst_n && !op_write) begin
      s_axi_rdata <= '0;
    end
  end

endmodule
