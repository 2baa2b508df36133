// Pipelined lookup3 hashword of three words, reduced to a channel number.
module mcr_hop_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        key_valid,
  input  logic [31:0] key0,
  input  logic [31:0] key1,
  input  logic [31:0] key2,
  output logic        channel_valid,
  output logic [5:0]  channel
);

  localparam logic [31:0] Initial = 32'hDEADBEFB;   // 0xdeadbeef + (3 << 2) + initval 0

  function automatic logic [31:0] rot(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // Each mixing line ends in a 32-bit subtraction of about 3.8 ns at the slow
  // corner after synthesis, so a stage takes one full line. The last two lines
  // only need their low bits and share a stage.

  // VALID PIPELINE
  logic [6:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], key_valid};
    end
  end

  assign channel_valid = valid[6];

  // STAGE 0: KEY ADDITION
  logic [31:0] a0;
  logic [31:0] b0;
  logic [31:0] c0;

  always_ff @(posedge clk) begin
    a0 <= Initial + key0;
    b0 <= Initial + key1;
    c0 <= Initial + key2;
  end

  // STAGE 1: c ^= b; c -= rot(b, 14)
  logic [31:0] a1;
  logic [31:0] b1;
  logic [31:0] c1;

  always_ff @(posedge clk) begin
    a1 <= a0;
    b1 <= b0;
    c1 <= (c0 ^ b0) - rot(b0, 14);
  end

  // STAGE 2: a ^= c; a -= rot(c, 11)
  logic [31:0] a2;
  logic [31:0] b2;
  logic [31:0] c2;

  always_ff @(posedge clk) begin
    a2 <= (a1 ^ c1) - rot(c1, 11);
    b2 <= b1;
    c2 <= c1;
  end

  // STAGE 3: b ^= a; b -= rot(a, 25)
  logic [31:0] a3;
  logic [31:0] b3;
  logic [31:0] c3;

  always_ff @(posedge clk) begin
    a3 <= a2;
    b3 <= (b2 ^ a2) - rot(a2, 25);
    c3 <= c2;
  end

  // STAGE 4: c ^= b; c -= rot(b, 16)
  // From here b is needed in bits 13:0 only.
  logic [31:0] a4;
  logic [13:0] b4;
  logic [31:0] c4;

  always_ff @(posedge clk) begin
    a4 <= a3;
    b4 <= b3[13:0];
    c4 <= (c3 ^ b3) - rot(b3, 16);
  end

  // STAGE 5: a ^= c; a -= rot(c, 4)
  // The next line reads a in bits 13:0 and, rotated, in bits 31:18.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] a5_mix;                   // bits 17:14 are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] a5_low;
  logic [13:0] a5_high;
  logic [13:0] b5;
  logic [5:0]  c5;

  assign a5_mix = (a4 ^ c4) - rot(c4, 4);

  always_ff @(posedge clk) begin
    a5_low <= a5_mix[13:0];
    a5_high <= a5_mix[31:18];
    b5 <= b4;
    c5 <= c4[5:0];
  end

  // STAGE 6: b ^= a; b -= rot(a, 14); c ^= b; c -= rot(b, 24), MODULO 64
  // The low six bits of rot(b, 24) are b[13:8].
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] b6_mix;                   // bits 7:6 are not needed
  /* verilator lint_on UNUSEDSIGNAL */

  assign b6_mix = (b5 ^ a5_low) - a5_high;

  always_ff @(posedge clk) begin
    channel <= (c5 ^ b6_mix[5:0]) - b6_mix[13:8];
  end

endmodule
