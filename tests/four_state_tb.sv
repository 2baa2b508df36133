`timescale 1ns/1ps

module four_state_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [47:0]  rx_data = '0;
  logic         rx_valid = 1'b0;
  logic [31:0]  tbase_time = '0;
  logic [255:0] slot_data;
  logic [7:0]   slot_valid;
  logic         slot_rec_valid;
  logic [2:0]   slot_rec_slot;
  logic [5:0]   slot_rec_chan;
  logic [31:0]  slot_rec_time;
  logic [7:0]   slot_release = '0;
  logic         hclk = 1'b0;
  logic         ahb_hresetn = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  meuse_mcr dut (.*);

  // CLOCKS
  always #3.551 clk = !clk;
  always #7.8125 hclk = !hclk;

  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  always @(posedge clk) tbase_time <= clk_cycle / 141;

  // UNKNOWN CHECKS
  bit     checking = 1'b0;
  int     unknown_count = 0;
  int     error_count = 0;
  longint clk_checked = 0;
  longint hclk_checked = 0;
  int     slot_valid_count = 0;
  int     record_count = 0;

  task automatic report_unknown(input string port, input string clock, input longint cycle,
                                input logic [255:0] value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("UNKNOWN %s = %h at %s cycle %0d (%0t)", port, value, clock, cycle, $time);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      clk_checked++;
      if ($isunknown(slot_valid))
        report_unknown("slot_valid", "clk", clk_cycle, slot_valid);
      if ($isunknown(slot_rec_valid))
        report_unknown("slot_rec_valid", "clk", clk_cycle, slot_rec_valid);
      if ($isunknown(scan_out))
        report_unknown("scan_out", "clk", clk_cycle, scan_out);
      if ($isunknown(slot_data))
        report_unknown("slot_data", "clk", clk_cycle, slot_data);
      if ($isunknown(slot_rec_slot))
        report_unknown("slot_rec_slot", "clk", clk_cycle, slot_rec_slot);
      if ($isunknown(slot_rec_chan))
        report_unknown("slot_rec_chan", "clk", clk_cycle, slot_rec_chan);
      if ($isunknown(slot_rec_time))
        report_unknown("slot_rec_time", "clk", clk_cycle, slot_rec_time);
      if (slot_valid !== 8'd0)
        slot_valid_count++;
      if (slot_rec_valid === 1'b1)
        record_count++;
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      hclk_checked++;
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout", "hclk", hclk_cycle, ahb_hreadyout);
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp", "hclk", hclk_cycle, ahb_hresp);
      if ($isunknown(scan_out))
        report_unknown("scan_out", "hclk", hclk_cycle, scan_out);
    end
  end

  task automatic fail(input string message);
    error_count++;
    $display("FAIL %s (%0t)", message, $time);
  endtask

  // AHB MASTER
  // One transfer at a time, with the address phase driven after a falling hclk edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;

    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 5000) begin
      @(negedge hclk);
      waits++;
    end
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("AHB access 0x%04h hung", address));
    else if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB access 0x%04h got ERROR", address));
    else if (!write && $isunknown(read_data))
      fail($sformatf("AHB read 0x%04h returned %h", address, read_data));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  // SAMPLES
  // A small tone on channel 5 keeps the filter and FFT busy.
  bit     rx_on = 1'b0;
  longint first_rx_cycle = -1;
  longint rx_words = 0;

  function automatic logic [23:0] tone_sample(input longint index);
    real angle;
    angle = 6.283185307 * 5.0 * index / 64.0;
    return {12'($rtoi(200.0 * $cos(angle))), 12'($rtoi(200.0 * $sin(angle)))};
  endfunction

  initial begin
    wait (rx_on);
    forever begin
      @(negedge clk);
      rx_data = {tone_sample(2 * rx_words + 1), tone_sample(2 * rx_words)};
      rx_valid = 1'b1;
      if (first_rx_cycle < 0)
        first_rx_cycle = clk_cycle;
      rx_words++;
      @(negedge clk);
      rx_valid = 1'b0;
      repeat (9) @(negedge clk);
    end
  end

  // SEQUENCE
  localparam int FRAMES = 8;
  localparam int FRAME_CLOCKS = 352;

  logic [31:0] value;
  int          coefficient_words;

  initial begin
    if ($test$plusargs("skip_reset"))
      $display("note: resets are never asserted");

    // Both resets start high because the simulators apply an asynchronous
    // reset only on its falling edge, so they drop once the clocks run.
    repeat (10) @(negedge clk);
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
      ahb_hresetn = 1'b0;
    end

    // The synchronized rst_n asserts two or three clocks after the fall.
    repeat (4) @(posedge clk);
    #1 checking = 1'b1;
    $display("CHECKS START");
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1 ahb_hresetn = 1'b1;

    // CLEARING PASS AND CONFIGURATION
    ahb_read(16'h0104, value);
    if (value[2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after the clearing pass", value));
    // The coefficients are kept through reset and unknown at power-up, so
    // every word must be written before the filter output is known.
    if (!$value$plusargs("coefficient_words=%d", coefficient_words))
      coefficient_words = 256;
    for (int word = 0; word < coefficient_words; word++)
      ahb_write(16'h1000 + 4 * word, 32'h0100_0080 + word);
    ahb_read(16'h1004, value);
    if (value !== 32'h0100_0081)
      fail($sformatf("COEF[1] read back 0x%08h", value));

    // SFD values of zero match the cleared sign histories, so every channel
    // detects and the slot outputs carry samples from the first drained frame.
    ahb_write(16'h010C, 32'h0000_0000);
    ahb_write(16'h0110, 32'h0000_0000);
    ahb_write(16'h0100, 32'd1);
    $display("note: CTRL enable written at clk cycle %0d", clk_cycle);

    // FRAMES
    rx_on = 1'b1;
    wait (first_rx_cycle >= 0);
    wait (clk_cycle >= first_rx_cycle + FRAMES * FRAME_CLOCKS);
    ahb_read(16'h0104, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h, frame engine not running", value));
    ahb_read(16'h012C, value);
    $display("note: FRAME_COUNT %0d, first rx_valid at clk cycle %0d, %0d words", value, first_rx_cycle, rx_words);
    if (value < FRAMES - 1)
      fail($sformatf("FRAME_COUNT %0d after %0d frames", value, FRAMES));

    $display("checked %0d clk and %0d hclk cycles, %0d slot_valid and %0d slot_rec_valid cycles",
             clk_checked, hclk_checked, slot_valid_count, record_count);
    $display("unknown values %0d, other failures %0d", unknown_count, error_count);
    if (unknown_count == 0 && error_count == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  // TIME-OUT
  initial begin
    #200us;
    $display("FOUR-STATE FAIL (time-out)");
    $finish;
  end

endmodule
