module zsm_apb (
  input  logic pclk,
  input  logic prst_n,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic rst_core_n,
  output logic req,
  input  logic ack,
  output logic write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state_q;
  logic req_q;
  logic pready_q;
  logic pslverr_q;
  logic [1:0] settle_q;
  logic core_up;
  logic ack_sync;
  logic start;
  logic finish;
  logic fail;
  logic hold_clk;
  logic read_clk;
  logic write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] prdata_q;
  logic [31:0] prdata_next;

  // crossings from the core side
  zsm_sync2 u_sync_core (
    .clk(pclk),
    .rst_n(prst_n),
    .d(rst_core_n),
    .q(core_up)
  );

  zsm_sync2 u_sync_ack (
    .clk(pclk),
    .rst_n(prst_n),
    .d(ack),
    .q(ack_sync)
  );

  // The synchronizers restart from zero with prst_n, so no access is
  // decided until they have been refilled; otherwise an access right after
  // presetn would see the core in reset.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // An access is taken on psel alone, because one that started while the
  // slave was held in reset is already in its access phase.
  assign start = (state_q == IDLE) && psel && settle_q[1] && !ack_sync;
  assign fail = (start && !core_up) || ((state_q == WAIT) && !core_up);
  assign finish = fail || ((state_q == WAIT) && ack_sync);

  // transfer control
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= finish;
      pslverr_q <= fail;
      case (state_q)
        IDLE: begin
          if (start && core_up) begin
            req_q <= 1'b1;
            state_q <= WAIT;
          end else if (start) begin
            state_q <= DONE;
          end
        end
        WAIT: begin
          if (finish) begin
            req_q <= 1'b0;
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // held request, no reset
  zsm_clock_gate u_gate_hold (
    .clk(pclk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_q <= pwrite;
    addr_q <= paddr;
    wdata_q <= pwdata;
  end

  // read data of the finished access
  assign prdata_next = (fail || write_q) ? '0 : rdata;

  zsm_clock_gate u_gate_read (
    .clk(pclk),
    .enable(finish),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge prst_n) begin
    if (!prst_n) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= prdata_next;
    end
  end

  assign req = req_q;
  assign write = write_q;
  assign addr = addr_q;
  assign wdata = wdata_q;
  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

  // the response is given only in an access phase
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
    end else if (pready_q) begin
      a_ready_in_access : assert (psel && penable);
    end
  end

endmodule
