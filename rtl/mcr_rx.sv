// Sample pin registers and cadence check.
module mcr_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] rx_data,
  input  logic        rx_valid,
  input  logic        running,
  input  logic        word_strobe,
  output logic [47:0] rx_data_q,
  output logic        rx_valid_q,
  output logic        cadence_error,
  input  logic        cadence_clear
);

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  // CADENCE ERROR
  // A missing word and a valid between words both set the flag, and a set wins over a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_error <= 1'b0;
    end else begin
      cadence_error <= (running && (word_strobe != rx_valid_q)) || (cadence_error && !cadence_clear);
    end
  end

  // The pin registers load every clock and need no clock gate.
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

endmodule
