  // RESET HELPERS
  longint rst_release_hcycle = 0;

  task automatic release_clk_reset();
    @(negedge clk);
    rst_n = 1'b1;
    clearing_start_cycle = cycle;
    ready_start_cycle = cycle;
    rst_release_hcycle = hcycle;
    bridge_accesses = 0;
  endtask

  task automatic release_ahb_reset();
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    ready_start_cycle = cycle;
    bridge_accesses = 0;
  endtask

  // An access that starts while the hclk copy of rst_n is still low may end with ERROR, so one
  // retry is allowed for an access taken within three hclk edges of the release.
  task automatic access_after_clk_reset(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                        output logic [31:0] rdata);
    ahb_status_t status;

    ahb_access(write, addr, data, 3'd2, access_bound(addr), access_kind(addr), rdata, status);
    if (status == AHB_ERROR && addr_sampled_hcycle <= rst_release_hcycle + 3) begin
      $display("note: %s 0x%04h taken %0d hclk edges after the rst_n release ended with ERROR, retried",
               write ? "write" : "read", addr, addr_sampled_hcycle - rst_release_hcycle);
      ahb_access(write, addr, data, 3'd2, access_bound(addr), access_kind(addr), rdata, status);
    end
    check(status == AHB_OKAY, $sformatf("%s 0x%04h after the rst_n release ended %s",
                                        write ? "write" : "read", addr, status.name()));
  endtask

  task automatic make_parity(input int parity);
    logic [31:0] unused;

    while (bridge_accesses % 2 != parity) begin
      ahb_read(ADDR_SFD0, unused);
    end
  endtask

  task automatic reset_traffic();
    tap_gain = '{1, 0, 0, 0, 0, 0, 0, 0};
    load_gains();
    tone_count = 0;
    add_tone(15, 500, 0, MAX_FRAMES - 1, 16'h0000);
    add_tone(31, 450, 0, MAX_FRAMES - 1, 16'h0000);
    add_tone(47, 400, 0, MAX_FRAMES - 1, 16'h0000);
    add_tone(63, 350, 0, MAX_FRAMES - 1, 16'h0000);
    configure(ADDR_SFD0, 32'h0);
    configure(ADDR_SFD1, {16'h0, SFD1_RESET});
    configure(ADDR_THRESHOLD, 32'h0);
    configure(ADDR_POWER_FLOOR, 32'h1);
    configure(ADDR_RESERVE, 32'h0);
    start_engine();
    wait_frames(3);
  endtask

  // REGISTERS AND TABLES
  task automatic register_checks();
    logic [31:0] value;

    // hclk registers
    expect_read(ADDR_ID, ID_VALUE, "ID");
    wait_bridge_ready();

    // reset values
    check_config_reset("reset value");

    // read and write
    for (int r = 1; r < CONFIG_COUNT; r++) begin
      ahb_write(CONFIG_ADDR[r], 32'hFFFF_FFFF);
      expect_read(CONFIG_ADDR[r], CONFIG_MASK[r], "all ones written");
      ahb_write(CONFIG_ADDR[r], 32'h0);
      expect_read(CONFIG_ADDR[r], 32'h0, "zero written");
      value = scramble(r, 1);
      ahb_write(CONFIG_ADDR[r], value);
      expect_read(CONFIG_ADDR[r], value & CONFIG_MASK[r], "pattern written");
      ahb_write(CONFIG_ADDR[r], CONFIG_RESET[r]);
    end

    // read-only registers ignore writes
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after write");
    ahb_write(ADDR_BRIDGE, 32'hFFFF_FFFE);
    expect_read(ADDR_BRIDGE, 32'h1, "BRIDGE after write");
    for (int r = 0; r < STATUS_REG_COUNT - 1; r++) begin
      ahb_write(STATUS_REG_ADDR[r], 32'hFFFF_FFFF);
      expect_read(STATUS_REG_ADDR[r], 32'h0, "read-only register after write");
    end
    for (int c = 0; c < 64; c += 9) begin
      ahb_write(ADDR_POWER + 16'(4 * c), 32'hFFFF_FFFF);
      expect_read(ADDR_POWER + 16'(4 * c), 32'h0, "POWER after write");
    end

    // ERROR responses
    for (int u = 0; u < UNMAPPED_COUNT; u++) begin
      expect_error(1'b0, UNMAPPED_ADDR[u], 3'd2, "unmapped");
      expect_error(1'b1, UNMAPPED_ADDR[u], 3'd2, "unmapped");
    end
    expect_error(1'b1, ADDR_THRESHOLD, 3'd0, "byte write");
    expect_error(1'b1, ADDR_SFD0, 3'd1, "halfword write");
    expect_error(1'b1, ADDR_POWER_FLOOR, 3'd3, "doubleword write");
    expect_error(1'b0, ADDR_SFD1, 3'd1, "halfword read");
    expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
    expect_error(1'b1, ADDR_COEF + 16'h10, 3'd1, "halfword table write");
    expect_error(1'b0, ADDR_MAC + 16'h4, 3'd0, "byte table read");
    expect_read(ADDR_THRESHOLD, 32'h2, "THRESHOLD after refused writes");
    expect_read(ADDR_SFD0, 32'h904E, "SFD0 after refused writes");
    expect_read(ADDR_POWER_FLOOR, 32'h0, "POWER_FLOOR after refused writes");
  endtask

  task automatic run_registers_tables();
    logic [31:0] value;

    tbase_run = 1'b0;
    power_up(32'h1234_5678);
    register_checks();

    // tables before enable
    write_tables(1);
    check_coef_mac(1, "loaded");
    check_timing_power(1'b0, 1, "loaded");

    // MAC halves are written alone
    for (int i = 3; i < 256; i += 61) begin
      ahb_write(ADDR_MAC + 16'(8 * i), ~mac_pattern(i, 1'b0, 1));
      expect_read(ADDR_MAC + 16'(8 * i + 4), mac_pattern(i, 1'b1, 1), "MAC_HI after a MAC_LO write");
      ahb_write(ADDR_MAC + 16'(8 * i + 4), ~mac_pattern(i, 1'b1, 1));
      expect_read(ADDR_MAC + 16'(8 * i), ~mac_pattern(i, 1'b0, 1), "MAC_LO after a MAC_HI write");
      ahb_write(ADDR_MAC + 16'(8 * i), mac_pattern(i, 1'b0, 1));
      ahb_write(ADDR_MAC + 16'(8 * i + 4), mac_pattern(i, 1'b1, 1));
    end

    // enable bit
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    clearing_start_cycle = cycle;
    expect_read(ADDR_CTRL, 32'h1, "CTRL enabled");
    ahb_read(ADDR_STATUS, value);
    check(value[0] == 1'b0 && value[2] == 1'b0, $sformatf("STATUS 0x%08h after enable", value));
    ahb_write(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL disabled");
    expect_read(ADDR_STATUS, 32'h0, "STATUS disabled");
    check_coef_mac(1, "after enable");

    // configuration away from reset values, then rst_n alone
    for (int r = 1; r < CONFIG_COUNT; r++)
      ahb_write(CONFIG_ADDR[r], ~CONFIG_RESET[r]);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge hclk);
    expect_read(ADDR_BRIDGE, 32'h2, "BRIDGE during rst_n");
    expect_error(1'b0, ADDR_CTRL, 3'd2, "read during rst_n");
    expect_error(1'b1, ADDR_COEF, 3'd2, "table write during rst_n");
    expect_read(ADDR_ID, ID_VALUE, "ID during rst_n");
    release_clk_reset();
    repeat (4) @(negedge hclk);

    // reset values again, kept and cleared tables
    wait_bridge_ready();
    check_config_reset("after rst_n");
    check_coef_mac(1, "kept over rst_n");
    check_timing_power(1'b1, 0, "cleared by rst_n");

    // second load
    write_tables(2);
    check_coef_mac(2, "reloaded");
    check_timing_power(1'b0, 2, "reloaded");
    print_waits();
  endtask

  // RESET OF THE CLK DOMAIN IN MID-TRAFFIC
  task automatic run_reset_clk();
    ahb_status_t status;
    logic [31:0] data;
    logic [31:0] mac_old;

    power_up(32'h0001_0000);
    mac_old = 32'h5555_AAAA;
    ahb_write(ADDR_MAC + 16'(8 * 9), mac_old);
    ahb_write(ADDR_MAC + 16'(8 * 9 + 4), 32'h0F0F_0F0F);

    for (int round = 0; round < 2; round++) begin
      reset_traffic();

      // an odd, then an even number of accesses, and one more in flight
      make_parity(round == 0 ? 1 : 0);
      $display("rst_n round %0d after %0d bridge accesses", round, bridge_accesses);
      wait_quiet();
      if (round == 0)
        write_under_reset(ADDR_SFD1, 32'h2222_2222, 1'b0, 1.0, status);
      else
        write_under_reset(ADDR_MAC + 16'(8 * 9), 32'h1234_5678, 1'b0, 1.0, status);
      check(status == AHB_ERROR, $sformatf("access in flight at rst_n ended %s, expected ERROR", status.name()));
      reference_stop();
      engine_running = 1'b0;
      config_reset();

      // inputs are ignored while rst_n is low
      plan_release(cycle + 5, 8'hFF);
      plan_release(cycle + 9, 8'h0F);
      repeat (4) @(negedge hclk);
      expect_read(ADDR_BRIDGE, 32'h2, "BRIDGE during rst_n");
      expect_error(1'b0, ADDR_SFD0, 3'd2, "read during rst_n");
      repeat (20) @(negedge clk);
      release_clk_reset();

      // first hclk cycle after the release
      access_after_clk_reset(1'b1, ADDR_THRESHOLD, 32'h1, data);
      access_after_clk_reset(1'b0, ADDR_SFD0, '0, data);
      check(data == 32'h904E, $sformatf("SFD0 0x%08h after rst_n", data));
      access_after_clk_reset(1'b0, ADDR_COEF + 16'(4 * 7), '0, data);
      check(data == 32'h1000_1000, $sformatf("COEF[7] 0x%08h after rst_n, kept value 0x10001000", data));

      // nothing replayed or invented
      expect_read(ADDR_CTRL, 32'h0, "CTRL after rst_n");
      expect_read(ADDR_THRESHOLD, 32'h1, "THRESHOLD written after rst_n");
      expect_read(ADDR_SFD1, 32'h6F4E, "SFD1 after rst_n");
      expect_read(ADDR_SFD0, 32'h904E, "SFD0 after rst_n");
      expect_read(ADDR_POWER_FLOOR, 32'h0, "POWER_FLOOR after rst_n");
      expect_read(ADDR_RESERVE, 32'h2, "RESERVE after rst_n");
      expect_read(ADDR_STATUS, 32'h0, "STATUS after rst_n");
      expect_read(ADDR_SLOT_BUSY, 32'h0, "SLOT_BUSY after rst_n");
      ahb_read(ADDR_MAC + 16'(8 * 9), data);
      check(data == mac_old || (round == 1 && data == 32'h1234_5678),
            $sformatf("MAC_LO[9] 0x%08h after rst_n", data));
      mac_old = data;
      expect_read(ADDR_MAC + 16'(8 * 9 + 4), 32'h0F0F_0F0F, "MAC_HI[9] after rst_n");
      expect_read(ADDR_BRIDGE, 32'h1, "BRIDGE after rst_n");
      rx_run = 1'b0;
      measure_on = 1'b0;
    end
    print_waits();
  endtask

  // RESET OF THE AHB DOMAIN IN MID-TRAFFIC
  task automatic run_reset_ahb();
    ahb_status_t status;
    logic [31:0] data;
    logic [31:0] mac_old;
    logic [31:0] sfd1_old;

    power_up(32'h0002_0000);
    mac_old = 32'h5555_AAAA;
    ahb_write(ADDR_MAC + 16'(8 * 9), mac_old);
    ahb_write(ADDR_MAC + 16'(8 * 9 + 4), 32'h0F0F_0F0F);
    reset_traffic();
    sfd1_old = 32'h6F4E;

    for (int round = 0; round < 2; round++) begin
      make_parity(round == 0 ? 1 : 0);
      $display("ahb_hresetn round %0d after %0d bridge accesses", round, bridge_accesses);
      wait_quiet();
      if (round == 0)
        write_under_reset(ADDR_SFD1, 32'h2222_2222, 1'b1, 1.0, status);
      else
        write_under_reset(ADDR_MAC + 16'(8 * 9), 32'h1234_5678, 1'b1, 1.0, status);
      check(status == AHB_ABANDONED, $sformatf("access in flight at ahb_hresetn ended %s", status.name()));
      repeat (6) @(negedge hclk);
      release_ahb_reset();

      // first hclk cycle after the release
      ahb_write(ADDR_SFD1, 32'h0000_3333 + 32'(round));
      ahb_read(ADDR_SFD0, data);
      check(data == 32'h0, $sformatf("SFD0 0x%08h after ahb_hresetn, configured 0", data));
      ahb_read(ADDR_COEF + 16'(4 * 7), data);
      check(data == 32'h1000_1000, $sformatf("COEF[7] 0x%08h after ahb_hresetn", data));

      // the clk domain kept its configuration
      expect_read(ADDR_SFD1, 32'h0000_3333 + 32'(round), "SFD1 written after ahb_hresetn");
      expect_read(ADDR_CTRL, 32'h1, "CTRL after ahb_hresetn");
      expect_read(ADDR_THRESHOLD, 32'h0, "THRESHOLD after ahb_hresetn");
      expect_read(ADDR_POWER_FLOOR, 32'h1, "POWER_FLOOR after ahb_hresetn");
      expect_read(ADDR_RESERVE, 32'h0, "RESERVE after ahb_hresetn");
      expect_read(ADDR_SLOT_BUSY, 32'h0F, "SLOT_BUSY after ahb_hresetn");
      ahb_read(ADDR_STATUS, data);
      check(data[0] == 1'b0 && data[2] == 1'b0, $sformatf("STATUS 0x%08h after ahb_hresetn", data));
      ahb_read(ADDR_MAC + 16'(8 * 9), data);
      check(data == mac_old || (round == 1 && data == 32'h1234_5678),
            $sformatf("MAC_LO[9] 0x%08h after ahb_hresetn", data));
      mac_old = data;
      expect_read(ADDR_MAC + 16'(8 * 9 + 4), 32'h0F0F_0F0F, "MAC_HI[9] after ahb_hresetn");
      expect_read(ADDR_BRIDGE, 32'h1, "BRIDGE after ahb_hresetn");
      check_power("after ahb_hresetn");
      wait_frames(1);
    end
    stop_engine();
    print_waits();
  endtask

  // RESET DURING A COEFFICIENT WRITE
  task automatic run_reset_write();
    ahb_status_t status;
    logic [31:0] shadow [256];
    logic [31:0] data;
    logic [31:0] written;
    int a;
    int differing;
    real delay;
    bit landed;
    int landed_count;

    tbase_run = 1'b0;
    landed_count = 0;
    power_up(32'h0003_0000);
    for (int i = 0; i < 256; i++) begin
      shadow[i] = coef_pattern(i, 5);
      ahb_write(ADDR_COEF + 16'(4 * i), shadow[i]);
    end

    // The write needs about 18 clocks from its address phase to its response, so the reset
    // falls at 32 points from the address phase to past the response.
    for (int trial = 0; trial < 32; trial++) begin
      a = (trial == 0) ? 8'h95 : (37 * trial + 11) % 256;
      written = ~shadow[a] ^ 32'(trial << 8);
      delay = trial * 0.65 * clk_period;
      write_under_reset(ADDR_COEF + 16'(4 * a), written, 1'b0, delay, status);
      check(status == AHB_OKAY || status == AHB_ERROR,
            $sformatf("COEF write under rst_n ended %s", status.name()));
      repeat (6) @(negedge clk);
      release_clk_reset();
      repeat (4) @(negedge hclk);

      differing = 0;
      landed = 1'b0;
      for (int i = 0; i < 256; i++) begin
        ahb_read(ADDR_COEF + 16'(4 * i), data);
        if (i == a) begin
          landed = (data == written);
          check(data == written || (status == AHB_ERROR && data == shadow[i]),
                $sformatf("trial %0d: COEF[0x%02h] 0x%08h after a write ending %s, old 0x%08h, new 0x%08h",
                          trial, a, data, status.name(), shadow[i], written));
          shadow[i] = data;
        end else if (data != shadow[i]) begin
          differing++;
          fail($sformatf("trial %0d (rst_n %0.2f ns after the address phase, write to 0x%02h): COEF[0x%02h] 0x%08h, was 0x%08h",
                         trial, delay, a, i, data, shadow[i]));
          shadow[i] = data;
        end
      end
      $display("trial %2d: rst_n %6.2f ns after the address phase, write %s, %s, %0d other words changed",
               trial, delay, status.name(), landed ? "new word" : "old word", differing);
      if (landed)
        landed_count++;
    end
    check(landed_count > 0 && landed_count < 32,
          $sformatf("the write landed in %0d of 32 trials, so the sweep missed one side of the macro write", landed_count));
    print_waits();
  endtask

  // SLOT REGISTERS AGAINST THE REFERENCE
  // Read in the quiet part of a frame, where no decision or release changes them.
  task automatic check_slot_registers(input string what);
    logic [31:0] busy;
    logic [31:0] chan0;
    logic [31:0] chan1;
    logic [31:0] drops;
    logic [7:0]  busy_expected;
    int field;

    wait_quiet();
    ahb_read(ADDR_SLOT_BUSY, busy);
    ahb_read(ADDR_SLOT_CHAN0, chan0);
    ahb_read(ADDR_SLOT_CHAN1, chan1);
    ahb_read(ADDR_DROP_COUNT, drops);
    busy_expected = '0;
    for (int i = 0; i < 8; i++)
      busy_expected[i] = ref_busy[i];
    check(busy == {24'h0, busy_expected}, $sformatf("%s: SLOT_BUSY 0x%08h, expected 0x%02h", what, busy, busy_expected));
    for (int i = 0; i < 8; i++) begin
      field = (i < 4) ? int'(chan0[8 * i +: 6]) : int'(chan1[8 * (i - 4) +: 6]);
      check(!ref_busy[i] || field == ref_chan[i],
            $sformatf("%s: SLOT_CHAN of slot %0d is %0d, expected %0d", what, i, field, ref_chan[i]));
    end
    check(drops == ref_drops, $sformatf("%s: DROP_COUNT %0d, expected %0d", what, drops, ref_drops));
  endtask

  // The power of channel c is written back in frame cycle 6 + 2c, so a read in the quiet part
  // sees the last frame.
  task automatic check_power(input string what);
    int channels [6] = '{15, 31, 47, 63, 0, 40};
    logic [31:0] data;

    wait_quiet();
    foreach (channels[k]) begin
      ahb_read(ADDR_POWER + 16'(4 * channels[k]), data);
      check(data == ref_power[channels[k]], $sformatf("%s: POWER[%0d] 0x%08h, expected 0x%08h", what,
                                                      channels[k], data, ref_power[channels[k]]));
    end
  endtask

  function automatic longint decision_edge(input int n, input int c);
    return s_edge + 352 * n + 720 + 2 * c;
  endfunction

  // input frame whose decisions come next, seen from the quiet part of a frame
  function automatic int next_decision_frame();
    return int'((cycle - s_edge - 360) / 352);
  endfunction

  function automatic int first_unheld(input int after);
    bit held;

    for (int c = after; c < 64; c++) begin
      held = 1'b0;
      for (int i = 0; i < 8; i++)
        if (ref_busy[i] && ref_chan[i] == c)
          held = 1'b1;
      if (!held)
        return c;
    end
    return -1;
  endfunction

  function automatic logic [63:0] mac_for_channel(input int chan, input logic [15:0] slot_number, input int seed);
    logic [63:0] mac;

    for (int k = 0; k < 100000; k++) begin
      mac = {32'h0012_4B00, scramble(k, seed)};
      if (neighbor_channel(slot_number, mac) == chan)
        return mac;
    end
    return '0;
  endfunction

  // START-UP
  task automatic run_startup();
    logic [31:0] data;

    // The first access waits out the clearing pass.
    power_up(32'h0004_0000);
    ahb_read(ADDR_STATUS, data);
    check(data == 32'h0, $sformatf("STATUS 0x%08h after the clearing pass", data));
    expect_read(ADDR_CTRL, 32'h0, "CTRL after power-up");
    wait_bridge_ready();

    // Every tap on, so that the filter history shows whatever a clearing pass left behind.
    tap_gain = '{1, 1, 1, 1, 1, 1, 1, 1};
    load_gains();

    // cleared state and silence: no detect even at the widest threshold
    run_part("silence from the cleared state");
    configure(ADDR_THRESHOLD, 32'h3);
    tone_count = 0;
    start_engine();
    wait_frames(8);
    check_slot_registers("silence after power-up");
    check_power("silence after power-up");
    check(ref_detects == 0, "the reference saw a detect in silence");
    stop_engine();

    // fill every frame memory with tones, then start again twice
    run_part("tones, two starts");
    ahb_write(ADDR_DROP_COUNT, 32'h0);
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after its clearing write");
    ref_drops = '0;
    add_tone(15, 500, 0, 11, 16'hA5C3);
    add_tone(31, 450, 0, 11, 16'h3C5A);
    add_tone(47, 400, 2, 11, 16'h0000);
    add_tone(63, 350, 1, 11, 16'hFFFF);
    configure(ADDR_SFD0, 32'h0);
    configure(ADDR_SFD1, {16'h0, SFD1_RESET});
    configure(ADDR_THRESHOLD, 32'h0);
    configure(ADDR_POWER_FLOOR, 32'h1);
    configure(ADDR_RESERVE, 32'h0);
    for (int run = 0; run < 2; run++) begin
      start_engine();
      wait_frames(14);
      check_slot_registers($sformatf("tones, start %0d", run));
      check_power($sformatf("tones, start %0d", run));
      stop_engine();
    end

    // rst_n in mid-traffic, then the same start from the cleared state
    run_part("tones after rst_n");
    start_engine();
    wait_frames(6);
    wait_quiet();
    rst_n = 1'b0;
    reference_stop();
    engine_running = 1'b0;
    config_reset();
    repeat (10) @(negedge clk);
    release_clk_reset();
    repeat (4) @(negedge hclk);
    configure(ADDR_SFD0, 32'h0);
    configure(ADDR_SFD1, {16'h0, SFD1_RESET});
    configure(ADDR_THRESHOLD, 32'h0);
    configure(ADDR_POWER_FLOOR, 32'h1);
    configure(ADDR_RESERVE, 32'h0);
    start_engine();
    wait_frames(14);
    check_slot_registers("tones after rst_n");
    check_power("tones after rst_n");
    stop_engine();
    $display("startup: %0d detects, %0d grants, %0d samples, %0d records checked", ref_detects, ref_grants,
             ref_samples, ref_records);
    check(ref_grants >= 12, "fewer grants than the run was built for");
    print_waits();
  endtask

  // CADENCE
  task automatic run_cadence();
    logic [31:0] data;
    longint count;

    power_up(32'h0005_0000);
    tap_gain = '{1, 0, 0, 0, 0, 0, 0, 0};
    load_gains();
    tone_count = 0;
    add_tone(15, 500, 0, 5, 16'h0000);
    add_tone(31, 450, 12, 60, 16'h0000);
    configure(ADDR_SFD0, 32'h0);
    configure(ADDR_SFD1, {16'h0, SFD1_RESET});
    configure(ADDR_THRESHOLD, 32'h0);
    configure(ADDR_POWER_FLOOR, 32'h1);
    configure(ADDR_RESERVE, 32'h0);
    start_engine();
    wait_frames(7);
    wait_quiet();
    ahb_read(ADDR_STATUS, data);
    check(data == 32'h2, $sformatf("STATUS 0x%08h while running, expected running only", data));
    ahb_read(ADDR_FRAME_COUNT, data);
    count = (cycle - s_edge) / 352;
    check(data == 32'(count) || data == 32'(count + 1),
          $sformatf("FRAME_COUNT %0d with %0d frames received", data, count));

    // missing word
    drop_word = 32 * 8 + 5;
    wait (cycle > s_edge + 11 * drop_word + 4);
    ahb_read(ADDR_STATUS, data);
    check(data == 32'h3, $sformatf("STATUS 0x%08h after a missing word", data));
    ahb_write(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, 32'h3, "STATUS after writing 0");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFE);
    expect_read(ADDR_STATUS, 32'h3, "STATUS after writing the read-only bits");
    ahb_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after clearing");

    // valid out of phase, one clock after a word and in the middle of a word
    stray_edge = s_edge + 11 * (32 * 10 + 3) + 1;
    wait (cycle > stray_edge + 4);
    expect_read(ADDR_STATUS, 32'h3, "STATUS after a valid one clock late");
    ahb_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after clearing");
    stray_edge = s_edge + 11 * (32 * 11 + 17) + 6;
    wait (cycle > stray_edge + 4);
    expect_read(ADDR_STATUS, 32'h3, "STATUS after a valid between words");
    ahb_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after clearing");

    // the schedule has not moved: the second tone starts after the faults
    wait_frames(10);
    check_slot_registers("after the cadence faults");
    check_power("after the cadence faults");
    ahb_read(ADDR_FRAME_COUNT, data);
    count = (cycle - s_edge) / 352;
    check(data == 32'(count) || data == 32'(count + 1),
          $sformatf("FRAME_COUNT %0d with %0d frames received", data, count));
    expect_read(ADDR_STATUS, 32'h2, "STATUS at the end");
    stop_engine();
    expect_read(ADDR_STATUS, 32'h0, "STATUS after disable");
    $display("cadence: %0d samples and %0d records checked", ref_samples, ref_records);
    check(ref_records == 2 && ref_samples > 20, "the tones did not reach the slots as the run was built");
    print_waits();
  endtask

  // SLOTS
  // With SFD0 at zero and no power floor every silent channel detects in every frame, so the
  // allocator sees 64 detects a frame.
  task automatic run_slots();
    logic [63:0] mac [2];
    int expected_chan [2];
    int n;
    int c;

    power_up(32'h0006_0000);
    tap_gain = '{1, 0, 0, 0, 0, 0, 0, 0};
    load_gains();
    tone_count = 0;
    add_tone(47, 300, 0, MAX_FRAMES - 1, 16'h0000);

    // two expected neighbors
    expected_chan[0] = 20;
    expected_chan[1] = 40;
    cfg_map = '0;
    for (int k = 0; k < 2; k++) begin
      mac[k] = mac_for_channel(expected_chan[k], 16'h1234, k);
      check(mac[k] != 0, "no MAC address found for an expected channel");
      ahb_write(ADDR_MAC + 16'(8 * (5 + 72 * k)), mac[k][31:0]);
      ahb_write(ADDR_MAC + 16'(8 * (5 + 72 * k) + 4), mac[k][63:32]);
      ahb_write(ADDR_TIMING + 16'(4 * (5 + 72 * k)), {16'h1234, 8'd0, 8'd200});
      cfg_map[expected_chan[k]] = 1'b1;
    end
    configure(ADDR_SFD0, 32'h0);
    configure(ADDR_SFD1, {16'h0, SFD1_RESET});
    configure(ADDR_THRESHOLD, 32'h0);
    configure(ADDR_POWER_FLOOR, 32'h0);
    configure(ADDR_RESERVE, 32'h2);
    start_engine();

    // exhaustion with the reserve at 2: six channels and both expected ones
    wait_frames(3);
    check_slot_registers("exhaustion");
    check_power("exhaustion");
    expect_read(ADDR_MAP0, cfg_map[31:0], "MAP0");
    expect_read(ADDR_MAP1, cfg_map[63:32], "MAP1");

    // a released slot stays free for unexpected channels while the reserve holds it
    wait_quiet();
    plan_release(cycle + 20, 8'h04);
    wait_frames(2);
    check_slot_registers("release under the reserve");

    // reserve 0: the slot is granted again with a new record
    quiet_write(ADDR_RESERVE, 32'h0);
    wait_frames(2);
    check_slot_registers("re-grant");

    // release sampled at the decision edge of the slot's own channel
    wait_quiet();
    n = next_decision_frame();
    plan_release(decision_edge(n, ref_chan[3]), 8'h08);
    wait_frames(2);
    check_slot_registers("release at the channel's decision");

    // release sampled one edge before that decision: the channel is allocated afresh
    wait_quiet();
    n = next_decision_frame();
    plan_release(decision_edge(n, ref_chan[0]) - 1, 8'h01);
    wait_frames(2);
    check_slot_registers("release before the channel's decision");

    // grant cancelled by a release sampled at its own edge, then a release of the free slot
    wait_quiet();
    plan_release(cycle + 10, 8'h10);
    repeat (12) @(negedge clk);
    n = next_decision_frame();
    c = first_unheld(0);
    plan_release(decision_edge(n, c), 8'h10);
    plan_release(decision_edge(n, c) + 1, 8'h10);
    wait_frames(2);
    check_slot_registers("cancelled grant");
    check(ref_cancelled == 1, $sformatf("%0d grants cancelled, the run was built for one", ref_cancelled));

    // reserve above 8: only expected channels get slots
    quiet_write(ADDR_RESERVE, 32'hC);
    wait_quiet();
    plan_release(cycle + 30, 8'hFF);
    wait_frames(3);
    check_slot_registers("reserve above 8");

    // back to the reset reserve, with a release on every slot at once at a decision edge
    quiet_write(ADDR_RESERVE, 32'h2);
    wait_quiet();
    n = next_decision_frame();
    plan_release(decision_edge(n, 10), 8'hFF);
    wait_frames(3);
    check_slot_registers("release of every slot");
    stop_engine();
    expect_read(ADDR_SLOT_BUSY, 32'h0, "SLOT_BUSY after disable");
    $display("slots: %0d detects, %0d grants, %0d records, %0d cancelled, %0d dropped, %0d samples checked",
             ref_detects, ref_grants, ref_records, ref_cancelled, ref_drops, ref_samples);

    // the model's slots case from a fresh power-up
    run_part("slots case");
    ref_compare = 1'b0;
    ref_on = 1'b0;
    tbase_run = 1'b1;
    release_count = 0;
    run_case("slots", 1'b0);
  endtask

  // RESTART
  // rst_n alone, or a stop by CTRL, at 48 points of the frame in mid-traffic.
  // Every restart is compared with the reference at every edge.
  task automatic run_restart();
    int offset;
    bit stop;

    power_up(32'h0007_0000);
    tap_gain = '{1, 0, 0, 0, 0, 0, 0, 0};
    load_gains();
    tone_count = 0;
    add_tone(15, 500, 0, MAX_FRAMES - 1, 16'h0000);
    add_tone(31, 450, 0, MAX_FRAMES - 1, 16'h0000);
    add_tone(47, 400, 0, MAX_FRAMES - 1, 16'h0000);
    add_tone(63, 350, 0, MAX_FRAMES - 1, 16'h0000);

    for (int restart = 0; restart < 48; restart++) begin
      offset = restart < 12 ? restart + 2 : (restart * 37) % 352;
      stop = restart % 3 == 2;
      configure(ADDR_SFD0, 32'h0);
      configure(ADDR_SFD1, {16'h0, SFD1_RESET});
      configure(ADDR_THRESHOLD, 32'h0);
      configure(ADDR_POWER_FLOOR, 32'h1);
      configure(ADDR_RESERVE, 32'h0);
      start_engine();
      wait_frames(2 + restart % 2);
      do @(negedge clk); while (frame_cycle(cycle) != offset);

      if (stop) begin
        ref_compare = 1'b0;
        ahb_write(ADDR_CTRL, 32'h0);
        reference_stop();
        engine_running = 1'b0;
        measure_on = 1'b0;
        rx_run = 1'b0;
        repeat (300 + restart) @(negedge clk);
      end else begin
        rst_n = 1'b0;
        reference_stop();
        engine_running = 1'b0;
        config_reset();
        measure_on = 1'b0;
        rx_run = 1'b0;
        repeat (5 + restart % 4) @(negedge clk);
        release_clk_reset();
        wait_bridge_ready();
      end
      $display("restart %0d: %s at frame cycle %0d, %0d records so far", restart, stop ? "stop" : "rst_n", offset, ref_records);
    end
    check(ref_records > 100, $sformatf("%0d start records over the restarts, expected over 100", ref_records));
  endtask

  // RUN SELECTION
  // Each run has its own process, which keeps the generated code of any one process small.
  localparam int RUN_COUNT = 11;
  localparam string RUN_NAMES [RUN_COUNT] = '{
    "workload", "registers_tables", "slots", "cadence", "reset_clk", "reset_ahb", "reset_write",
    "tracker", "startup", "overflow", "restart"
  };

  int run_index = -1;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "reset_write", "registers_tables": watchdog_us = 4000.0;
      default: watchdog_us = 3000.0;
    endcase
    #0.1;
    $display("run %s, clk %0.3f ns, hclk %0.3f ns", test_name, clk_period, hclk_period);
    for (int r = 0; r < RUN_COUNT; r++)
      if (RUN_NAMES[r] == test_name)
        run_index = r;
    if (run_index < 0) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

  initial begin wait (run_index == 0); run_case("workload", 1'b1); finish_run(); end
  initial begin wait (run_index == 1); run_registers_tables();     finish_run(); end
  initial begin wait (run_index == 2); run_slots();                finish_run(); end
  initial begin wait (run_index == 3); run_cadence();              finish_run(); end
  initial begin wait (run_index == 4); run_reset_clk();            finish_run(); end
  initial begin wait (run_index == 5); run_reset_ahb();            finish_run(); end
  initial begin wait (run_index == 6); run_reset_write();          finish_run(); end
  initial begin wait (run_index == 7); run_tracker();              finish_run(); end
  initial begin wait (run_index == 8); run_startup();              finish_run(); end
  initial begin wait (run_index == 9); run_case("overflow", 1'b0); finish_run(); end
  initial begin wait (run_index == 10); run_restart();             finish_run(); end
