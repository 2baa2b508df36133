  // REFERENCE CONFIGURATION
  // Shadow of the clk-domain registers, changed only between the detect windows of two frames.
  logic [15:0] cfg_sfd0 = SFD0_RESET;
  logic [15:0] cfg_sfd1 = SFD1_RESET;
  int          cfg_threshold = 2;
  logic [31:0] cfg_floor = '0;
  int          cfg_reserve = 2;
  logic [63:0] cfg_map = '0;
  int          tap_gain [8] = '{1, 0, 0, 0, 0, 0, 0, 0};   // coefficient of each tap over 4096

  function automatic void config_reset();
    enable_bit = 1'b0;
    cfg_sfd0 = SFD0_RESET;
    cfg_sfd1 = SFD1_RESET;
    cfg_threshold = 2;
    cfg_floor = '0;
    cfg_reserve = 2;
    cfg_map = '0;
  endfunction

  // REFERENCE DETECTOR AND SLOTS
  bit          ref_on = 1'b0;
  int          ref_prev_re [64];
  int          ref_prev_im [64];
  logic [31:0] ref_power [64];
  logic [15:0] ref_history [4][64];
  bit          ref_busy [8];
  int          ref_chan [8];
  bit          ref_new [8];
  logic [31:0] ref_drops = '0;
  int          ref_detects = 0;
  int          ref_grants = 0;
  int          ref_samples = 0;
  int          ref_mismatches = 0;
  int          ref_records = 0;
  int          ref_cancelled = 0;

  function automatic void reference_start();
    for (int c = 0; c < 64; c++) begin
      ref_prev_re[c] = 0;
      ref_prev_im[c] = 0;
      ref_power[c] = '0;
      for (int p = 0; p < 4; p++)
        ref_history[p][c] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      ref_busy[i] = 1'b0;
      ref_new[i] = 1'b0;
      ref_chan[i] = 0;
    end
  endfunction

  function automatic void reference_stop();
    ref_on = 1'b0;
    for (int i = 0; i < 8; i++) begin
      ref_busy[i] = 1'b0;
      ref_new[i] = 1'b0;
    end
  endfunction

  function automatic int saturate16(input longint v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return int'(v);
  endfunction

  // slot sample of channel c for input frame n
  function automatic void reference_point(input int n, input int c, output int re, output int im);
    int r;
    int i;
    longint sum_re;
    longint sum_im;

    sum_re = 0;
    sum_im = 0;
    for (int t = 0; t < 8; t++) begin
      tone_point(n - t, c, r, i);
      sum_re += longint'(tap_gain[t]) * r;
      sum_im += longint'(tap_gain[t]) * i;
    end
    re = saturate16(sum_re);
    im = saturate16(sum_im);
  endfunction

  function automatic bit reference_detect(input int n, input int c);
    int xr;
    int xi;
    longint im;
    longint e;
    longint power;
    logic [15:0] history;
    bit hit;

    reference_point(n, c, xr, xi);
    im = longint'(xi) * ref_prev_re[c] - longint'(xr) * ref_prev_im[c];
    e = longint'(xr) * xr + longint'(xi) * xi;
    history = {ref_history[n % 4][c][14:0], im > 0};
    power = longint'(ref_power[c]) - longint'(ref_power[c] >> 4) + (e >> 4);
    ref_history[n % 4][c] = history;
    ref_power[c] = power[31:0];
    ref_prev_re[c] = xr;
    ref_prev_im[c] = xi;
    hit = (popcount16(history ^ cfg_sfd0) <= cfg_threshold || popcount16(history ^ cfg_sfd1) <= cfg_threshold)
          && power >= longint'(cfg_floor);
    return hit;
  endfunction

  function automatic void reference_allocate(input int c);
    int free;
    int reserve;
    int lowest;

    for (int i = 0; i < 8; i++)
      if (ref_busy[i] && ref_chan[i] == c)
        return;
    free = 0;
    lowest = -1;
    for (int i = 7; i >= 0; i--)
      if (!ref_busy[i]) begin
        free++;
        lowest = i;
      end
    reserve = (cfg_reserve > 8) ? 8 : cfg_reserve;
    if ((cfg_map[c] && free > 0) || (!cfg_map[c] && free > reserve)) begin
      ref_busy[lowest] = 1'b1;
      ref_chan[lowest] = c;
      ref_new[lowest] = 1'b1;
      ref_grants++;
    end else if (ref_drops != 32'hFFFF_FFFF) begin
      ref_drops++;
    end
  endfunction

  // OUTPUT COMPARISON
  // Runs after every rising clk edge e: what the slot registers loaded at e, then the decisions
  // made at e, then the releases sampled at e, which count from decisions at e + 1.
  logic [7:0]   exp_valid;
  logic [255:0] exp_data;
  logic         exp_rec_valid;
  logic [2:0]   exp_rec_slot;
  logic [5:0]   exp_rec_chan;
  logic [31:0]  exp_rec_time;
  bit           ref_compare = 1'b0;

  function automatic void reference_edge(input longint e);
    longint d;
    int n;
    int r;
    int c;
    int xr;
    int xi;
    logic [7:0] released;

    exp_valid = '0;
    exp_data = slot_data;
    exp_rec_valid = 1'b0;
    exp_rec_slot = slot_rec_slot;
    exp_rec_chan = slot_rec_chan;
    exp_rec_time = slot_rec_time;

    if (ref_on && e >= s_edge + 720) begin
      d = e - s_edge - 720;
      n = int'(d / 352);
      r = int'(d % 352);
      if (r < 128 && r % 2 == 1) begin
        c = (r - 1) / 2;
        reference_point(n, c, xr, xi);
        for (int i = 0; i < 8; i++)
          if (ref_busy[i] && ref_chan[i] == c) begin
            exp_valid[i] = 1'b1;
            exp_data[32*i +: 32] = {16'(xr), 16'(xi)};
            ref_samples++;
            if (ref_new[i]) begin
              exp_rec_valid = 1'b1;
              exp_rec_slot = 3'(i);
              exp_rec_chan = 6'(c);
              exp_rec_time = tbase_log[int'((s_edge + 352 * n + 720) % 4096)];
              ref_new[i] = 1'b0;
              ref_records++;
            end
          end
      end else if (r < 128) begin
        c = r / 2;
        if (reference_detect(n, c)) begin
          ref_detects++;
          reference_allocate(c);
        end
      end
    end

    if (ref_compare) begin
      if (slot_valid !== exp_valid || slot_data !== exp_data) begin
        ref_mismatches++;
        fail($sformatf("edge %0d (s + %0d): slot_valid %02h expected %02h", e, e - s_edge, slot_valid, exp_valid));
        for (int i = 0; i < 8; i++)
          if (slot_valid[i] && exp_valid[i] && slot_data[32*i +: 32] !== exp_data[32*i +: 32])
            fail($sformatf("  slot %0d data %08h expected %08h", i, slot_data[32*i +: 32], exp_data[32*i +: 32]));
      end
      if (slot_rec_valid !== exp_rec_valid
          || (exp_rec_valid && {slot_rec_slot, slot_rec_chan, slot_rec_time} !== {exp_rec_slot, exp_rec_chan, exp_rec_time})) begin
        ref_mismatches++;
        fail($sformatf("edge %0d (s + %0d): record %0b slot %0d chan %0d time %0d, expected %0b slot %0d chan %0d time %0d",
                       e, e - s_edge, slot_rec_valid, slot_rec_slot, slot_rec_chan, slot_rec_time,
                       exp_rec_valid, exp_rec_slot, exp_rec_chan, exp_rec_time));
      end
    end

    released = release_log[int'(e % 4096)];
    if (ref_on)
      for (int i = 0; i < 8; i++)
        if (released[i]) begin
          if (ref_new[i])
            ref_cancelled++;
          ref_busy[i] = 1'b0;
          ref_new[i] = 1'b0;
        end
  endfunction

  always @(negedge clk)
    if (rst_n)
      reference_edge(cycle);

  // PORT MEASUREMENTS
  // Taken from the ports alone: each sample is placed in its frame by its slot's channel from
  // the last start record, against the edge that sampled word 0.  The frame interval is the
  // largest gap between two samples of one slot that holds one channel, which is the gap
  // between frame starts as the slot outputs show it.
  bit     measure_on = 1'b0;
  int     measured_chan [8];
  longint measured_last [8];
  longint frame_clocks_max = 0;
  longint detect_latency_min = 1 << 30;
  longint detect_latency_max = 0;
  longint e2e_latency_min = 1 << 30;
  longint e2e_latency_max = 0;
  int     measured_samples = 0;

  always @(negedge clk) begin
    longint e;
    longint n;
    longint latency;

    e = cycle;
    if (!measure_on || !rst_n) begin
      for (int i = 0; i < 8; i++)
        measured_last[i] = -1;
    end else begin
      if (slot_rec_valid) begin
        measured_chan[slot_rec_slot] = int'(slot_rec_chan);
        measured_last[slot_rec_slot] = -1;
      end
      for (int i = 0; i < 8; i++)
        if (slot_valid[i]) begin
          n = (e - s_edge - 721 - 2 * measured_chan[i] + 176) / 352;
          latency = e - (s_edge + 352 * n + 713 + 2 * measured_chan[i]);
          if (latency < detect_latency_min) detect_latency_min = latency;
          if (latency > detect_latency_max) detect_latency_max = latency;
          latency = e - 2 * measured_chan[i] - (s_edge + 352 * n + 341);
          if (latency < e2e_latency_min) e2e_latency_min = latency;
          if (latency > e2e_latency_max) e2e_latency_max = latency;
          if (measured_last[i] >= 0 && e - measured_last[i] > frame_clocks_max)
            frame_clocks_max = e - measured_last[i];
          measured_last[i] = e;
          measured_samples++;
        end
    end
  end

  task automatic report_figures();
    if (measured_samples == 0) begin
      fail("no slot sample was measured");
      return;
    end
    $display("FIGURE frame_clocks %0d", frame_clocks_max);
    $display("FIGURE detect_latency %0d", detect_latency_max);
    $display("FIGURE e2e_latency %0d", e2e_latency_max);
    check(frame_clocks_max == 352, $sformatf("frame interval %0d clocks, specified 352", frame_clocks_max));
    check(detect_latency_min == 8 && detect_latency_max == 8,
          $sformatf("detect latency %0d to %0d clocks, specified 8", detect_latency_min, detect_latency_max));
    check(e2e_latency_min == 380 && e2e_latency_max == 380,
          $sformatf("end-to-end latency %0d to %0d clocks, specified 380", e2e_latency_min, e2e_latency_max));
  endtask
