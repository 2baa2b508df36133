`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_CYCLES = 4096;
  localparam int STOPS = 12;            // window of the degree-12 pattern
  localparam int HCLK_ALONE = 3;        // periods without clk before the stops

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

  // CHAIN FILE
  int length [CHAINS];
  bit inverted [CHAINS];
  int clock_of [CHAINS];                // 0 clk, 1 hclk
  int longest = 0;
  int cycles = 0;
  int first_stop;

  initial begin
    int value;
    int most;
    most = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      inverted[chain] = 1'b0;
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        inverted[chain] = value[0];
      clock_of[chain] = -1;
      if ($value$plusargs($sformatf("clock%0d=%%d", chain), value))
        clock_of[chain] = value;
      if (length[chain] > most)
        most = length[chain];
      if (clock_of[chain] != 0 && clock_of[chain] != 1) begin
        $display("SCAN SHIFT FAIL (no clock given for chain %0d)", chain);
        $finish;
      end
    end
    if (2 * most + 128 + HCLK_ALONE >= MOST_CYCLES) begin
      $display("SCAN SHIFT FAIL (chain of %0d flip-flops is too long for the testbench)", most);
      $finish;
    end
    longest = most;
    first_stop = longest + 16;
    cycles = 2 * longest + 128;
  end

  // PATTERNS
  // Each chain gets its own phase of a degree-12 maximal-length sequence, in
  // which every run of 12 bits occurs once per period. Over the STOPS stops
  // each flip-flop of a chain therefore shows a word that no other flip-flop
  // of the chain shows, so any two flip-flops listed in each other's places fail.
  bit pattern [CHAINS][MOST_CYCLES];
  logic seen [CHAINS][MOST_CYCLES];

  initial begin
    logic [11:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 12'h001 + 12'(chain * 509);
      for (int cycle = 0; cycle < MOST_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[1] ^ state[4] ^ state[6], state[11:1]};
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
  end

  // SHIFT CLOCKS
  // Both clocks run at 20 MHz, hclk a quarter period behind clk, and both
  // stop low between periods when a stop is requested. hclk pulses alone for
  // HCLK_ALONE periods shortly before the stops, so that a chain listed on
  // the wrong clock is out of step when its positions are checked.
  bit stop_request = 1'b0;
  bit stopped = 1'b0;
  int periods = 0;

  initial begin
    wait (cycles > 0);
    forever begin
      if (stop_request) begin
        stopped = 1'b1;
        wait (!stop_request);
        stopped = 1'b0;
      end
      #12.5 clk = (periods < first_stop - 8 || periods >= first_stop - 8 + HCLK_ALONE);
      #12.5 hclk = 1'b1;
      #12.5 clk = 1'b0;
      #12.5 hclk = 1'b0;
      periods++;
    end
  end

  // SHIFT
  // Each chain is sampled and driven at the falling edge of its clock, after
  // its rising edge count has advanced.
  int edges [2] = '{0, 0};

  task automatic shifted(input int clock);
    edges[clock]++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] == clock && edges[clock] < MOST_CYCLES) begin
        seen[chain][edges[clock]] = scan_out[chain];
        scan_in[chain] = pattern[chain][edges[clock]];
      end
    end
    if (clock == 0 && edges[0] >= first_stop && edges[0] < first_stop + STOPS)
      stop_request = 1'b1;
  endtask

  always @(negedge clk) shifted(0);
  always @(negedge hclk) shifted(1);

  // POSITIONS
  // With the clocks stopped, the flip-flop at position P of a chain holds the
  // bit shifted in P rising edges ago, inverted by the inverters before its SCD.
  int position_checks [CHAINS];
  int wrong_bits [CHAINS];
  int first_wrong [CHAINS];
  string first_wrong_name [CHAINS];

  function automatic void check_flop(input int chain, input int position, input bit inversion, input logic q,
                                     input string name);
    int index;
    index = edges[clock_of[chain]] - position;
    position_checks[chain]++;
    if (index < 0 || q !== (pattern[chain][index] ^ inversion)) begin
      if (wrong_bits[chain] == 0) begin
        first_wrong[chain] = position;
        first_wrong_name[chain] = name;
      end
      wrong_bits[chain]++;
    end
  endfunction

  `include "scan_probes.svh"

  bit stops_done = 1'b0;

  initial begin
    wait (cycles > 0);
    for (int stop = 0; stop < STOPS; stop++) begin
      wait (stopped);
      #5;
      check_positions();
      stop_request = 1'b0;
      wait (!stopped);
    end
    stops_done = 1'b1;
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
    wait (stops_done && edges[0] >= cycles && edges[1] >= cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      bit failed;
      mismatches = 0;
      first = -1;
      failed = 1'b0;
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
        failed = 1'b1;
        if (length[chain] > 0)
          $display("chain %0d: FAIL at scan_out, %0d of %0d bits wrong after %0d edges, first at edge %0d, pattern found after %0d edges",
                   chain, mismatches, cycles - length[chain], length[chain], first, found);
        else
          $display("chain %0d: FAIL at scan_out, no length, pattern found after %0d edges", chain, found);
      end
      if (position_checks[chain] != STOPS * length[chain]) begin
        failed = 1'b1;
        $display("chain %0d: FAIL at positions, %0d checks at %0d stops for %0d flip-flops",
                 chain, position_checks[chain], STOPS, length[chain]);
      end else if (wrong_bits[chain] > 0) begin
        failed = 1'b1;
        $display("chain %0d: FAIL at positions, %0d of %0d bits wrong at %0d stops, first at position %0d (%s)",
                 chain, wrong_bits[chain], position_checks[chain], STOPS, first_wrong[chain], first_wrong_name[chain]);
      end else begin
        $display("chain %0d: all %0d flip-flops held the bits of their positions at %0d stops", chain, length[chain], STOPS);
      end
      if (failed)
        failed_chains++;
    end
    $display("shifted %0d cycles on clk and %0d on hclk", edges[0], edges[1]);
    if (failed_chains == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d chains)", failed_chains);
    $finish;
  end

endmodule
