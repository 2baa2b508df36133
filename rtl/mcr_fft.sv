// Radix-4 FFT of 64 points over two ping-pong page memories.
module mcr_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [7:0]  clear_address,
  input  logic [8:0]  frame_cycle,
  input  logic        fft_page,
  input  logic        transform_valid,
  input  logic [63:0] filter_result,
  input  logic        filter_result_valid,
  output logic [31:0] drain_point        // {I, Q} of the drained channel
);

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    logic [2:0] group;
    logic [1:0] word;
  } access_t;

  // SCHEDULE FUNCTIONS
  function automatic access_t transform_access(input logic [8:0] cycle);
    access_t    access;
    logic [8:0] offset;
    if (cycle >= 9'd160) begin
      access.pass = 2'd2;
      offset = cycle - 9'd160;
    end else if (cycle >= 9'd80) begin
      access.pass = 2'd1;
      offset = cycle - 9'd80;
    end else begin
      access.pass = 2'd0;
      offset = cycle;
    end
    access.valid = cycle < 9'd240 && offset < 9'd64 && !cycle[0];
    access.group = offset[5:3];
    access.word = offset[2:1];
    return access;
  endfunction

  function automatic logic [4:0] transform_address(input logic [1:0] pass, input logic [2:0] group, input logic [1:0] word);
    case (pass)
      2'd0:    return {word, group};
      2'd1:    return {group[2:1], word, group[0]};
      default: return {group, word};
    endcase
  endfunction

  // TWIDDLE ROM
  function automatic logic signed [15:0] sine(input logic [4:0] step);   // 16384 sin(2 pi step / 64)
    case (step)
      5'd0:    return 16'sd0;
      5'd1:    return 16'sd1606;
      5'd2:    return 16'sd3196;
      5'd3:    return 16'sd4756;
      5'd4:    return 16'sd6270;
      5'd5:    return 16'sd7723;
      5'd6:    return 16'sd9102;
      5'd7:    return 16'sd10394;
      5'd8:    return 16'sd11585;
      5'd9:    return 16'sd12665;
      5'd10:   return 16'sd13623;
      5'd11:   return 16'sd14449;
      5'd12:   return 16'sd15137;
      5'd13:   return 16'sd15679;
      5'd14:   return 16'sd16069;
      5'd15:   return 16'sd16305;
      default: return 16'sd16384;
    endcase
  endfunction

  function automatic logic [31:0] twiddle(input logic [5:0] exponent);   // {Wr, Wi}
    logic        [4:0]  step;
    logic signed [15:0] sine_part;
    logic signed [15:0] cosine_part;
    step = {1'b0, exponent[3:0]};
    sine_part = sine(step);
    cosine_part = sine(5'd16 - step);
    case (exponent[5:4])
      2'd0:    return {cosine_part, -sine_part};
      2'd1:    return {-sine_part, -cosine_part};
      2'd2:    return {-cosine_part, sine_part};
      default: return {sine_part, cosine_part};
    endcase
  endfunction

  function automatic logic [5:0] twiddle_exponent(input logic [1:0] pass, input logic [2:0] group, input logic [2:0] point);
    logic [1:0] output_index;
    output_index = point[2:1];
    case (pass)
      2'd0:    return {4'd0, output_index} * {2'd0, group, point[0]};
      2'd1:    return {{2'd0, output_index} * {2'd0, group[0], point[0]}, 2'b00};
      default: return 6'd0;
    endcase
  endfunction

  // ROUNDING
  function automatic logic [15:0] round_scale(input logic signed [17:0] value);   // sat(rne(value, 2))
    logic signed [16:0] rounded;
    rounded = {value[17], value[17:2]} + {16'd0, value[1] & (value[0] | value[2])};
    if (rounded[16] != rounded[15]) begin
      return rounded[16] ? 16'h8000 : 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [15:0] round_product(input logic signed [31:0] value);   // sat(rne(value, 14))
    logic signed [18:0] rounded;
    rounded = {value[31], value[31:14]} + {18'd0, value[13] & ((|value[12:0]) | value[14])};
    if (rounded[18:15] != {4{rounded[15]}}) begin
      return rounded[18] ? 16'h8000 : 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  // NEXT CYCLE
  // Every macro input is registered, so the schedule is decoded for the next frame cycle.
  // Frame -1 is the only frame with page 1 and no transform, so the first transform follows it.
  logic       frame_end;
  logic [8:0] next_cycle;
  logic       next_page;
  logic       next_transform;

  assign frame_end = frame_cycle == 9'd351;
  assign next_cycle = frame_end ? 9'd0 : frame_cycle + 9'd1;
  assign next_page = frame_end ? !fft_page : fft_page;
  assign next_transform = frame_end ? (transform_valid || fft_page) : transform_valid;

  // TRANSFORM SCHEDULE
  access_t    read_next;
  access_t    write_next;
  logic       memory0_transform_next;
  logic       memory1_transform_next;
  logic       memory0_transform_write;
  logic       memory1_transform_write;
  logic [4:0] read_address;
  logic [4:0] write_address;

  always_comb begin
    read_next = transform_access(next_cycle);
    write_next = transform_access(next_cycle - 9'd16);
    read_next.valid = read_next.valid && next_transform;
    write_next.valid = write_next.valid && next_transform;
  end

  assign read_address = transform_address(read_next.pass, read_next.group, read_next.word);
  assign write_address = transform_address(write_next.pass, write_next.group, write_next.word);
  assign memory0_transform_write = write_next.valid && write_next.pass == 2'd1;
  assign memory1_transform_write = write_next.valid && write_next.pass != 2'd1;
  assign memory0_transform_next = (read_next.valid && read_next.pass != 2'd1) || memory0_transform_write;
  assign memory1_transform_next = (read_next.valid && read_next.pass == 2'd1) || memory1_transform_write;

  // DRAIN SCHEDULE
  // Channel c is bin (c + 33) mod 64 at its base-4 digit-reversed position p, in word p div 2.
  logic       drain_next;
  logic [5:0] drain_bin;
  logic [4:0] drain_address;

  assign drain_next = next_transform && next_cycle[0] && next_cycle < 9'd128;
  assign drain_bin = next_cycle[6:1] + 6'd33;
  assign drain_address = {drain_bin[1:0], drain_bin[3:2], drain_bin[5]};

  // The memories hold 64 words.
  logic unused_bits;

  assign unused_bits = ^clear_address[7:6];

  // FILTER WRITES
  // A result that would land on an even cycle waits one clock for the next odd one.
  logic       filter_pending;
  logic       filter_write_next;
  logic [4:0] fill_word;

  assign filter_write_next = (filter_result_valid && next_cycle[0]) || filter_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_pending <= 1'b0;
      fill_word <= '0;
    end else begin
      filter_pending <= filter_result_valid && !next_cycle[0];
      if (frame_cycle == 9'd0) begin
        fill_word <= '0;
      end else if (filter_write_next) begin
        fill_word <= fill_word + 5'd1;
      end
    end
  end

  // PRODUCT STAGE OUTPUTS
  logic [15:0] product_real;
  logic [15:0] product_imag;
  logic [31:0] even_half;                 // first point of the word being written
  logic [63:0] transform_data;

  assign transform_data = {product_real, product_imag, even_half};

  // MEMORY 0 PINS
  logic        memory0_enable_next;
  logic        memory0_write_next;
  logic [5:0]  memory0_address_next;
  logic [63:0] memory0_data_next;
  logic        memory0_enable;
  logic        memory0_write;
  logic        memory0_read;
  logic [5:0]  memory0_address;
  logic [63:0] memory0_data;
  logic        memory0_address_clk;
  logic        memory0_data_clk;

  always_comb begin
    memory0_enable_next = clearing || filter_write_next || memory0_transform_next;
    memory0_write_next = clearing || filter_write_next || memory0_transform_write;
    if (clearing) begin
      memory0_address_next = clear_address[5:0];
      memory0_data_next = '0;
    end else if (filter_write_next) begin
      memory0_address_next = {!next_page, fill_word};
      memory0_data_next = filter_result;
    end else begin
      memory0_address_next = {next_page, memory0_transform_write ? write_address : read_address};
      memory0_data_next = transform_data;
    end
  end

  // The reset is synchronized on both edges, so the enable drops only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory0_enable <= 1'b0;
    end else begin
      memory0_enable <= memory0_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    memory0_write <= memory0_write_next;
    memory0_read <= !memory0_write_next;
  end

  mcr_clock_gate u_gate_memory0_address (
    .clk,
    .enable      (memory0_enable_next),
    .test_enable (scan_en),
    .gated_clk   (memory0_address_clk)
  );

  mcr_clock_gate u_gate_memory0_data (
    .clk,
    .enable      (memory0_write_next),
    .test_enable (scan_en),
    .gated_clk   (memory0_data_clk)
  );

  always_ff @(posedge memory0_address_clk) begin
    memory0_address <= memory0_address_next;
  end

  always_ff @(posedge memory0_data_clk) begin
    memory0_data <= memory0_data_next;
  end

  // MEMORY 1 PINS
  logic        memory1_enable_next;
  logic        memory1_write_next;
  logic [5:0]  memory1_address_next;
  logic        memory1_enable;
  logic        memory1_write;
  logic        memory1_read;
  logic [5:0]  memory1_address;
  logic [63:0] memory1_data;
  logic        memory1_address_clk;
  logic        memory1_data_clk;

  always_comb begin
    memory1_enable_next = clearing || drain_next || memory1_transform_next;
    memory1_write_next = clearing || memory1_transform_write;
    if (clearing) begin
      memory1_address_next = clear_address[5:0];
    end else if (drain_next) begin
      memory1_address_next = {!next_page, drain_address};
    end else begin
      memory1_address_next = {next_page, memory1_transform_write ? write_address : read_address};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory1_enable <= 1'b0;
    end else begin
      memory1_enable <= memory1_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    memory1_write <= memory1_write_next;
    memory1_read <= !memory1_write_next;
  end

  mcr_clock_gate u_gate_memory1_address (
    .clk,
    .enable      (memory1_enable_next),
    .test_enable (scan_en),
    .gated_clk   (memory1_address_clk)
  );

  mcr_clock_gate u_gate_memory1_data (
    .clk,
    .enable      (memory1_write_next),
    .test_enable (scan_en),
    .gated_clk   (memory1_data_clk)
  );

  always_ff @(posedge memory1_address_clk) begin
    memory1_address <= memory1_address_next;
  end

  always_ff @(posedge memory1_data_clk) begin
    memory1_data <= clearing ? '0 : transform_data;
  end

  // MACROS
  logic [63:0] memory0_out;
  logic [63:0] memory1_out;

  mcr_sram #(
    .WORDS(64),
    .BITS(64)
  ) u_mem0 (
    .clk,
    .enable     (memory0_enable),
    .write      (memory0_write),
    .read       (memory0_read),
    .address    (memory0_address),
    .write_data (memory0_data),
    .bit_mask   ({64{1'b1}}),
    .read_data  (memory0_out)
  );

  mcr_sram #(
    .WORDS(64),
    .BITS(64)
  ) u_mem1 (
    .clk,
    .enable     (memory1_enable),
    .write      (memory1_write),
    .read       (memory1_read),
    .address    (memory1_address),
    .write_data (memory1_data),
    .bit_mask   ({64{1'b1}}),
    .read_data  (memory1_out)
  );

  // PIN-EDGE REGISTERS
  logic        memory0_fetch;
  logic        memory1_fetch;
  logic [63:0] memory0_q;
  logic [63:0] memory1_q;
  logic        memory0_q_clk;
  logic        memory1_q_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory0_fetch <= 1'b0;
      memory1_fetch <= 1'b0;
    end else begin
      memory0_fetch <= memory0_enable && memory0_read;
      memory1_fetch <= memory1_enable && memory1_read;
    end
  end

  mcr_clock_gate u_gate_memory0_q (
    .clk,
    .enable      (memory0_fetch),
    .test_enable (scan_en),
    .gated_clk   (memory0_q_clk)
  );

  mcr_clock_gate u_gate_memory1_q (
    .clk,
    .enable      (memory1_fetch),
    .test_enable (scan_en),
    .gated_clk   (memory1_q_clk)
  );

  always_ff @(posedge memory0_q_clk) begin
    memory0_q <= memory0_out;
  end

  always_ff @(posedge memory1_q_clk) begin
    memory1_q <= memory1_out;
  end

  // DRAINED POINT
  // The half of a drained word is selected in front of its own pin-edge register,
  // so that the detector's products start from a register. The macro read path
  // into this register has over a nanosecond of slack, enough for the one mux.
  logic drain_issue;
  logic drain_fetch;
  logic half_issue;
  logic half_fetch;                       // point 2p+1, bits 63:32
  logic drain_point_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_issue <= 1'b0;
      drain_fetch <= 1'b0;
    end else begin
      drain_issue <= drain_next && !clearing;
      drain_fetch <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    half_issue <= drain_bin[4];
    half_fetch <= half_issue;
  end

  mcr_clock_gate u_gate_drain_point (
    .clk,
    .enable      (drain_fetch),
    .test_enable (scan_en),
    .gated_clk   (drain_point_clk)
  );

  always_ff @(posedge drain_point_clk) begin
    drain_point <= half_fetch ? memory1_out[63:32] : memory1_out[31:0];
  end

  // READ TRACKING
  // The read data reaches the pin-edge register two clocks after the read is issued.
  access_t issue;
  access_t fetch;
  access_t arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
      fetch <= '0;
      arrive <= '0;
    end else begin
      issue <= read_next;
      fetch <= issue;
      arrive <= fetch;
    end
  end

  // GROUP INPUT WORDS
  logic [63:0] arrive_data;
  logic [63:0] captured_word0;
  logic [63:0] captured_word1;
  logic [63:0] captured_word2;
  logic [63:0] group_word [4];
  logic        capture0_clk;
  logic        capture1_clk;
  logic        capture2_clk;

  assign arrive_data = arrive.pass == 2'd1 ? memory1_q : memory0_q;

  mcr_clock_gate u_gate_capture0 (
    .clk,
    .enable      (arrive.valid && arrive.word == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (capture0_clk)
  );

  mcr_clock_gate u_gate_capture1 (
    .clk,
    .enable      (arrive.valid && arrive.word == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (capture1_clk)
  );

  mcr_clock_gate u_gate_capture2 (
    .clk,
    .enable      (arrive.valid && arrive.word == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (capture2_clk)
  );

  always_ff @(posedge capture0_clk) begin
    captured_word0 <= arrive_data;
  end

  always_ff @(posedge capture1_clk) begin
    captured_word1 <= arrive_data;
  end

  always_ff @(posedge capture2_clk) begin
    captured_word2 <= arrive_data;
  end

  assign group_word[0] = captured_word0;
  assign group_word[1] = captured_word1;
  assign group_word[2] = captured_word2;
  assign group_word[3] = arrive_data;

  // BUTTERFLY INPUTS
  // Passes 1 and 2 take input r of butterfly b from word r, half b.
  // Pass 3 takes the four points of butterfly b from words 2b and 2b+1.
  logic signed [15:0] input_real [2][4];
  logic signed [15:0] input_imag [2][4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 4; r++) begin
        if (arrive.pass == 2'd2) begin
          input_real[b][r] = group_word[2 * b + r / 2][32 * (r % 2) + 16 +: 16];
          input_imag[b][r] = group_word[2 * b + r / 2][32 * (r % 2) +: 16];
        end else begin
          input_real[b][r] = group_word[r][32 * b + 16 +: 16];
          input_imag[b][r] = group_word[r][32 * b +: 16];
        end
      end
    end
  end

  // BUTTERFLY SUMS
  logic               sums_load;
  logic               sums_clk;
  logic [1:0]         sums_pass;
  logic [2:0]         sums_group;
  logic signed [16:0] sum02_real [2];
  logic signed [16:0] sum02_imag [2];
  logic signed [16:0] diff02_real [2];
  logic signed [16:0] diff02_imag [2];
  logic signed [16:0] sum13_real [2];
  logic signed [16:0] sum13_imag [2];
  logic signed [16:0] diff13_real [2];
  logic signed [16:0] diff13_imag [2];

  assign sums_load = arrive.valid && arrive.word == 2'd3;

  mcr_clock_gate u_gate_sums (
    .clk,
    .enable      (sums_load),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums_pass <= arrive.pass;
    sums_group <= arrive.group;
    for (int b = 0; b < 2; b++) begin
      sum02_real[b] <= 17'(input_real[b][0]) + 17'(input_real[b][2]);
      sum02_imag[b] <= 17'(input_imag[b][0]) + 17'(input_imag[b][2]);
      diff02_real[b] <= 17'(input_real[b][0]) - 17'(input_real[b][2]);
      diff02_imag[b] <= 17'(input_imag[b][0]) - 17'(input_imag[b][2]);
      sum13_real[b] <= 17'(input_real[b][1]) + 17'(input_real[b][3]);
      sum13_imag[b] <= 17'(input_imag[b][1]) + 17'(input_imag[b][3]);
      diff13_real[b] <= 17'(input_real[b][1]) - 17'(input_real[b][3]);
      diff13_imag[b] <= 17'(input_imag[b][1]) - 17'(input_imag[b][3]);
    end
  end

  // POINT SEQUENCE
  // The eight outputs of a group leave the sums in write order, one a clock, and the
  // next group's sums load in the clock that takes the last one. The output selects
  // are decoded a clock ahead to keep the pass decode out of the adder path.
  logic       point_active;
  logic [2:0] point_index;
  logic       point_butterfly;
  logic [1:0] point_output;
  logic [2:0] next_point;
  logic [1:0] next_point_pass;

  assign next_point = sums_load ? 3'd0 : point_index + 3'd1;
  assign next_point_pass = sums_load ? arrive.pass : sums_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_active <= 1'b0;
      point_index <= '0;
      point_butterfly <= 1'b0;
      point_output <= '0;
    end else if (sums_load || point_active) begin
      point_active <= sums_load || point_index != 3'd7;
      point_index <= next_point;
      point_butterfly <= next_point_pass == 2'd2 ? next_point[2] : next_point[0];
      point_output <= next_point_pass == 2'd2 ? next_point[1:0] : next_point[2:1];
    end
  end

  // BUTTERFLY OUTPUT
  // Output q adds a0 + a2 or a0 - a2 to a1 + a3 or -j (a1 - a3), and subtracts for q = 2 and 3.
  logic               output_valid;
  logic               output_odd;
  logic               output_clk;
  logic signed [16:0] first_real;
  logic signed [16:0] first_imag;
  logic signed [16:0] second_real;
  logic signed [16:0] second_imag;
  logic               subtract_real;
  logic               subtract_imag;
  logic signed [17:0] output_real;
  logic signed [17:0] output_imag;
  logic signed [15:0] output_twiddle_real;
  logic signed [15:0] output_twiddle_imag;

  always_comb begin
    if (point_output[0]) begin
      first_real = diff02_real[point_butterfly];
      first_imag = diff02_imag[point_butterfly];
      second_real = diff13_imag[point_butterfly];
      second_imag = diff13_real[point_butterfly];
    end else begin
      first_real = sum02_real[point_butterfly];
      first_imag = sum02_imag[point_butterfly];
      second_real = sum13_real[point_butterfly];
      second_imag = sum13_imag[point_butterfly];
    end
    subtract_real = point_output[1];
    subtract_imag = point_output[1] ^ point_output[0];
  end

  mcr_clock_gate u_gate_output (
    .clk,
    .enable      (point_active),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_real <= subtract_real ? 18'(first_real) - 18'(second_real) : 18'(first_real) + 18'(second_real);
    output_imag <= subtract_imag ? 18'(first_imag) - 18'(second_imag) : 18'(first_imag) + 18'(second_imag);
    {output_twiddle_real, output_twiddle_imag} <= twiddle(twiddle_exponent(sums_pass, sums_group, point_index));
  end

  // SCALE AND TWIDDLE
  logic               scale_valid;
  logic               scale_odd;
  logic               scale_clk;
  logic signed [15:0] scale_real;
  logic signed [15:0] scale_imag;
  (* keep *) logic signed [15:0] twiddle_real [2];   // one copy per product
  (* keep *) logic signed [15:0] twiddle_imag [2];

  mcr_clock_gate u_gate_scale (
    .clk,
    .enable      (output_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_real <= round_scale(output_real);
    scale_imag <= round_scale(output_imag);
    twiddle_real[0] <= output_twiddle_real;
    twiddle_real[1] <= output_twiddle_real;
    twiddle_imag[0] <= output_twiddle_imag;
    twiddle_imag[1] <= output_twiddle_imag;
  end

  // MULTIPLIER STAGE 1
  // Each twiddle is split into a signed 6-bit high part and two unsigned 5-bit
  // parts, to keep every partial product to three Booth rows.
  logic               multiply1_valid;
  logic               multiply1_odd;
  logic               multiply1_clk;
  logic signed [5:0]  twiddle_part [2][2][3];      // [real, imag][copy][low, middle, high]
  logic signed [21:0] real_by_real [3];
  logic signed [21:0] imag_by_imag [3];
  logic signed [21:0] real_by_imag [3];
  logic signed [21:0] imag_by_real [3];

  // The twiddle registers are doubled, because one copy feeding both of its
  // products put the partial products 0.4 ns over the period after placement.
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      twiddle_part[0][copy][2] = twiddle_real[copy][15:10];
      twiddle_part[0][copy][1] = {1'b0, twiddle_real[copy][9:5]};
      twiddle_part[0][copy][0] = {1'b0, twiddle_real[copy][4:0]};
      twiddle_part[1][copy][2] = twiddle_imag[copy][15:10];
      twiddle_part[1][copy][1] = {1'b0, twiddle_imag[copy][9:5]};
      twiddle_part[1][copy][0] = {1'b0, twiddle_imag[copy][4:0]};
    end
  end

  mcr_clock_gate u_gate_multiply1 (
    .clk,
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply1_clk)
  );

  always_ff @(posedge multiply1_clk) begin
    for (int k = 0; k < 3; k++) begin
      real_by_real[k] <= scale_real * twiddle_part[0][0][k];
      imag_by_imag[k] <= scale_imag * twiddle_part[1][0][k];
      real_by_imag[k] <= scale_real * twiddle_part[1][1][k];
      imag_by_real[k] <= scale_imag * twiddle_part[0][1][k];
    end
  end

  // MULTIPLIER STAGE 2
  // I = x Wr - y Wi and Q = x Wi + y Wr, part by part. The high parts are kept
  // modulo 2^22, which is exact once they are shifted into the 32-bit total.
  logic               multiply2_valid;
  logic               multiply2_odd;
  logic               multiply2_clk;
  logic signed [22:0] real_part [3];
  logic signed [22:0] imag_part [3];

  mcr_clock_gate u_gate_multiply2 (
    .clk,
    .enable      (multiply1_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply2_clk)
  );

  always_ff @(posedge multiply2_clk) begin
    for (int k = 0; k < 3; k++) begin
      real_part[k] <= 23'(real_by_real[k]) - 23'(imag_by_imag[k]);
      imag_part[k] <= 23'(real_by_imag[k]) + 23'(imag_by_real[k]);
    end
  end

  // MULTIPLIER STAGE 3
  // The full products fit in 32 bits because the twiddle magnitude is at most 16384.
  logic               multiply3_valid;
  logic               multiply3_odd;
  logic               multiply3_clk;
  logic signed [31:0] product_real_full;
  logic signed [31:0] product_imag_full;

  mcr_clock_gate u_gate_multiply3 (
    .clk,
    .enable      (multiply2_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply3_clk)
  );

  always_ff @(posedge multiply3_clk) begin
    product_real_full <= (32'(real_part[2]) <<< 10) + (32'(real_part[1]) <<< 5) + 32'(real_part[0]);
    product_imag_full <= (32'(imag_part[2]) <<< 10) + (32'(imag_part[1]) <<< 5) + 32'(imag_part[0]);
  end

  // PRODUCT ROUNDING
  // The second point of a word is rounded straight into the macro data register.
  logic even_half_clk;

  assign product_real = round_product(product_real_full);
  assign product_imag = round_product(product_imag_full);

  mcr_clock_gate u_gate_even_half (
    .clk,
    .enable      (multiply3_valid && !multiply3_odd),
    .test_enable (scan_en),
    .gated_clk   (even_half_clk)
  );

  always_ff @(posedge even_half_clk) begin
    even_half <= {product_real, product_imag};
  end

  // POINT PIPELINE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_odd <= 1'b0;
      scale_valid <= 1'b0;
      scale_odd <= 1'b0;
      multiply1_valid <= 1'b0;
      multiply1_odd <= 1'b0;
      multiply2_valid <= 1'b0;
      multiply2_odd <= 1'b0;
      multiply3_valid <= 1'b0;
      multiply3_odd <= 1'b0;
    end else begin
      output_valid <= point_active;
      output_odd <= point_index[0];
      scale_valid <= output_valid;
      scale_odd <= output_odd;
      multiply1_valid <= scale_valid;
      multiply1_odd <= scale_odd;
      multiply2_valid <= multiply1_valid;
      multiply2_odd <= multiply1_odd;
      multiply3_valid <= multiply2_valid;
      multiply3_odd <= multiply2_odd;
    end
  end

  // SCHEDULE CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(filter_write_next && memory0_transform_next));
      assert (!(drain_next && memory1_transform_next));
      assert (!(filter_write_next && !next_cycle[0]));
      assert (!(clearing && (filter_write_next || drain_next || memory0_transform_next || memory1_transform_next)));
      assert (!(write_next.valid && !(multiply3_valid && multiply3_odd)));
    end
  end

endmodule
