module zsm_regs
  import zsm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_valid,
  input  logic reg_write,
  // bits 1:0 of the byte address are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic [31:0] reg_rdata,
  output channel_cfg_t cfg [NUM_CHANNELS],
  output logic [NUM_CHANNELS-1:0] table_wr_en,
  output logic [4:0] table_index,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata [NUM_CHANNELS],
  input  logic [NUM_CHANNELS-1:0] drop_event,
  input  logic [NUM_CHANNELS-1:0] lost_event,
  input  logic [NUM_CHANNELS-1:0] ovr_event,
  input  logic [NUM_CHANNELS-1:0] readout_pending,
  input  logic busy_event,
  output logic window_req,
  output logic window_write,
  output logic [7:0] window_addr,
  output logic [15:0] window_wdata,
  input  logic window_done,
  input  logic [15:0] window_rdata,
  input  logic scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WINDOW,
    TABLE
  } state_t;

  state_t state_q;
  logic done_q;
  logic window_req_q;
  logic is_global;
  logic is_window;
  logic is_table;
  logic [NUM_CHANNELS-1:0] selected;
  logic [NUM_CHANNELS-1:0] table_wr_q;
  logic table_clk;
  logic [4:0] table_index_q;
  logic [31:0] table_wdata_q;
  logic [31:0] channel_rdata [NUM_CHANNELS];
  logic table_read;
  logic [31:0] table_word;
  logic table_word_clk;
  logic [31:0] table_word_q;
  logic [31:0] global_rdata;
  logic [31:0] local_rdata;
  logic [31:0] read_value;
  logic load_rdata;
  logic rdata_clk;
  logic [31:0] rdata_q;
  logic write_perf;
  logic perf_clear;
  logic perf_count;
  logic run_clk;
  logic run_q;
  logic cycles_clk;
  logic busy_clk;
  logic [31:0] cycles_q;
  logic [31:0] busy_q;
  logic write_skip;
  logic skip_event;
  logic [7:0] skip_count_q;
  logic [3:0] enabled;
  logic [3:0] pending;

  // address decode; bits 1:0 are ignored
  assign is_window = (reg_addr[11:10] == ADDR_WINDOW[11:10]);
  assign is_global = (reg_addr[11:8] == 4'd0);
  assign is_table = reg_addr[7];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_select
    assign selected[c] = (reg_addr[11:8] == 4'(c + 1));
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done_q <= 1'b0;
      window_req_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (reg_valid && is_window) begin
            window_req_q <= 1'b1;
            state_q <= WINDOW;
          end else if (reg_valid && table_read) begin
            state_q <= TABLE;
          end else if (reg_valid) begin
            state_q <= ACCESS;
          end
        end
        TABLE: begin
          state_q <= ACCESS;
        end
        ACCESS: begin
          done_q <= 1'b1;
          state_q <= IDLE;
        end
        default: begin
          if (window_done) begin
            window_req_q <= 1'b0;
            done_q <= 1'b1;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Table port. Index and data are registered on the way to the channels,
  // so the write strobe and the read data follow one cycle after reg_valid.
  zsm_clock_gate u_gate_table (
    .clk(clk),
    .enable(reg_valid && is_table && (|selected)),
    .test_enable(scan_en),
    .gclk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_index_q <= reg_addr[6:2];
    table_wdata_q <= reg_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wr_q <= '0;
    end else if (reg_valid && reg_write && is_table) begin
      table_wr_q <= selected;
    end else begin
      table_wr_q <= '0;
    end
  end

  assign table_wr_en = table_wr_q;
  assign table_index = table_index_q;
  assign table_wdata = table_wdata_q;

  // A table read takes one cycle more. The selected channel's word is
  // registered before the read multiplexer, because the path from the index
  // through the channel's table multiplexer and on to rdata_q misses the clock.
  assign table_read = !reg_write && is_table && (|selected);

  always_comb begin
    table_word = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (selected[c]) begin
        table_word = table_rdata[c];
      end
    end
  end

  zsm_clock_gate u_gate_table_word (
    .clk(clk),
    .enable(state_q == TABLE),
    .test_enable(scan_en),
    .gclk(table_word_clk)
  );

  always_ff @(posedge table_word_clk) begin
    table_word_q <= table_word;
  end

  // channel registers
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    zsm_reg_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .write_en(reg_valid && reg_write && selected[c]),
      .word(reg_addr[7:2]),
      .wdata(reg_wdata[15:0]),
      .ovr_event(ovr_event[c]),
      .drop_event(drop_event[c]),
      .lost_event(lost_event[c]),
      .cfg(cfg[c]),
      .rdata(channel_rdata[c]),
      .scan_en(scan_en)
    );
  end

  // performance counters
  assign write_perf = reg_valid && reg_write && is_global && (reg_addr[7:2] == ADDR_PERF_CTRL[7:2]);
  assign perf_clear = write_perf && reg_wdata[0];

  // Both counters stop when PERF_CYCLES is full, so that the busy ratio
  // stays valid over the counted interval.
  assign perf_count = run_q && !(&cycles_q);

  zsm_clock_gate u_gate_run (
    .clk(clk),
    .enable(write_perf),
    .test_enable(scan_en),
    .gclk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= reg_wdata[0];
    end
  end

  zsm_clock_gate u_gate_cycles (
    .clk(clk),
    .enable(perf_clear || perf_count),
    .test_enable(scan_en),
    .gclk(cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_q <= '0;
    end else if (perf_clear) begin
      cycles_q <= '0;
    end else begin
      cycles_q <= cycles_q + 32'd1;
    end
  end

  zsm_clock_gate u_gate_busy (
    .clk(clk),
    .enable(perf_clear || (perf_count && busy_event)),
    .test_enable(scan_en),
    .gclk(busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else if (perf_clear) begin
      busy_q <= '0;
    end else begin
      busy_q <= busy_q + 32'd1;
    end
  end

  // Skipped frames. At most one bit of ovr_event is set in a cycle, because
  // the power stage writes one frame at a time. The counter has no clock gate,
  // so that its flip-flops can join an ungated leaf of the existing clock tree.
  assign write_skip = reg_valid && reg_write && is_global && (reg_addr[7:2] == ADDR_SKIP_COUNT[7:2]);
  assign skip_event = |ovr_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count_q <= '0;
    end else if (write_skip) begin
      skip_count_q <= {7'd0, skip_event};
    end else if (skip_event && !(&skip_count_q)) begin
      skip_count_q <= skip_count_q + 8'd1;
    end
  end

  // global registers
  always_comb begin
    enabled = '0;
    pending = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      enabled[c] = cfg[c].enable;
      pending[c] = readout_pending[c];
    end
  end

  always_comb begin
    global_rdata = '0;
    case (reg_addr[7:2])
      ADDR_ID[7:2]: begin
        global_rdata = ID_VALUE;
      end
      ADDR_STATUS[7:2]: begin
        global_rdata[3:0] = enabled;
        global_rdata[11:8] = pending;
      end
      ADDR_SKIP_COUNT[7:2]: begin
        global_rdata[7:0] = skip_count_q;
      end
      ADDR_PERF_CTRL[7:2]: begin
        global_rdata[0] = run_q;
      end
      ADDR_PERF_CYCLES[7:2]: begin
        global_rdata = cycles_q;
      end
      ADDR_PERF_BUSY[7:2]: begin
        global_rdata = busy_q;
      end
      default: begin
        global_rdata = '0;
      end
    endcase
  end

  // read data; unlisted addresses fall through to 0
  always_comb begin
    local_rdata = is_global ? global_rdata : '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (selected[c]) begin
        local_rdata = is_table ? table_word_q : channel_rdata[c];
      end
    end
  end

  assign read_value = (state_q == WINDOW) ? {16'd0, window_rdata} : local_rdata;
  assign load_rdata = !reg_write && ((state_q == ACCESS) || ((state_q == WINDOW) && window_done));

  zsm_clock_gate u_gate_rdata (
    .clk(clk),
    .enable(load_rdata),
    .test_enable(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  assign reg_done = done_q;
  assign reg_rdata = rdata_q;

  // window request, held stable until window_done
  assign window_req = window_req_q;
  assign window_write = reg_write;
  assign window_addr = reg_addr[9:2];
  assign window_wdata = reg_wdata[15:0];

  // one access at a time, one window answer per request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (reg_valid) begin
        a_valid_when_idle : assert (state_q == IDLE);
      end
      if (window_done) begin
        a_done_when_asked : assert (window_req_q);
      end
    end
  end

endmodule
