// SFD detector: discriminator sign, phase histories and smoothed power per channel.
module mcr_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SCHEDULE
  input  logic        clearing,
  input  logic [7:0]  clear_address,
  input  logic [8:0]  frame_cycle,
  input  logic        drain_valid,
  input  logic [1:0]  drain_phase,
  input  logic [31:0] drain_point,       // {I, Q}, valid in clock 2

  // CONFIGURATION
  input  logic [1:0]  threshold,
  input  logic [15:0] sfd0,
  input  logic [15:0] sfd1,
  input  logic [31:0] power_floor,

  // TO STEERING
  output logic        det_valid,
  output logic        det_detect,
  output logic [5:0]  det_channel,
  output logic [31:0] det_sample,

  // FIRMWARE POWER READ
  input  logic        power_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  table_index,        // bits 5:0 select the channel
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        power_done,
  output logic [31:0] power_read_data
);

  // PIPELINE CONTROL
  // Index k of stage_valid and channel is the detector clock k of that channel.
  logic       read_next;                 // drain read of the next channel in the coming clock
  logic [5:0] stage_valid;
  logic [5:0] channel [6];

  assign read_next = drain_valid && frame_cycle[8:7] == 2'b00 && !frame_cycle[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= read_next;
      for (int k = 1; k < 6; k++) begin
        stage_valid[k] <= stage_valid[k-1] && drain_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    channel[0] <= frame_cycle[6:1];
    for (int k = 1; k < 6; k++) begin
      channel[k] <= channel[k-1];
    end
  end

  // FIRMWARE SLOT
  logic power_pending;
  logic power_wanted;
  logic firmware_slot;                   // the coming clock is a firmware clock of the state macro
  logic power_issue;
  logic power_pins;
  logic power_output;

  assign power_wanted = power_pending || power_request;
  assign firmware_slot = !clearing
                         && (drain_valid ? (frame_cycle >= 9'd139 && frame_cycle <= 9'd350)
                                         : frame_cycle != 9'd351);
  assign power_issue = power_wanted && firmware_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_pending <= 1'b0;
      power_pins <= 1'b0;
      power_output <= 1'b0;
      power_done <= 1'b0;
    end else begin
      power_pending <= power_wanted && !firmware_slot;
      power_pins <= power_issue;
      power_output <= power_pins;
      power_done <= power_output;
    end
  end

  // MACRO ACCESS SELECTION
  logic write_back;                      // history and state written back in the coming clock

  assign write_back = stage_valid[4] && drain_valid;

  // HISTORY MACRO
  logic        history_enable;
  logic        history_write;
  logic        history_read;
  logic [7:0]  history_address;
  logic [15:0] history_write_data;
  logic [15:0] history_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] history_q;                // pin-edge register, bit 15 shifts out
  /* verilator lint_on UNUSEDSIGNAL */
  logic        history_access;
  logic        history_store;
  logic        history_address_clk;
  logic        history_data_clk;
  logic [15:0] history_new;

  assign history_access = clearing || read_next || write_back;
  assign history_store = clearing || write_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_read <= 1'b0;
    end else begin
      history_enable <= history_access;
      history_write <= history_store;
      history_read <= read_next && !clearing;
    end
  end

  mcr_clock_gate u_history_address_gate (
    .clk,
    .enable      (history_access),
    .test_enable (scan_en),
    .gated_clk   (history_address_clk)
  );

  always_ff @(posedge history_address_clk) begin
    if (clearing) begin
      history_address <= clear_address;
    end else if (write_back) begin
      history_address <= {drain_phase, channel[4]};
    end else begin
      history_address <= {drain_phase, frame_cycle[6:1]};
    end
  end

  mcr_clock_gate u_history_data_gate (
    .clk,
    .enable      (history_store),
    .test_enable (scan_en),
    .gated_clk   (history_data_clk)
  );

  always_ff @(posedge history_data_clk) begin
    history_write_data <= clearing ? 16'd0 : history_new;
  end

  mcr_sram #(
    .WORDS (256),
    .BITS  (16)
  ) u_history (
    .clk,
    .enable     (history_enable),
    .write      (history_write),
    .read       (history_read),
    .address    (history_address),
    .write_data (history_write_data),
    .bit_mask   ('1),
    .read_data  (history_read_data)
  );

  always_ff @(posedge clk) begin
    history_q <= history_read_data;
  end

  // STATE MACRO
  logic        state_enable;
  logic        state_write;
  logic        state_read;
  logic [5:0]  state_address;
  logic [63:0] state_write_data;         // {power, I, Q}
  logic [63:0] state_read_data;
  logic [63:0] state_q;                  // pin-edge register
  logic        state_access;
  logic        state_address_clk;
  logic        state_data_clk;
  logic [31:0] power_new;
  logic [31:0] sample_4;

  assign state_access = history_access || power_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable <= 1'b0;
      state_write <= 1'b0;
      state_read <= 1'b0;
    end else begin
      state_enable <= state_access;
      state_write <= history_store;
      state_read <= (read_next || power_issue) && !clearing;
    end
  end

  mcr_clock_gate u_state_address_gate (
    .clk,
    .enable      (state_access),
    .test_enable (scan_en),
    .gated_clk   (state_address_clk)
  );

  always_ff @(posedge state_address_clk) begin
    if (clearing) begin
      state_address <= clear_address[5:0];
    end else if (write_back) begin
      state_address <= channel[4];
    end else if (read_next) begin
      state_address <= frame_cycle[6:1];
    end else begin
      state_address <= table_index[5:0];
    end
  end

  mcr_clock_gate u_state_data_gate (
    .clk,
    .enable      (history_store),
    .test_enable (scan_en),
    .gated_clk   (state_data_clk)
  );

  always_ff @(posedge state_data_clk) begin
    state_write_data <= clearing ? 64'd0 : {power_new, sample_4};
  end

  mcr_sram #(
    .WORDS (64),
    .BITS  (64)
  ) u_state (
    .clk,
    .enable     (state_enable),
    .write      (state_write),
    .read       (state_read),
    .address    (state_address),
    .write_data (state_write_data),
    .bit_mask   ('1),
    .read_data  (state_read_data)
  );

  always_ff @(posedge clk) begin
    state_q <= state_read_data;
  end

  assign power_read_data = state_q[63:32];

  // CLOCK 2: PARTIAL PRODUCTS
  // Each 16 x 16 product is split on its second operand into a signed 6-bit high
  // part and two unsigned 5-bit parts, to keep every partial product to three
  // Booth rows.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [21:0] qi_high;           // xQ pI
  logic signed [21:0] qi_middle;
  logic signed [21:0] qi_low;
  logic signed [21:0] iq_high;           // xI pQ
  logic signed [21:0] iq_middle;
  logic signed [21:0] iq_low;
  logic signed [21:0] ii_high;           // xI xI
  logic signed [21:0] ii_middle;
  logic signed [21:0] ii_low;
  logic signed [21:0] qq_high;           // xQ xQ
  logic signed [21:0] qq_middle;
  logic signed [21:0] qq_low;
  logic [31:0] sample_3;
  logic [31:0] power_3;
  logic [14:0] history_3;

  assign sample_i = drain_point[31:16];
  assign sample_q = drain_point[15:0];
  assign previous_i = state_q[31:16];
  assign previous_q = state_q[15:0];

  always_ff @(posedge clk) begin
    qi_high <= sample_q * $signed(previous_i[15:10]);
    qi_middle <= sample_q * $signed({1'b0, previous_i[9:5]});
    qi_low <= sample_q * $signed({1'b0, previous_i[4:0]});
    iq_high <= sample_i * $signed(previous_q[15:10]);
    iq_middle <= sample_i * $signed({1'b0, previous_q[9:5]});
    iq_low <= sample_i * $signed({1'b0, previous_q[4:0]});
    ii_high <= sample_i * $signed(sample_i[15:10]);
    ii_middle <= sample_i * $signed({1'b0, sample_i[9:5]});
    ii_low <= sample_i * $signed({1'b0, sample_i[4:0]});
    qq_high <= sample_q * $signed(sample_q[15:10]);
    qq_middle <= sample_q * $signed({1'b0, sample_q[9:5]});
    qq_low <= sample_q * $signed({1'b0, sample_q[4:0]});
    sample_3 <= drain_point;
    power_3 <= state_q[63:32];
    history_3 <= history_q[14:0];
  end

  // CLOCK 3: FULL PRODUCTS AND ENERGY
  // The cross products fit in 32 signed bits, and the energy, at most 2^31, in 32
  // unsigned bits, so the sums are exact modulo 2^32.
  logic signed [31:0] qi_product;
  logic signed [31:0] iq_product;
  logic        [27:0] energy_scaled;     // e >> 4
  logic        [31:0] power_decay_4;
  logic        [14:0] history_4;

  always_ff @(posedge clk) begin
    qi_product <= (32'(qi_high) <<< 10) + (32'(qi_middle) <<< 5) + 32'(qi_low);
    iq_product <= (32'(iq_high) <<< 10) + (32'(iq_middle) <<< 5) + 32'(iq_low);
    energy_scaled <= 28'(((32'(ii_high) <<< 10) + (32'(ii_middle) <<< 5) + 32'(ii_low)
                          + (32'(qq_high) <<< 10) + (32'(qq_middle) <<< 5) + 32'(qq_low)) >> 4);
    power_decay_4 <= power_3 - {4'd0, power_3[31:4]};
    sample_4 <= sample_3;
    history_4 <= history_3;
  end

  // CLOCK 4: HISTORY, POWER AND DISTANCES
  // The new history bit comes last, so the distances count the older 15 bits
  // first and add that bit at the end.
  logic        im_positive;
  logic [3:0]  older0;
  logic [3:0]  older1;
  logic [4:0]  distance0;
  logic [4:0]  distance1;

  assign im_positive = qi_product > iq_product;
  assign history_new = {history_4, im_positive};
  assign power_new = power_decay_4 + {4'd0, energy_scaled};

  always_comb begin
    older0 = '0;
    older1 = '0;
    for (int b = 0; b < 15; b++) begin
      older0 = older0 + 4'(history_4[b] ^ sfd0[b + 1]);
      older1 = older1 + 4'(history_4[b] ^ sfd1[b + 1]);
    end
  end

  always_ff @(posedge clk) begin
    distance0 <= {1'b0, older0} + 5'(im_positive ^ sfd0[0]);
    distance1 <= {1'b0, older1} + 5'(im_positive ^ sfd1[0]);
  end

  // CLOCK 5: DETECT FLAG
  // The state write-data register holds this channel's new power and sample
  // in clock 5, because the write-back is at the macro pins in this clock.
  logic sfd_match;
  logic power_enough;

  assign sfd_match = distance0 <= {3'd0, threshold} || distance1 <= {3'd0, threshold};
  assign power_enough = state_write_data[63:32] >= power_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_detect <= 1'b0;
    end else begin
      det_valid <= stage_valid[5] && drain_valid;
      det_detect <= stage_valid[5] && drain_valid && sfd_match && power_enough;
    end
  end

  always_ff @(posedge clk) begin
    det_channel <= channel[5];
    det_sample <= state_write_data[31:0];
  end

  // SCHEDULE CHECKS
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
      assert (!(clearing && (read_next || write_back)));
      assert (!(read_next && write_back));
      assert (!(power_issue && (read_next || write_back)));
      assert (!(history_enable && history_write && history_read));
      assert (!(state_enable && state_write && state_read));
    end
  end

endmodule
