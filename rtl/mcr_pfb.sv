// Polyphase filter with two complex-by-real MAC lanes.
module mcr_pfb #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        running,
  input  logic        clearing,
  input  logic [7:0]  clear_address,
  input  logic        word_strobe,
  input  logic [4:0]  word_index,
  input  logic [2:0]  frame_index,
  input  logic [47:0] rx_data_q,
  input  logic        rx_valid_q,
  output logic [63:0] filter_result,
  output logic        filter_result_valid,
  input  logic        coef_request,
  input  logic        table_write,
  input  logic [8:0]  table_index,
  input  logic [31:0] table_write_data,
  output logic        coef_done,
  output logic [31:0] coef_read_data
);

  // ROUNDING
  function automatic logic [15:0] round_sum(input logic signed [30:0] value);   // sat(rne(value, 12))
    logic signed [19:0] rounded;
    rounded = {value[30], value[30:12]} + {19'd0, value[11] & ((|value[10:0]) | value[12])};
    if (rounded[19:15] != {5{rounded[15]}}) begin
      return rounded[19] ? 16'h8000 : 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  // WORD CYCLE
  // Local copy of the sequencer's word phase, kept apart to limit the fan-out of the shared one.
  (* keep *) logic [3:0] word_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_cycle <= '0;
    end else if (word_strobe) begin
      word_cycle <= 4'd1;
    end else if (running && word_cycle != 4'd10) begin
      word_cycle <= word_cycle + 4'd1;
    end else begin
      word_cycle <= '0;
    end
  end

  // TAP SCHEDULE
  // Tap t is read in word cycle 2 + t, so its macro inputs are loaded in cycle 1 + t.
  logic       tap_next;
  logic [2:0] tap_next_index;

  assign tap_next = running && word_cycle >= 4'd1 && word_cycle <= 4'(TAPS);
  assign tap_next_index = word_cycle[2:0] - 3'd1;

  // FIRMWARE SCHEDULE
  // A request waits for the next clock in which the coefficient macro has no tap read.
  logic firmware_pending;
  logic firmware_next;
  logic firmware_access;
  logic firmware_fetch;

  assign firmware_next = (coef_request || firmware_pending) && !tap_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firmware_pending <= 1'b0;
      firmware_access <= 1'b0;
      firmware_fetch <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      firmware_pending <= (coef_request || firmware_pending) && tap_next;
      firmware_access <= firmware_next;
      firmware_fetch <= firmware_access;
      coef_done <= firmware_fetch;
    end
  end

  // HISTORY PINS
  logic        history_enable_next;
  logic        history_write_next;
  logic [7:0]  history_address_next;
  logic        history_enable;
  logic        history_write;
  logic        history_read;
  logic [7:0]  history_address;
  logic [47:0] history_data;
  logic        history_address_clk;
  logic        history_data_clk;

  assign history_enable_next = clearing || word_strobe || tap_next;
  assign history_write_next = clearing || word_strobe;

  always_comb begin
    if (clearing) begin
      history_address_next = clear_address;
    end else if (word_strobe) begin
      history_address_next = {frame_index, word_index};
    end else begin
      history_address_next = {frame_index - tap_next_index, word_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
    end else begin
      history_enable <= history_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    history_write <= history_write_next;
    history_read <= !history_write_next;
  end

  mcr_clock_gate u_gate_history_address (
    .clk,
    .enable      (history_enable_next),
    .test_enable (scan_en),
    .gated_clk   (history_address_clk)
  );

  mcr_clock_gate u_gate_history_data (
    .clk,
    .enable      (history_write_next),
    .test_enable (scan_en),
    .gated_clk   (history_data_clk)
  );

  always_ff @(posedge history_address_clk) begin
    history_address <= history_address_next;
  end

  // A missing word enters the history as zero.
  always_ff @(posedge history_data_clk) begin
    history_data <= (!clearing && rx_valid_q) ? rx_data_q : '0;
  end

  // COEFFICIENT PINS
  logic       coef_enable_next;
  logic       coef_write_next;
  logic       coef_enable;
  logic       coef_write;
  logic       coef_read;
  logic [7:0] coef_address;
  logic [31:0] coef_data;
  logic       coef_address_clk;
  logic       coef_data_clk;

  assign coef_enable_next = tap_next || firmware_next;
  assign coef_write_next = firmware_next && table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_enable <= 1'b0;
    end else begin
      coef_enable <= coef_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    coef_write <= coef_write_next;
    coef_read <= !coef_write_next;
  end

  mcr_clock_gate u_gate_coef_address (
    .clk,
    .enable      (coef_enable_next),
    .test_enable (scan_en),
    .gated_clk   (coef_address_clk)
  );

  mcr_clock_gate u_gate_coef_data (
    .clk,
    .enable      (coef_write_next),
    .test_enable (scan_en),
    .gated_clk   (coef_data_clk)
  );

  always_ff @(posedge coef_address_clk) begin
    coef_address <= tap_next ? {tap_next_index, word_index} : table_index[7:0];
  end

  always_ff @(posedge coef_data_clk) begin
    coef_data <= table_write_data;
  end

  // MACROS
  logic [47:0] history_out;
  logic [31:0] coef_out;

  mcr_sram #(
    .WORDS(256),
    .BITS(48)
  ) u_history (
    .clk,
    .enable     (history_enable),
    .write      (history_write),
    .read       (history_read),
    .address    (history_address),
    .write_data (history_data),
    .bit_mask   ({48{1'b1}}),
    .read_data  (history_out)
  );

  mcr_sram #(
    .WORDS(256),
    .BITS(32)
  ) u_coef (
    .clk,
    .enable     (coef_enable),
    .write      (coef_write),
    .read       (coef_read),
    .address    (coef_address),
    .write_data (coef_data),
    .bit_mask   ({32{1'b1}}),
    .read_data  (coef_out)
  );

  // PIN-EDGE REGISTERS
  logic        history_fetch;
  logic        coef_fetch;
  logic [47:0] history_q;
  logic        history_q_clk;
  logic        coef_q_clk;
  logic [31:0] coef_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_fetch <= 1'b0;
      coef_fetch <= 1'b0;
    end else begin
      history_fetch <= history_enable && history_read;
      coef_fetch <= coef_enable && coef_read;
    end
  end

  mcr_clock_gate u_gate_history_q (
    .clk,
    .enable      (history_fetch),
    .test_enable (scan_en),
    .gated_clk   (history_q_clk)
  );

  mcr_clock_gate u_gate_coef_q (
    .clk,
    .enable      (coef_fetch),
    .test_enable (scan_en),
    .gated_clk   (coef_q_clk)
  );

  always_ff @(posedge history_q_clk) begin
    history_q <= history_out;
  end

  always_ff @(posedge coef_q_clk) begin
    coef_q <= coef_out;
  end

  // The firmware copy has its own register at the pins, so that the lane
  // register drives only the MAC lanes and not the long net to the bridge.
  logic coef_firmware_clk;

  mcr_clock_gate u_gate_coef_firmware (
    .clk,
    .enable      (firmware_fetch),
    .test_enable (scan_en),
    .gated_clk   (coef_firmware_clk)
  );

  always_ff @(posedge coef_firmware_clk) begin
    coef_read_data <= coef_out;
  end

  // TAP TRACKING
  // Tap data reaches the pin-edge registers two clocks after the read.
  logic       tap_access;
  logic       tap_fetch;
  logic       tap_arrive;
  logic [2:0] tap_access_index;
  logic [2:0] tap_fetch_index;
  logic [2:0] tap_arrive_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_access <= 1'b0;
      tap_fetch <= 1'b0;
      tap_arrive <= 1'b0;
      tap_access_index <= '0;
      tap_fetch_index <= '0;
      tap_arrive_index <= '0;
    end else begin
      tap_access <= tap_next;
      tap_fetch <= running && tap_access;
      tap_arrive <= running && tap_fetch;
      tap_access_index <= tap_next_index;
      tap_fetch_index <= tap_access_index;
      tap_arrive_index <= tap_fetch_index;
    end
  end

  // PRODUCT STAGE 1
  // Each coefficient is split into a signed high byte and an unsigned low byte.
  // Lane 0 takes sample 2w from bits 23:0, lane 1 sample 2w+1 from bits 47:24.
  logic signed [11:0] sample_real [2];
  logic signed [11:0] sample_imag [2];
  logic signed [7:0]  coef_high [2];
  logic signed [8:0]  coef_low [2];
  logic               product1_valid;
  logic               product1_first;
  logic               product1_last;
  logic               product1_clk;
  logic signed [19:0] real_by_high [2];
  logic signed [20:0] real_by_low [2];
  logic signed [19:0] imag_by_high [2];
  logic signed [20:0] imag_by_low [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sample_real[lane] = history_q[24 * lane + 12 +: 12];
      sample_imag[lane] = history_q[24 * lane +: 12];
      coef_high[lane] = coef_q[16 * lane + 8 +: 8];
      coef_low[lane] = {1'b0, coef_q[16 * lane +: 8]};
    end
  end

  mcr_clock_gate u_gate_product1 (
    .clk,
    .enable      (tap_arrive),
    .test_enable (scan_en),
    .gated_clk   (product1_clk)
  );

  always_ff @(posedge product1_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      real_by_high[lane] <= 20'(sample_real[lane]) * 20'(coef_high[lane]);
      real_by_low[lane] <= 21'(sample_real[lane]) * 21'(coef_low[lane]);
      imag_by_high[lane] <= 20'(sample_imag[lane]) * 20'(coef_high[lane]);
      imag_by_low[lane] <= 21'(sample_imag[lane]) * 21'(coef_low[lane]);
    end
  end

  // ACCUMULATORS
  // The second product stage adds both partial products into the running sum.
  logic               sum_clk;
  logic signed [30:0] sum_real [2];
  logic signed [30:0] sum_imag [2];

  mcr_clock_gate u_gate_sum (
    .clk,
    .enable      (product1_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_real[lane] <= (product1_first ? 31'd0 : sum_real[lane]) + (31'(real_by_high[lane]) <<< 8) + 31'(real_by_low[lane]);
      sum_imag[lane] <= (product1_first ? 31'd0 : sum_imag[lane]) + (31'(imag_by_high[lane]) <<< 8) + 31'(imag_by_low[lane]);
    end
  end

  // PRODUCT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product1_valid <= 1'b0;
      product1_first <= 1'b0;
      product1_last <= 1'b0;
    end else begin
      product1_valid <= running && tap_arrive;
      product1_first <= tap_arrive_index == 3'd0;
      product1_last <= tap_arrive_index == 3'(TAPS - 1);
    end
  end

  // RESULT TIMING
  // The last sum is ready in word cycle 5 + TAPS and is held until the next word's first tap,
  // so it is rounded in word cycle 14 for every TAPS.
  logic [9-TAPS:0] sum_delay;
  logic            round_now;
  logic            result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_delay <= '0;
      filter_result_valid <= 1'b0;
    end else begin
      sum_delay[0] <= running && product1_valid && product1_last;
      for (int i = 1; i <= 9 - TAPS; i++) begin
        sum_delay[i] <= running && sum_delay[i - 1];
      end
      filter_result_valid <= running && round_now;
    end
  end

  assign round_now = sum_delay[9 - TAPS];

  // RESULT
  mcr_clock_gate u_gate_result (
    .clk,
    .enable      (round_now),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    filter_result <= {round_sum(sum_real[1]), round_sum(sum_imag[1]), round_sum(sum_real[0]), round_sum(sum_imag[0])};
  end

  // SCHEDULE CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(word_strobe && tap_next));
      assert (!(clearing && (word_strobe || tap_next)));
      assert (!(tap_next && firmware_next));
    end
  end

  // Only the low 256 words of the table window belong to the coefficients.
  logic unused_bits;

  assign unused_bits = table_index[8];

endmodule
