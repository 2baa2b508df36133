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

  // VALID PIPELINE
  logic [4:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], key_valid};
    end
  end

  assign channel_valid = valid[4];

  // STAGE 0: KEY ADDITION
  logic [31:0] a0;
  logic [31:0] b0;
  logic [31:0] c0;

  always_ff @(posedge clk) begin
    a0 <= Initial + key0;
    b0 <= Initial + key1;
    c0 <= Initial + key2;
  end

  // STAGE 1: MIX LINES 1 AND 2
  logic [31:0] c1_mix;
  logic [31:0] a1_mix;
  logic [31:0] a1;
  logic [31:0] b1;
  logic [31:0] c1;

  assign c1_mix = (c0 ^ b0) - rot(b0, 14);
  assign a1_mix = (a0 ^ c1_mix) - rot(c1_mix, 11);

  always_ff @(posedge clk) begin
    a1 <= a1_mix;
    b1 <= b0;
    c1 <= c1_mix;
  end

  // STAGE 2: MIX LINES 3 AND 4
  logic [31:0] b2_mix;
  logic [31:0] c2_mix;
  logic [31:0] a2;
  logic [31:0] b2;
  logic [31:0] c2;

  assign b2_mix = (b1 ^ a1) - rot(a1, 25);
  assign c2_mix = (c1 ^ b2_mix) - rot(b2_mix, 16);

  always_ff @(posedge clk) begin
    a2 <= a1;
    b2 <= b2_mix;
    c2 <= c2_mix;
  end

  // STAGE 3: MIX LINES 5 AND 6
  // Only the low six bits of the last line are kept, and they need c[5:0] and
  // b[13:0], so both are cut here.
  logic [31:0] a3_mix;
  logic [13:0] b3_mix;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] b3;                       // bits 7:6 are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  c3;

  assign a3_mix = (a2 ^ c2) - rot(c2, 4);
  assign b3_mix = 14'((b2 ^ a3_mix) - rot(a3_mix, 14));

  always_ff @(posedge clk) begin
    b3 <= b3_mix;
    c3 <= c2[5:0];
  end

  // STAGE 4: MIX LINE 7, MODULO 64
  // The low six bits of rot(b, 24) are b[13:8].
  always_ff @(posedge clk) begin
    channel <= (c3 ^ b3[5:0]) - b3[13:8];
  end

endmodule
