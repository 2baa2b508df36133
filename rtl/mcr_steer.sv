// Slot allocator, eight-slot output registers and start records.
module mcr_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SCHEDULE
  input  logic         running,
  input  logic [8:0]   frame_cycle,

  // FROM DETECTOR (CLOCK 6)
  input  logic         det_valid,
  input  logic         det_detect,
  input  logic [5:0]   det_channel,
  input  logic [31:0]  det_sample,

  // TRACKER AND CONFIGURATION
  input  logic [63:0]  expected_map,
  input  logic [3:0]   reserve,
  input  logic [31:0]  tbase_q,

  // SLOT PORTS
  input  logic [7:0]   slot_release,
  output logic [255:0] slot_data,
  output logic [7:0]   slot_valid,
  output logic         slot_rec_valid,
  output logic [2:0]   slot_rec_slot,
  output logic [5:0]   slot_rec_chan,
  output logic [31:0]  slot_rec_time,

  // STATUS
  output logic [31:0]  drop_count,
  input  logic         drop_clear,
  output logic [7:0]   slot_busy,
  output logic [47:0]  slot_channels
);

  // RELEASE PIN REGISTER
  logic [7:0] release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= slot_release;
    end
  end

  // CLOCK 6: ALLOCATION
  // Releases sampled at the previous edge are applied before the decision.
  logic [7:0] busy;
  logic [5:0] slot_channel [8];
  logic [7:0] busy_held;
  logic [7:0] hit;
  logic [7:0] free;
  logic [7:0] lowest_free;
  logic [2:0] lowest_index;
  logic [3:0] free_count;
  logic       expected;
  logic       room;
  logic       wanted;
  logic       grant;
  logic       drop;
  logic [7:0] grant_slot;                // one-hot

  assign busy_held = busy & ~release_q;
  assign free = ~busy_held;
  assign lowest_free = free & (~free + 8'd1);
  assign expected = expected_map[det_channel];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hit[i] = busy_held[i] && slot_channel[i] == det_channel;
    end
  end

  always_comb begin
    lowest_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (free[i]) begin
        lowest_index = 3'(i);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int i = 0; i < 8; i++) begin
      free_count = free_count + 4'(free[i]);
    end
  end

  // RESERVE values above 8 leave no slot for an unexpected channel.
  always_comb begin
    if (expected) begin
      room = free != 8'd0;
    end else begin
      room = !reserve[3] && free_count > {1'b0, reserve[2:0]};
    end
  end

  assign wanted = running && det_valid && det_detect && hit == 8'd0;
  assign grant = wanted && room;
  assign drop = wanted && !room;
  assign grant_slot = grant ? lowest_free : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (!running) begin
      busy <= '0;
    end else begin
      busy <= busy_held | grant_slot;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_channel
    logic       channel_clk;
    logic [5:0] held;

    mcr_clock_gate u_gate (
      .clk,
      .enable      (grant_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= det_channel;
      end
    end

    assign slot_channel[i] = held;
    assign slot_channels[6*i +: 6] = held;
  end

  assign slot_busy = busy;

  // ALLOCATION REGISTERS
  logic [7:0]  output_select;            // slots that carry the sample in clock 7
  logic        record_pending;
  logic        drop_pending;
  logic [2:0]  record_slot;
  logic [5:0]  record_channel;
  logic [31:0] sample_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_select <= '0;
      record_pending <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      output_select <= (running && det_valid) ? (hit | grant_slot) : 8'd0;
      record_pending <= grant;
      drop_pending <= drop;
    end
  end

  always_ff @(posedge clk) begin
    record_slot <= lowest_index;
    record_channel <= det_channel;
    sample_7 <= det_sample;
  end

  // CLOCK 7: SLOT OUTPUTS
  // A release seen in this clock cancels the load, and with it a record granted
  // in clock 6, so no sample of the old channel leaves after the release.
  logic [7:0] slot_load;

  assign slot_load = running ? (output_select & ~release_q) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_load;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        data_clk;
    logic [31:0] data;

    mcr_clock_gate u_gate (
      .clk,
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= sample_7;
      end
    end

    assign slot_data[32*i +: 32] = data;
  end

  // START RECORD
  // Channel 0 reaches clock 7 in frame cycle 8, the clock in which frame_time
  // loads, so its record takes tbase_q directly.
  logic        record_load;
  logic        channel_zero;
  logic [31:0] frame_time;
  logic        frame_time_clk;
  logic        record_clk;

  assign channel_zero = frame_cycle == 9'd8;
  assign record_load = running && record_pending && !release_q[record_slot];

  mcr_clock_gate u_frame_time_gate (
    .clk,
    .enable      (channel_zero),
    .test_enable (scan_en),
    .gated_clk   (frame_time_clk)
  );

  always_ff @(posedge frame_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_time <= '0;
    end else begin
      frame_time <= tbase_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_rec_valid <= 1'b0;
    end else begin
      slot_rec_valid <= record_load;
    end
  end

  mcr_clock_gate u_record_gate (
    .clk,
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_rec_slot <= '0;
      slot_rec_chan <= '0;
      slot_rec_time <= '0;
    end else begin
      slot_rec_slot <= record_slot;
      slot_rec_chan <= record_channel;
      slot_rec_time <= channel_zero ? tbase_q : frame_time;
    end
  end

  // DROPPED DETECTS
  // A drop in the clearing clock is kept, so the counter restarts at one.
  logic drop_clk;

  mcr_clock_gate u_drop_gate (
    .clk,
    .enable      (drop_clear || drop_pending),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {31'd0, drop_pending};
    end else if (drop_count != 32'hFFFF_FFFF) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // ALLOCATION CHECKS
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert ((grant_slot & busy_held) == 8'd0);
      assert ((grant_slot & (grant_slot - 8'd1)) == 8'd0);
      assert ((slot_valid & (slot_valid - 8'd1)) == 8'd0);
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          assert (!(busy[i] && busy[j] && slot_channel[i] == slot_channel[j]));
        end
      end
    end
  end

endmodule
