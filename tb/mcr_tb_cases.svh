  // CASE FILES
  localparam int CASE_OUT_MAX = 4096;

  logic [31:0]  case_param [15];
  logic [31:0]  case_coef [256];
  logic [103:0] case_table [256];
  logic [39:0]  case_release [64];
  logic [95:0]  case_out [CASE_OUT_MAX];
  logic [31:0]  case_power [64];

  // Counts the values of a case file, so that a missing or short file fails the run.
  function automatic int count_values(input string path);
    int fd;
    int count;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    $fclose(fd);
    return count;
  endfunction

  function automatic bit case_file_ok(input string path, input int expected);
    int count;

    count = count_values(path);
    if (count != expected) begin
      fail($sformatf("case file %s holds %0d values, expected %0d", path, count, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string base;
    int frames;

    base = {"tests/cases/", name};
    if (!case_file_ok({base, "_param.hex"}, 15))
      return 1'b0;
    $readmemh({base, "_param.hex"}, case_param);
    frames = int'(case_param[0]);
    if (32 * frames > CASE_RX_MAX || case_param[6] > 256 || case_param[7] > 64 || case_param[8] > CASE_OUT_MAX) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      return 1'b0;
    end
    if (!case_file_ok({base, "_coef.hex"}, 256) || !case_file_ok({base, "_rx.hex"}, 32 * frames)
        || !case_file_ok({base, "_table.hex"}, int'(case_param[6]))
        || !case_file_ok({base, "_release.hex"}, int'(case_param[7]))
        || !case_file_ok({base, "_out.hex"}, int'(case_param[8]))
        || !case_file_ok({base, "_power.hex"}, 64))
      return 1'b0;
    $readmemh({base, "_coef.hex"}, case_coef);
    $readmemh({base, "_rx.hex"}, case_rx);
    if (case_param[6] > 0)
      $readmemh({base, "_table.hex"}, case_table);
    if (case_param[7] > 0)
      $readmemh({base, "_release.hex"}, case_release);
    if (case_param[8] > 0)
      $readmemh({base, "_out.hex"}, case_out);
    $readmemh({base, "_power.hex"}, case_power);
    if (case_param[14] != 8) begin
      fail($sformatf("case %s was built for %0d taps, the block has 8", name, case_param[14]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // CASE OUTPUT CHECK
  // Between s and the last checked offset, exactly the loads of the output file.
  bit     case_check_on = 1'b0;
  longint case_last_offset = 0;
  int     case_next = 0;
  int     case_loads = 0;
  int     case_records = 0;

  always @(negedge clk) begin
    longint offset;
    logic [7:0] valid_expected;
    logic [95:0] line;
    int slot;
    int n;
    bit record;

    if (case_check_on) begin
      offset = cycle - s_edge;
      if (offset >= 0 && offset <= case_last_offset) begin
        valid_expected = '0;
        record = 1'b0;
        line = '0;
        slot = 0;
        if (case_next < int'(case_param[8]) && longint'(case_out[case_next][95:64]) == offset) begin
          line = case_out[case_next];
          slot = int'(line[47:44]);
          valid_expected[slot] = 1'b1;
          record = line[32];
          case_next++;
        end
        if (slot_valid !== valid_expected)
          fail($sformatf("offset %0d: slot_valid %02h, expected %02h", offset, slot_valid, valid_expected));
        else if (valid_expected != 0) begin
          case_loads++;
          check(slot_data[32*slot +: 32] === line[31:0],
                $sformatf("offset %0d frame %0d channel %0d slot %0d: slot_data %08h, expected %08h",
                          offset, line[63:48], line[43:36], slot, slot_data[32*slot +: 32], line[31:0]));
        end
        if (slot_rec_valid !== record)
          fail($sformatf("offset %0d: slot_rec_valid %0b, expected %0b", offset, slot_rec_valid, record));
        else if (record) begin
          n = int'(line[63:48]);
          case_records++;
          check(slot_rec_slot == 3'(slot) && slot_rec_chan == line[41:36]
                && slot_rec_time == tbase_log[int'((s_edge + 352 * n + 720) % 4096)],
                $sformatf("offset %0d: start record slot %0d chan %0d time %08h, expected slot %0d chan %0d time %08h",
                          offset, slot_rec_slot, slot_rec_chan, slot_rec_time, slot, line[43:36],
                          tbase_log[int'((s_edge + 352 * n + 720) % 4096)]));
        end
        if (case_next < int'(case_param[8]) && longint'(case_out[case_next][95:64]) < offset) begin
          fail($sformatf("output line %0d (offset %0d) passed unmatched", case_next, case_out[case_next][95:64]));
          case_next++;
        end
      end else if (offset > case_last_offset) begin
        check(slot_valid == '0 && !slot_rec_valid,
              $sformatf("offset %0d: slot output after the last checked offset", offset));
      end
    end
  end

  // DATAPATH CASE RUN
  task automatic run_case(input string name, input bit figures);
    int frames;
    logic [31:0] data;
    logic [103:0] entry;
    longint stop_offset;

    if (!load_case(name))
      return;
    frames = int'(case_param[0]);
    case_last_offset = longint'(case_param[13]);

    // The time base starts just short of its wrap, so timestamps cross it.
    power_up(32'hFFFF_FE00);
    wait_bridge_ready();
    for (int a = 0; a < 256; a++)
      ahb_write(ADDR_COEF + 16'(4 * a), case_coef[a]);
    for (int i = 0; i < int'(case_param[6]); i++) begin
      entry = case_table[i];
      ahb_write(ADDR_MAC + 16'(8 * entry[103:96]), entry[31:0]);
      ahb_write(ADDR_MAC + 16'(8 * entry[103:96] + 4), entry[63:32]);
      ahb_write(ADDR_TIMING + 16'(4 * entry[103:96]), entry[95:64]);
    end
    ahb_write(ADDR_THRESHOLD, case_param[1]);
    ahb_write(ADDR_SFD0, case_param[2]);
    ahb_write(ADDR_SFD1, case_param[3]);
    ahb_write(ADDR_POWER_FLOOR, case_param[4]);
    ahb_write(ADDR_RESERVE, case_param[5]);

    case_word_count = 32 * frames;

    // enable, clearing pass, words
    ahb_write(ADDR_CTRL, 32'h1);
    clearing_start_cycle = cycle;
    ahb_read(ADDR_STATUS, data);
    check(data[0] == 1'b0 && data[2] == 1'b0, $sformatf("STATUS 0x%08h after the clearing pass", data));
    engine_running = 1'b1;
    case_next = 0;
    start_words();
    for (int r = 0; r < int'(case_param[7]); r++)
      plan_release(s_edge + longint'(case_release[r][39:8]), case_release[r][7:0]);
    case_check_on = 1'b1;
    measure_on = 1'b1;

    // run to the last checked offset, then stop the engine between frames
    wait (cycle >= s_edge + 352 * frames + 510);
    case_check_on = 1'b0;
    @(negedge hclk);
    ahb_write(ADDR_CTRL, 32'h0);
    stop_offset = cycle - s_edge;
    check(stop_offset <= 352 * frames + 700,
          $sformatf("CTRL write ended at offset %0d, after the window that ends at %0d", stop_offset, 352 * frames + 700));
    engine_running = 1'b0;
    measure_on = 1'b0;
    check(case_next == int'(case_param[8]), $sformatf("%0d of %0d output lines seen", case_next, case_param[8]));
    check(case_records == int'(case_param[9]),
          $sformatf("%0d start records matched, case has %0d", case_records, case_param[9]));
    $display("case %s: %0d frames, %0d slot loads and %0d start records matched", name, frames, case_loads, case_records);

    // counters, map and power
    expect_read(ADDR_DROP_COUNT, case_param[10], "DROP_COUNT");
    expect_read(ADDR_MAP0, case_param[11], "MAP0");
    expect_read(ADDR_MAP1, case_param[12], "MAP1");
    for (int c = 0; c < 64; c++)
      expect_read(ADDR_POWER + 16'(4 * c), case_power[c], $sformatf("POWER[%0d]", c));
    expect_read(ADDR_SLOT_BUSY, 32'h0, "SLOT_BUSY after disable");

    // nothing after the stop
    repeat (800) begin
      @(negedge clk);
      check(slot_valid == '0 && !slot_rec_valid, "slot output after the engine was stopped");
    end
    if (figures)
      report_figures();
    print_waits();
  endtask

  // TRACKER CASE
  localparam int TRACKER_MAX = 64;

  logic [31:0]  tracker_param [5];
  logic [103:0] tracker_table [256];
  logic [111:0] tracker_write [TRACKER_MAX];
  logic [31:0]  tracker_timing [TRACKER_MAX * 256];
  logic [63:0]  tracker_map [TRACKER_MAX];

  task automatic tracker_compare(input int step, input int neighbors);
    logic [31:0] data;
    int index;

    expect_read(ADDR_MAP0, tracker_map[step][31:0], $sformatf("step %0d MAP0", step));
    expect_read(ADDR_MAP1, tracker_map[step][63:32], $sformatf("step %0d MAP1", step));
    for (int e = 0; e < neighbors; e++) begin
      index = int'(tracker_table[e][103:96]);
      ahb_read(ADDR_TIMING + 16'(4 * index), data);
      check(data == tracker_timing[step * neighbors + e],
            $sformatf("step %0d: TIMING[%0d] 0x%08h, expected 0x%08h", step, index, data,
                      tracker_timing[step * neighbors + e]));
    end
  endtask

  task automatic write_neighbor(input logic [103:0] entry);
    ahb_write(ADDR_MAC + 16'(8 * entry[103:96]), entry[31:0]);
    ahb_write(ADDR_MAC + 16'(8 * entry[103:96] + 4), entry[63:32]);
    ahb_write(ADDR_TIMING + 16'(4 * entry[103:96]), entry[95:64]);
  endtask

  task automatic run_tracker();
    string base;
    int steps;
    int neighbors;
    int writes;
    int next_write;
    logic [31:0] start_time;
    logic [31:0] data;
    int polls;

    base = "tests/cases/tracker";
    if (!case_file_ok({base, "_param.hex"}, 5))
      return;
    $readmemh({base, "_param.hex"}, tracker_param);
    start_time = tracker_param[0];
    steps = int'(tracker_param[1]);
    neighbors = int'(tracker_param[2]);
    writes = int'(tracker_param[3]);
    if (steps + 1 > TRACKER_MAX || neighbors > 256 || writes > TRACKER_MAX || tracker_param[4] != 1000) begin
      fail("tracker case is larger than the bench's arrays or steps other than 1000 us");
      return;
    end
    if (!case_file_ok({base, "_table.hex"}, neighbors) || !case_file_ok({base, "_write.hex"}, writes)
        || !case_file_ok({base, "_timing.hex"}, (steps + 1) * neighbors)
        || !case_file_ok({base, "_map.hex"}, steps + 1))
      return;
    $readmemh({base, "_table.hex"}, tracker_table);
    if (writes > 0)
      $readmemh({base, "_write.hex"}, tracker_write);
    $readmemh({base, "_timing.hex"}, tracker_timing);
    $readmemh({base, "_map.hex"}, tracker_map);

    // time base held at T0 from before the release
    tbase_run = 1'b0;
    power_up(start_time);
    for (int e = 0; e < neighbors; e++)
      write_neighbor(tracker_table[e]);
    configure(ADDR_SFD0, {16'h0, SFD0_RESET});
    configure(ADDR_SFD1, {16'h0, SFD1_RESET});
    configure(ADDR_THRESHOLD, 32'h2);
    tone_count = 0;
    start_engine();
    repeat (704) @(negedge clk);
    tracker_compare(0, neighbors);

    next_write = 0;
    for (int step = 1; step <= steps; step++) begin
      set_time_base(start_time + 32'(1000 * step));
      writeback_possible = 1'b1;
      repeat (8) @(negedge clk);
      ahb_read(ADDR_TRACKER, data);
      check(data == 32'h1, $sformatf("step %0d: TRACKER 0x%08h just after the tick, expected the write-back", step, data));
      while (next_write < writes && int'(tracker_write[next_write][111:104]) == step) begin
        write_neighbor(tracker_write[next_write][103:0]);
        ahb_read(ADDR_TRACKER, data);
        check(data == 32'h0, $sformatf("step %0d: TRACKER 0x%08h after a timing write", step, data));
        next_write++;
      end
      polls = 0;
      do begin
        ahb_read(ADDR_TRACKER, data);
        polls++;
      end while (data[0] && polls < 400);
      check(data == 32'h0, $sformatf("step %0d: write-back still running", step));
      writeback_possible = 1'b0;
      repeat (704) @(negedge clk);
      tracker_compare(step, neighbors);
    end
    check(next_write == writes, "not every firmware write of the tracker case was issued");
    $display("tracker: %0d steps of %0d neighbors compared, %0d firmware writes", steps, neighbors, writes);

    // TIME BASE JUMP
    // Sixteen ticks are owed at once, and a timing access still waits for one write-back at most.
    set_time_base(start_time + 32'(1000 * (steps + 16)));
    writeback_possible = 1'b1;
    for (int access = 0; access < 4; access++) begin
      repeat (300) @(negedge clk);
      ahb_read(ADDR_TIMING + 16'(4 * access), data);
      ahb_write(ADDR_TIMING + 16'(4 * access), data);
    end
    $display("tracker: timing accesses during the catch-up of a 16 ms jump");
    stop_engine();
    print_waits();
  endtask
