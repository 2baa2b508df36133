  // TIME BASE
  // Five microseconds every 704 clocks gives exactly 140.8 clocks a microsecond.
  bit          tbase_run = 1'b1;
  int          tbase_accum = 0;
  bit          tbase_load = 1'b0;
  logic [31:0] tbase_load_value = '0;
  logic [31:0] tbase_log [0:4095];      // value sampled at each edge, by edge number mod 4096

  always @(negedge clk) begin
    if (tbase_load) begin
      tbase_time = tbase_load_value;
      tbase_accum = 0;
      tbase_load = 1'b0;
    end else if (tbase_run) begin
      tbase_accum += 5;
      if (tbase_accum >= 704) begin
        tbase_accum -= 704;
        tbase_time = tbase_time + 1;
      end
    end
    tbase_log[int'((cycle + 1) % 4096)] = tbase_time;
  end

  task automatic set_time_base(input logic [31:0] value);
    tbase_load_value = value;
    tbase_load = 1'b1;
    @(negedge clk);
    @(negedge clk);
  endtask

  // TONES
  // A tone sits on FFT bin 0, 16, 32 or 48 (channels 31, 47, 63 and 15), where every input
  // sample is a multiple of 1, j, -1 or -j, so the filter and every FFT rounding are exact and
  // the drained point is exactly A j^m.  The tone steps by +90 degrees for a 1 and by -90 degrees
  // for a 0, and each bit is held for four frames so that all four phase histories see it.
  localparam int MAX_TONES = 4;
  localparam int MAX_FRAMES = 1024;

  int          tone_count = 0;
  int          tone_chan [MAX_TONES];
  int          tone_amp [MAX_TONES];
  int          tone_first [MAX_TONES];       // first frame
  int          tone_last [MAX_TONES];        // last frame
  logic [15:0] tone_bits [MAX_TONES];        // sent first bit first, then ones and zeros alternate
  logic [1:0]  tone_quarter [MAX_TONES][MAX_FRAMES];

  function automatic bit tone_bit(input int t, input int n);
    int symbol;

    symbol = (n - tone_first[t]) / 4;
    if (symbol < 16)
      return tone_bits[t][15 - symbol];
    return symbol[0];
  endfunction

  function automatic void add_tone(input int chan, input int amplitude, input int first, input int last,
                                   input logic [15:0] bits);
    int t;
    logic [1:0] m;

    t = tone_count;
    tone_count++;
    tone_chan[t] = chan;
    tone_amp[t] = amplitude;
    tone_first[t] = first;
    tone_last[t] = last;
    tone_bits[t] = bits;
    m = 2'd0;
    for (int n = 0; n < MAX_FRAMES; n++) begin
      if (n >= first)
        m = tone_bit(t, n) ? m + 2'd1 : m - 2'd1;
      tone_quarter[t][n] = m;
    end
  endfunction

  function automatic void quarter_value(input int amplitude, input logic [1:0] quarter,
                                        output int re, output int im);
    case (quarter)
      2'd0: begin re = amplitude;  im = 0;          end
      2'd1: begin re = 0;          im = amplitude;  end
      2'd2: begin re = -amplitude; im = 0;          end
      default: begin re = 0;       im = -amplitude; end
    endcase
  endfunction

  // sample b of input frame n
  function automatic void tone_sample(input int n, input int b, output int re, output int im);
    int k;
    int r;
    int i;

    re = 0;
    im = 0;
    for (int t = 0; t < tone_count; t++) begin
      if (n >= tone_first[t] && n <= tone_last[t]) begin
        k = ((tone_chan[t] + 33) % 64) / 16;
        quarter_value(tone_amp[t], tone_quarter[t][n] + 2'(k * b), r, i);
        re += r;
        im += i;
      end
    end
  endfunction

  // drained point of channel c for input frame n, before the filter
  function automatic void tone_point(input int n, input int c, output int re, output int im);
    int r;
    int i;

    re = 0;
    im = 0;
    if (n < 0 || n >= MAX_FRAMES)
      return;
    for (int t = 0; t < tone_count; t++) begin
      if (tone_chan[t] == c && n >= tone_first[t] && n <= tone_last[t]) begin
        quarter_value(tone_amp[t], tone_quarter[t][n], r, i);
        re += r;
        im += i;
      end
    end
  endfunction

  function automatic logic [23:0] pack_sample(input int re, input int im);
    logic [11:0] i12;
    logic [11:0] q12;

    i12 = 12'(re);
    q12 = 12'(im);
    return {i12, q12};
  endfunction

  // CASE STIMULUS
  // Words from a case file replace the tones when a run loads them.
  localparam int CASE_RX_MAX = 8192;

  int          case_word_count = 0;
  logic [47:0] case_rx [CASE_RX_MAX];

  function automatic logic [47:0] stimulus_word(input longint k);
    int n;
    int w;
    int re0;
    int im0;
    int re1;
    int im1;

    if (case_word_count > 0) begin
      if (k < case_word_count)
        return case_rx[int'(k)];
      return 48'h0;
    end
    n = int'(k / 32);
    w = int'(k % 32);
    tone_sample(n, 2 * w, re0, im0);
    tone_sample(n, 2 * w + 1, re1, im1);
    return {pack_sample(re1, im1), pack_sample(re0, im0)};
  endfunction

  // RECEIVE WORDS
  bit     rx_run = 1'b0;
  longint rx_word = 0;                 // next word index
  int     rx_phase = 0;
  longint s_edge = 0;                  // edge that sampled word 0
  longint rx_last_edge = 0;            // edge that sampled the last word sent
  longint drop_word = -1;              // word left out
  longint stray_edge = -1;             // edge that gets a valid out of its phase

  always @(negedge clk) begin
    rx_valid = 1'b0;
    rx_data = {scramble16(int'(cycle), 11), scramble(int'(cycle), 12)};
    if (rx_run) begin
      if (rx_phase == 0) begin
        if (rx_word == 0)
          s_edge = cycle + 1;
        if (rx_word != drop_word) begin
          rx_data = stimulus_word(rx_word);
          rx_valid = 1'b1;
          rx_last_edge = cycle + 1;
        end
        rx_word++;
      end
      rx_phase = (rx_phase == 10) ? 0 : rx_phase + 1;
    end
    if (cycle + 1 == stray_edge)
      rx_valid = 1'b1;
  end

  task automatic start_words();
    @(negedge clk);
    rx_word = 0;
    rx_phase = 0;
    rx_run = 1'b1;
    @(negedge clk);
  endtask

  // SLOT RELEASES
  localparam int RELEASE_PLAN = 64;

  longint     release_edge [RELEASE_PLAN];
  logic [7:0] release_mask [RELEASE_PLAN];
  int         release_count = 0;
  logic [7:0] release_log [0:4095];     // mask sampled at each edge

  function automatic void plan_release(input longint edge_number, input logic [7:0] mask);
    if (release_count < RELEASE_PLAN) begin
      release_edge[release_count] = edge_number;
      release_mask[release_count] = mask;
      release_count++;
    end
  endfunction

  always @(negedge clk) begin
    logic [7:0] mask;

    mask = '0;
    for (int i = 0; i < release_count; i++)
      if (release_edge[i] == cycle + 1)
        mask |= release_mask[i];
    slot_release = mask;
    release_log[int'((cycle + 1) % 4096)] = mask;
  end
