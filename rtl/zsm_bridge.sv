module zsm_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic ack,
  input  logic write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic reg_valid,
  output logic reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic reg_done,
  input  logic [31:0] reg_rdata,
  input  logic scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACK
  } state_t;

  state_t state_q;
  logic req_sync;
  logic start;
  logic finish;
  logic dropped;
  logic dropped_q;
  logic valid_q;
  logic ack_q;
  logic hold_clk;
  logic read_clk;
  logic write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;

  zsm_sync2 u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  assign start = (state_q == IDLE) && req_sync;
  assign finish = (state_q == BUSY) && reg_done;

  // A request that falls before its access is done was abandoned by a reset
  // of the APB side. That access is finished without an acknowledge, and a
  // request raised meanwhile is served afterwards as a new one.
  assign dropped = dropped_q || !req_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      valid_q <= 1'b0;
      ack_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      valid_q <= start;
      case (state_q)
        IDLE: begin
          dropped_q <= 1'b0;
          if (req_sync) begin
            state_q <= BUSY;
          end
        end
        BUSY: begin
          dropped_q <= dropped;
          if (reg_done && dropped) begin
            state_q <= IDLE;
          end else if (reg_done) begin
            ack_q <= 1'b1;
            state_q <= ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Held copies of the request, no reset. The APB side keeps its values
  // stable from before req rises, so they are settled when req_sync is seen.
  zsm_clock_gate u_gate_hold (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // held read data, no reset
  zsm_clock_gate u_gate_read (
    .clk(clk),
    .enable(finish),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= reg_rdata;
  end

  assign ack = ack_q;
  assign rdata = rdata_q;
  assign reg_valid = valid_q;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

  // the register file answers only an access it was given
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (reg_done) begin
      a_done_when_busy : assert (state_q == BUSY);
    end
  end

endmodule
