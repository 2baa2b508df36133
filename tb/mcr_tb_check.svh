  // CLOCKS
  real clk_period = 7.102;
  real hclk_period = 15.625;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts off phase so that the two clocks drift through each other
  initial begin
    #3.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;        // number of the last rising clk edge
  longint hcycle = 0;       // number of the last rising hclk edge

  always @(posedge clk) cycle = cycle + 1;
  always @(posedge hclk) hcycle = hcycle + 1;

  // FAILURES
  int failures = 0;
  string test_name = "";

  int failures_shown = 0;

  // The first failures of each part of a run are printed, the rest only counted.
  function automatic void fail(input string what);
    failures++;
    failures_shown++;
    if (failures_shown <= 25)
      $display("CHECK FAIL [%0.1f ns, clk %0d, hclk %0d] %s", $realtime, cycle, hcycle, what);
  endfunction

  function automatic void run_part(input string name);
    $display("part: %s", name);
    failures_shown = 0;
  endfunction

  function automatic void check(input bit ok, input string what);
    if (!ok)
      fail(what);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("run %s: no failed check", test_name);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d failed checks", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  real watchdog_us = 3000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // RESET STATE
  // A reset is taken as acted once rst_n has been low over four clk edges, because it is
  // synchronized on assertion too.
  int  rst_low_edges = 0;
  bit  clk_reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      rst_low_edges = rst_low_edges + 1;
    else
      rst_low_edges = 0;
    if (rst_low_edges >= 4)
      clk_reset_acted = 1'b1;
  end

  // SLOT PORT WATCHER
  logic [255:0] last_slot_data = '0;
  logic [2:0]   last_rec_slot = '0;
  logic [5:0]   last_rec_chan = '0;
  logic [31:0]  last_rec_time = '0;

  always @(negedge clk) begin
    if (clk_reset_acted) begin
      assert (!$isunknown({slot_valid, slot_rec_valid}))
        else fail("slot_valid or slot_rec_valid unknown after reset");

      // outputs held at zero in reset
      if (rst_low_edges >= 4) begin
        assert (slot_valid == '0 && !slot_rec_valid)
          else fail($sformatf("slot_valid %02h rec %0b during rst_n", slot_valid, slot_rec_valid));
        assert (slot_data == '0 && slot_rec_slot == '0 && slot_rec_chan == '0 && slot_rec_time == '0)
          else fail("slot_data or start record not zero during rst_n");
      end

      for (int i = 0; i < 8; i++)
        assert (slot_valid[i] || slot_data[32*i +: 32] == last_slot_data[32*i +: 32] || rst_low_edges > 0)
          else fail($sformatf("slot_data of slot %0d changed without slot_valid", i));

      assert (slot_rec_valid || rst_low_edges > 0
              || (slot_rec_slot == last_rec_slot && slot_rec_chan == last_rec_chan
                  && slot_rec_time == last_rec_time))
        else fail("start record changed without slot_rec_valid");

      assert (!slot_rec_valid || slot_valid[slot_rec_slot])
        else fail($sformatf("start record for slot %0d without its sample", slot_rec_slot));
    end
    last_slot_data = slot_data;
    last_rec_slot = slot_rec_slot;
    last_rec_chan = slot_rec_chan;
    last_rec_time = slot_rec_time;
  end

  // AHB PORT WATCHER
  bit ahb_pending = 1'b0;             // master has a transfer in address or data phase
  bit ahb_reset_acted = 1'b0;
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;

  always @(negedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_reset_acted = 1'b1;
      assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
        else fail($sformatf("hreadyout %b hresp %b during ahb_hresetn", ahb_hreadyout, ahb_hresp));
    end else if (ahb_reset_acted) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
        else fail("hreadyout or hresp unknown");
      assert (ahb_hreadyout || ahb_pending)
        else fail("hreadyout low with no transfer");
      assert (!(last_hresp && !last_hreadyout) || (ahb_hresp && ahb_hreadyout))
        else fail("ERROR response not completed in its second cycle");
      assert (!(ahb_hresp && ahb_hreadyout) || (last_hresp && !last_hreadyout))
        else fail("ERROR response without its first cycle");
    end
    last_hresp = ahb_hresp;
    last_hreadyout = ahb_hreadyout;
  end
