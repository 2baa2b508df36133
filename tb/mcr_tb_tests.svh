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
    bridge_accesses++;
  endtask

  task automatic make_parity(input int parity);
    logic [31:0] unused;

    while (bridge_accesses % 2 != parity) begin
      ahb_read(ADDR_SFD0, unused);
      bridge_accesses++;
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
      bridge_accesses += 7;
    end

    // read-only registers ignore writes
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after write");
    ahb_write(ADDR_BRIDGE, 32'hFFFF_FFFE);
    expect_read(ADDR_BRIDGE, 32'h1, "BRIDGE after write");
    for (int r = 0; r < STATUS_REG_COUNT - 1; r++) begin
      ahb_write(STATUS_REG_ADDR[r], 32'hFFFF_FFFF);
      expect_read(STATUS_REG_ADDR[r], 32'h0, "read-only register after write");
      bridge_accesses += 2;
    end
    for (int c = 0; c < 64; c += 9) begin
      ahb_write(ADDR_POWER + 16'(4 * c), 32'hFFFF_FFFF);
      expect_read(ADDR_POWER + 16'(4 * c), 32'h0, "POWER after write");
      bridge_accesses += 2;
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
    bridge_accesses += 3;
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
      bridge_accesses += 6;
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
    bridge_accesses += 5;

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
    bridge_accesses += 2;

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
      bridge_accesses += 9;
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
    bridge_accesses += 2;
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
      bridge_accesses += 13;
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

    tbase_run = 1'b0;
    power_up(32'h0003_0000);
    for (int i = 0; i < 256; i++) begin
      shadow[i] = coef_pattern(i, 5);
      ahb_write(ADDR_COEF + 16'(4 * i), shadow[i]);
    end

    for (int trial = 0; trial < 24; trial++) begin
      a = (trial == 0) ? 8'h95 : (37 * trial + 11) % 256;
      written = ~shadow[a] ^ 32'(trial << 8);
      delay = trial * 0.55 * clk_period;
      write_under_reset(ADDR_COEF + 16'(4 * a), written, 1'b0, delay, status);
      check(status == AHB_OKAY || status == AHB_ERROR,
            $sformatf("COEF write under rst_n ended %s", status.name()));
      repeat (6) @(negedge clk);
      release_clk_reset();
      repeat (4) @(negedge hclk);

      differing = 0;
      for (int i = 0; i < 256; i++) begin
        ahb_read(ADDR_COEF + 16'(4 * i), data);
        if (i == a) begin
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
      $display("trial %2d: rst_n %6.2f ns after the address phase, write %s, %0d other words changed",
               trial, delay, status.name(), differing);
    end
    print_waits();
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "reset_write", "registers_tables": watchdog_us = 4000.0;
      default: watchdog_us = 3000.0;
    endcase
    $display("run %s, clk %0.3f ns, hclk %0.3f ns", test_name, clk_period, hclk_period);
    case (test_name)
      "workload":         run_case("workload", 1'b1);
      "registers_tables": run_registers_tables();
      "reset_clk":        run_reset_clk();
      "reset_ahb":        run_reset_ahb();
      "reset_write":      run_reset_write();
      default:            fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end
