package mcr_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_BRIDGE      = 16'h0004;
  localparam logic [15:0] ADDR_CTRL        = 16'h0100;
  localparam logic [15:0] ADDR_STATUS      = 16'h0104;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h0108;
  localparam logic [15:0] ADDR_SFD0        = 16'h010C;
  localparam logic [15:0] ADDR_SFD1        = 16'h0110;
  localparam logic [15:0] ADDR_POWER_FLOOR = 16'h0114;
  localparam logic [15:0] ADDR_RESERVE     = 16'h0118;
  localparam logic [15:0] ADDR_DROP_COUNT  = 16'h011C;
  localparam logic [15:0] ADDR_SLOT_BUSY   = 16'h0120;
  localparam logic [15:0] ADDR_SLOT_CHAN0  = 16'h0124;
  localparam logic [15:0] ADDR_SLOT_CHAN1  = 16'h0128;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h012C;
  localparam logic [15:0] ADDR_MAP0        = 16'h0130;
  localparam logic [15:0] ADDR_MAP1        = 16'h0134;
  localparam logic [15:0] ADDR_TRACKER     = 16'h0138;
  localparam logic [15:0] ADDR_COEF        = 16'h1000;
  localparam logic [15:0] ADDR_MAC         = 16'h2000;
  localparam logic [15:0] ADDR_TIMING      = 16'h3000;
  localparam logic [15:0] ADDR_POWER       = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h4D43_5201;

  // Configuration registers in the clk domain: address, reset value, writable bits
  localparam int CONFIG_COUNT = 6;
  localparam logic [15:0] CONFIG_ADDR [CONFIG_COUNT] = '{
    ADDR_CTRL, ADDR_THRESHOLD, ADDR_SFD0, ADDR_SFD1, ADDR_POWER_FLOOR, ADDR_RESERVE
  };
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0, 32'h2, 32'h904E, 32'h6F4E, 32'h0, 32'h2
  };
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h1, 32'h3, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hF
  };

  // Read-only registers and their reset values
  localparam int STATUS_REG_COUNT = 10;
  localparam logic [15:0] STATUS_REG_ADDR [STATUS_REG_COUNT] = '{
    ADDR_STATUS, ADDR_DROP_COUNT, ADDR_SLOT_BUSY, ADDR_SLOT_CHAN0, ADDR_SLOT_CHAN1,
    ADDR_FRAME_COUNT, ADDR_MAP0, ADDR_MAP1, ADDR_TRACKER, ADDR_BRIDGE
  };

  // Addresses that the register map does not list
  localparam int UNMAPPED_COUNT = 16;
  localparam logic [15:0] UNMAPPED_ADDR [UNMAPPED_COUNT] = '{
    16'h0008, 16'h00FC, 16'h0102, 16'h013C, 16'h0140, 16'h0200, 16'h0FFC, 16'h1400,
    16'h1FFC, 16'h2800, 16'h2FFC, 16'h3400, 16'h4100, 16'h5000, 16'h8000, 16'hFFFC
  };

  // FAN SFD values after reset
  localparam logic [15:0] SFD0_RESET = 16'h904E;
  localparam logic [15:0] SFD1_RESET = 16'h6F4E;

  // DH1CF HASH
  function automatic logic [31:0] rot(input logic [31:0] x, input int k);
    return (x << k) | (x >> (32 - k));
  endfunction

  function automatic logic [31:0] hashword3(input logic [31:0] k0, input logic [31:0] k1,
                                            input logic [31:0] k2);
    logic [31:0] a, b, c;
    a = 32'hdeadbefb + k0;
    b = 32'hdeadbefb + k1;
    c = 32'hdeadbefb + k2;
    c ^= b; c -= rot(b, 14);
    a ^= c; a -= rot(c, 11);
    b ^= a; b -= rot(a, 25);
    c ^= b; c -= rot(b, 16);
    a ^= c; a -= rot(c, 4);
    b ^= a; b -= rot(a, 14);
    c ^= b; c -= rot(b, 24);
    return c;
  endfunction

  function automatic int neighbor_channel(input logic [15:0] slot_number, input logic [63:0] mac);
    logic [31:0] h;
    h = hashword3({16'h0, slot_number}, mac[31:0], mac[63:32]);
    return int'(h[5:0]);
  endfunction

  // TABLE PATTERNS
  function automatic logic [31:0] scramble(input int index, input int seed);
    logic [31:0] x;
    x = 32'h9E37_79B9 * (index + 1) + 32'h7F4A_7C15 * seed;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return x;
  endfunction

  function automatic logic [15:0] scramble16(input int index, input int seed);
    logic [31:0] x;
    x = scramble(index, seed);
    return x[31:16];
  endfunction

  function automatic int popcount16(input logic [15:0] x);
    int n;
    n = 0;
    for (int i = 0; i < 16; i++) n += int'(x[i]);
    return n;
  endfunction

endpackage
