`timescale 1ns/1ps

module zsm_tb_antenna (
  input  logic clk,
  input  logic restart,
  input  logic run,
  input  logic paced,
  input  logic [31:0] limit,
  input  logic [31:0] step,
  input  logic [31:0] amp,
  input  logic [31:0] seed,
  input  logic [31:0] nshift,
  input  logic [31:0] ovr_period,
  input  logic [31:0] ovr_len,
  input  logic [31:0] ovr_start,
  output logic [31:0] tdata,
  output logic tvalid,
  output logic tuser,
  output logic [31:0] count
);

  // 12,288 valid cycles in every 13,000
  localparam int PACE_VALID = 12288;
  localparam int PACE_CYCLES = 13000;

  logic signed [15:0] sine [0:1023];
  logic [31:0] noise_state;
  logic [31:0] phase;
  int pace;

  logic [31:0] x;
  logic [9:0] ph;
  longint tone_i;
  longint tone_q;
  int noise_i;
  int noise_q;
  bit take;

  task automatic load(input string path);
    $readmemh(path, sine);
  endtask

  function automatic logic [15:0] sat16(input longint v);
    if (v > 32767) return 16'h7fff;
    if (v < -32768) return 16'h8000;
    return v[15:0];
  endfunction

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tuser = 1'b0;
    count = '0;
    noise_state = '0;
    phase = '0;
    pace = 0;
  end

  always @(posedge clk) begin
    if (restart) begin
      count <= '0;
      noise_state <= seed;
      phase <= '0;
      pace <= PACE_CYCLES - PACE_VALID;
      tvalid <= 1'b0;
      tuser <= 1'b0;
      tdata <= '0;
    end else begin
      take = run && count < limit;
      if (take && paced) begin
        if (pace + PACE_VALID >= PACE_CYCLES) begin
          pace <= pace + PACE_VALID - PACE_CYCLES;
        end else begin
          pace <= pace + PACE_VALID;
          take = 1'b0;
        end
      end

      if (take) begin
        x = noise_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        ph = phase[31:22];
        noise_i = int'($signed(x[15:0])) >>> nshift;
        noise_q = int'($signed(x[31:16])) >>> nshift;
        tone_i = (longint'($signed(amp)) * longint'(sine[ph + 10'd256])) >>> 15;
        tone_q = (longint'($signed(amp)) * longint'(sine[ph])) >>> 15;
        tdata <= {sat16(tone_q + longint'(noise_q)), sat16(tone_i + longint'(noise_i))};
        tuser <= ovr_period != 0 && count >= ovr_start
                 && ((count - ovr_start) % ovr_period) < ovr_len;
        tvalid <= 1'b1;
        noise_state <= x;
        phase <= phase + step;
        count <= count + 1;
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
