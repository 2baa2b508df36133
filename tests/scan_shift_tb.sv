`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_CYCLES = 4096;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire  [255:0] slot_data;
  wire  [7:0]   slot_valid;
  wire          slot_rec_valid;
  wire  [2:0]   slot_rec_slot;
  wire  [5:0]   slot_rec_chan;
  wire  [31:0]  slot_rec_time;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  meuse_mcr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .rx_data        (48'd0),
    .rx_valid       (1'b0),
    .tbase_time     (32'd0),
    .slot_data      (slot_data),
    .slot_valid     (slot_valid),
    .slot_rec_valid (slot_rec_valid),
    .slot_rec_slot  (slot_rec_slot),
    .slot_rec_chan  (slot_rec_chan),
    .slot_rec_time  (slot_rec_time),
    .slot_release   (8'd0),
    .hclk           (hclk),
    .ahb_hresetn    (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run at 20 MHz, hclk a quarter period behind clk.
  initial forever #25 clk = !clk;
  initial begin
    #12.5;
    forever #25 hclk = !hclk;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int cycles;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      inverted[chain] = 1'b0;
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        inverted[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 128;
    if (cycles > MOST_CYCLES) begin
      $display("SCAN SHIFT FAIL (chain of %0d flip-flops is too long for the testbench)", longest);
      $finish;
    end
  end

  // PATTERNS
  bit pattern [CHAINS][MOST_CYCLES];
  logic seen [CHAINS][MOST_CYCLES];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1357_9BDF ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < MOST_CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
  end

  // SHIFT
  // Each chain is sampled and driven at the falling edge of its clock, after
  // its rising edge count has advanced.
  int clk_edges = 0;
  int hclk_edges = 0;
  bit clk_done = 1'b0;
  bit hclk_done = 1'b0;

  always @(negedge clk) begin
    clk_edges++;
    for (int chain = 0; chain < 7; chain++) begin
      seen[chain][clk_edges] = scan_out[chain];
      scan_in[chain] = pattern[chain][clk_edges];
    end
    if (clk_edges == cycles - 1)
      clk_done = 1'b1;
  end

  always @(negedge hclk) begin
    hclk_edges++;
    seen[7][hclk_edges] = scan_out[7];
    scan_in[7] = pattern[7][hclk_edges];
    if (hclk_edges == cycles - 1)
      hclk_done = 1'b1;
  end

  // CHECK
  // After n rising edges a chain of length L shows the bit shifted in before
  // edge n - L + 1, inverted when the chain holds an odd number of inverters.
  function automatic bit pattern_found(input int chain, input int delay);
    for (int edge_count = delay; edge_count < cycles; edge_count++)
      if (seen[chain][edge_count] !== (pattern[chain][edge_count - delay] ^ inverted[chain]))
        return 1'b0;
    return 1'b1;
  endfunction

  int failed_chains = 0;

  initial begin
    wait (cycles > 0);
    wait (clk_done && hclk_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      if (length[chain] > 0) begin
        for (int edge_count = length[chain]; edge_count < cycles; edge_count++) begin
          if (seen[chain][edge_count] !== (pattern[chain][edge_count - length[chain]] ^ inverted[chain])) begin
            mismatches++;
            if (first < 0)
              first = edge_count;
          end
        end
      end
      if (length[chain] > 0 && mismatches == 0) begin
        $display("chain %0d: %0d bits out after exactly %0d edges", chain, cycles - length[chain], length[chain]);
      end else begin
        int found;
        found = -1;
        for (int delay = 1; delay < cycles - 64 && found < 0; delay++)
          if (pattern_found(chain, delay))
            found = delay;
        failed_chains++;
        if (length[chain] > 0)
          $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d edges, first at edge %0d, pattern found after %0d edges",
                   chain, mismatches, cycles - length[chain], length[chain], first, found);
        else
          $display("chain %0d: FAIL, no traced length, pattern found after %0d edges", chain, found);
      end
    end
    $display("shifted %0d cycles on each clock", cycles);
    if (failed_chains == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d chains)", failed_chains);
    $finish;
  end

endmodule
