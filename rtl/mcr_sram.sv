// Single-port SRAM macro with its BIST port parked.
module mcr_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 32,
  parameter int ABITS = $clog2(WORDS)
) (
  input  logic             clk,
  input  logic             enable,      // A_MEN
  input  logic             write,       // A_WEN
  input  logic             read,        // A_REN
  input  logic [ABITS-1:0] address,
  input  logic [BITS-1:0]  write_data,
  input  logic [BITS-1:0]  bit_mask,
  output logic [BITS-1:0]  read_data
);

  // MACRO SELECTION
  if (WORDS == 256 && BITS == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(read),
      .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(read),
      .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else if (WORDS == 256 && BITS == 16) begin : g_256x16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(read),
      .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(read),
      .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(read),
      .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end

endmodule
