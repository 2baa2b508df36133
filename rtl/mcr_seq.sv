// Frame sequencer, clearing pass and clk domain resets.
module mcr_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hresetn,
  input  logic        hclk_reset_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        rx_valid_q,
  output logic        rst_clk_n,
  output logic        rst_bridge_n,
  output logic        running,
  output logic        clearing,
  output logic        clear_tracker,
  output logic [7:0]  clear_address,
  output logic        word_strobe,
  output logic [4:0]  word_index,
  output logic [2:0]  frame_index,
  output logic [31:0] frame_count,
  output logic [8:0]  frame_cycle,
  output logic        fft_page,
  output logic        transform_valid,
  output logic        drain_valid,
  output logic [1:0]  drain_phase
);

  // RESETS
  // In scan mode the reset ports drive the flip-flop resets directly.
  logic reset_sync_n;
  logic hreset_sync_n;
  logic bridge_reset_n;

  mcr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync_reset (
    .clk,
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  mcr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync_hreset (
    .clk,
    .d   (hclk_reset_n),
    .q   (hreset_sync_n)
  );

  always_ff @(posedge clk) begin
    bridge_reset_n <= reset_sync_n && hreset_sync_n;
  end

  assign rst_clk_n = scan_mode ? rst_n : reset_sync_n;
  assign rst_bridge_n = scan_mode ? (rst_n && ahb_hresetn) : bridge_reset_n;

  // START AND STOP
  // No start in the clock in which the enable rises, because the clearing pass begins after it.
  logic enable_q;
  logic armed;
  logic start;
  logic active;
  logic [3:0] phase;                  // word cycle, 0 to 10
  logic frame_end;

  assign armed = enable && enable_q && !clearing && !running;
  assign start = armed && rx_valid_q;
  assign active = running && enable;
  assign word_strobe = start || (running && phase == 4'd0);
  assign frame_end = frame_cycle == 9'd351;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      enable_q <= 1'b0;
      running <= 1'b0;
    end else begin
      enable_q <= enable;
      running <= enable && (running || start);
    end
  end

  // CLEARING PASS
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      clearing <= 1'b1;
      clear_tracker <= 1'b1;
      clear_address <= '0;
    end else if (enable && !enable_q) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
        clear_tracker <= 1'b0;
      end
    end
  end

  // WORD PHASE
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      phase <= '0;
      word_index <= '0;
      frame_index <= '0;
    end else if (start) begin
      phase <= 4'd1;
    end else if (active) begin
      phase <= phase == 4'd10 ? 4'd0 : phase + 4'd1;
      if (phase == 4'd10) begin
        word_index <= word_index + 5'd1;
        if (word_index == 5'd31) begin
          frame_index <= frame_index + 3'd1;
        end
      end
    end else begin
      phase <= '0;
      word_index <= '0;
      frame_index <= '0;
    end
  end

  // FRAME COUNT
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      frame_count <= '0;
    end else if (start) begin
      frame_count <= '0;
    end else if (word_strobe && word_index == 5'd31) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // FFT FRAME
  // The start cycle is frame cycle 344 of FFT frame -2. Page and drain phase follow m mod 2
  // and (m - 1) mod 4, and frame -1 is the only frame with page 1 and no transform.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      frame_cycle <= '0;
      fft_page <= 1'b0;
      transform_valid <= 1'b0;
      drain_valid <= 1'b0;
      drain_phase <= '0;
    end else if (start) begin
      frame_cycle <= 9'd345;
      drain_phase <= 2'd1;
    end else if (active) begin
      frame_cycle <= frame_end ? 9'd0 : frame_cycle + 9'd1;
      if (frame_end) begin
        fft_page <= !fft_page;
        transform_valid <= transform_valid || fft_page;
        drain_valid <= transform_valid;
        drain_phase <= drain_phase + 2'd1;
      end
    end else begin
      frame_cycle <= '0;
      fft_page <= 1'b0;
      transform_valid <= 1'b0;
      drain_valid <= 1'b0;
      drain_phase <= '0;
    end
  end

endmodule
