  // BRING-UP
  task automatic power_up(input logic [31:0] time_start);
    // The simulators apply an asynchronous reset only on its falling edge, so
    // both resets start high and fall once the clocks run.
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    set_time_base(time_start);
    repeat (8) @(negedge clk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clearing_start_cycle = cycle;
    ready_start_cycle = cycle;
    bridge_accesses = 0;
    repeat (4) @(negedge hclk);
  endtask

  task automatic wait_bridge_ready();
    logic [31:0] data;
    int polls;

    polls = 0;
    do begin
      ahb_read(ADDR_BRIDGE, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 40);
    check(data == 32'h1, $sformatf("BRIDGE 0x%08h after reset, expected ready only", data));
  endtask

  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_THRESHOLD:   cfg_threshold = int'(data[1:0]);
      ADDR_SFD0:        cfg_sfd0 = data[15:0];
      ADDR_SFD1:        cfg_sfd1 = data[15:0];
      ADDR_POWER_FLOOR: cfg_floor = data;
      ADDR_RESERVE:     cfg_reserve = int'(data[3:0]);
      default: ;
    endcase
  endfunction

  task automatic configure(input logic [15:0] addr, input logic [31:0] data);
    ahb_write(addr, data);
    shadow_write(addr, data);
  endtask

  // COEF word a = 32t + w carries the tap t coefficient of both branches.
  task automatic load_gains();
    logic [15:0] h;

    for (int a = 0; a < 256; a++) begin
      h = 16'(tap_gain[a / 32] * 4096);
      ahb_write(ADDR_COEF + 16'(4 * a), {h, h});
    end
  endtask

  // FRAME ENGINE
  function automatic longint frame_cycle(input longint e);
    return (e - s_edge - 360 + 352 * 1000) % 352;
  endfunction

  // Waits for frame cycle 140 of a frame whose outputs have ended, so that a short access
  // lands before the next frame's first detector read.
  task automatic wait_quiet();
    do
      @(negedge clk);
    while (!(cycle > s_edge + 360 && frame_cycle(cycle) == 140));
  endtask

  task automatic quiet_write(input logic [15:0] addr, input logic [31:0] data);
    longint start;

    wait_quiet();
    start = cycle;
    configure(addr, data);
    check(cycle - start < 200, $sformatf("write 0x%04h left the quiet part of the frame (%0d clocks)",
                                         addr, cycle - start));
  endtask

  // The words stop before the enable, because the engine takes the first valid after the
  // clearing pass and the bench must know which one that is.
  task automatic start_engine();
    logic [31:0] status;

    rx_run = 1'b0;
    ahb_write(ADDR_CTRL, 32'h1);
    clearing_start_cycle = cycle;
    ahb_read(ADDR_STATUS, status);
    check(status[2] == 1'b0 && status[0] == 1'b0,
          $sformatf("STATUS 0x%08h after the clearing pass", status));
    reference_start();
    engine_running = 1'b1;
    start_words();
    ref_on = 1'b1;
    ref_compare = 1'b1;
    measure_on = 1'b1;
  endtask

  task automatic stop_engine();
    quiet_write(ADDR_CTRL, 32'h0);
    reference_stop();
    engine_running = 1'b0;
    measure_on = 1'b0;
    rx_run = 1'b0;
  endtask

  task automatic wait_frames(input int frames);
    repeat (frames * 352) @(negedge clk);
  endtask

  // TABLES
  function automatic logic [31:0] coef_pattern(input int a, input int seed);
    return scramble(a, 100 + seed);
  endfunction

  function automatic logic [31:0] mac_pattern(input int i, input bit high, input int seed);
    return scramble(2 * i + int'(high), 200 + seed);
  endfunction

  function automatic logic [31:0] timing_pattern(input int i, input int seed);
    return scramble(i, 300 + seed);
  endfunction

  task automatic write_tables(input int seed);
    for (int a = 0; a < 256; a++)
      ahb_write(ADDR_COEF + 16'(4 * a), coef_pattern(a, seed));
    for (int i = 0; i < 256; i++)
      ahb_write(ADDR_MAC + 16'(8 * i), mac_pattern(i, 1'b0, seed));
    for (int i = 0; i < 256; i++)
      ahb_write(ADDR_MAC + 16'(8 * i + 4), mac_pattern(i, 1'b1, seed));
    for (int i = 0; i < 256; i++)
      ahb_write(ADDR_TIMING + 16'(4 * i), timing_pattern(i, seed));
  endtask

  task automatic check_coef_mac(input int seed, input string what);
    for (int a = 0; a < 256; a++)
      expect_read(ADDR_COEF + 16'(4 * a), coef_pattern(a, seed), {what, " COEF"});
    for (int i = 0; i < 256; i++) begin
      expect_read(ADDR_MAC + 16'(8 * i), mac_pattern(i, 1'b0, seed), {what, " MAC_LO"});
      expect_read(ADDR_MAC + 16'(8 * i + 4), mac_pattern(i, 1'b1, seed), {what, " MAC_HI"});
    end
  endtask

  task automatic check_timing_power(input bit cleared, input int seed, input string what);
    for (int i = 0; i < 256; i++)
      expect_read(ADDR_TIMING + 16'(4 * i), cleared ? 32'h0 : timing_pattern(i, seed), {what, " TIMING"});
    for (int c = 0; c < 64; c++)
      expect_read(ADDR_POWER + 16'(4 * c), 32'h0, {what, " POWER"});
  endtask

  task automatic check_config_reset(input string what);
    for (int r = 0; r < CONFIG_COUNT; r++)
      expect_read(CONFIG_ADDR[r], CONFIG_RESET[r], what);
    for (int r = 0; r < STATUS_REG_COUNT - 1; r++)
      expect_read(STATUS_REG_ADDR[r], 32'h0, what);
  endtask

  // ACCESS UNDER RESET
  // Runs a write and, once its address phase has been taken, asserts the named reset after
  // the given delay.  The reset stays asserted on return.
  task automatic write_under_reset(input logic [15:0] addr, input logic [31:0] data, input bit ahb_side,
                                   input real delay_ns, output ahb_status_t status);
    logic [31:0] unused;
    longint previous;
    int bound;

    previous = addr_sampled_hcycle;
    bound = access_bound(addr);
    fork
      ahb_access(1'b1, addr, data, 3'd2, bound, "under reset", unused, status);
      begin
        wait (addr_sampled_hcycle != previous);
        #(delay_ns);
        if (ahb_side)
          ahb_hresetn = 1'b0;
        else
          rst_n = 1'b0;
      end
    join
  endtask
