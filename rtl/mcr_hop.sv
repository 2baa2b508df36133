// Hop tracker: neighbor sweep, 1 ms tick, timing write-back and expected-channel map.
module mcr_hop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SCHEDULE
  input  logic        enable,
  input  logic        clear_tracker,
  input  logic [7:0]  clear_address,

  // TIME BASE
  input  logic [31:0] tbase_time,
  output logic [31:0] tbase_q,

  // MAP AND STATUS
  output logic [63:0] expected_map,
  output logic        writeback_active,

  // FIRMWARE TABLE ACCESS
  input  logic        mac_request,
  input  logic        timing_request,
  input  logic        table_write,
  input  logic [8:0]  table_index,
  input  logic [31:0] table_write_data,
  output logic        hop_done,
  output logic [31:0] hop_read_data
);

  // TICK OF ONE TIMING ENTRY
  // An entry is {slot, elapsed, dwell}, and dwell 0 marks it invalid and unchanged.
  function automatic logic slot_ends(input logic [15:0] timing);
    return timing[7:0] != 8'd0 && {1'b0, timing[15:8]} + 9'd1 >= {1'b0, timing[7:0]};
  endfunction

  function automatic logic [15:0] slot_after_tick(input logic [31:0] entry);
    return slot_ends(entry[15:0]) ? entry[31:16] + 16'd1 : entry[31:16];
  endfunction

  function automatic logic [31:0] advance(input logic [31:0] entry);
    if (entry[7:0] == 8'd0) begin
      return entry;
    end else if (slot_ends(entry[15:0])) begin
      return {entry[31:16] + 16'd1, 8'd0, entry[7:0]};
    end else begin
      return {entry[31:16], entry[15:8] + 8'd1, entry[7:0]};
    end
  endfunction

  // TIME BASE PIN REGISTER
  always_ff @(posedge clk) begin
    tbase_q <= tbase_time;
  end

  // TRACKER CYCLE
  logic [8:0] tracker_cycle;
  logic [8:0] tracker_next;

  assign tracker_next = (tracker_cycle == 9'd351) ? 9'd0 : tracker_cycle + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_cycle <= '0;
    end else begin
      tracker_cycle <= tracker_next;
    end
  end

  // 1 MS TICK
  // The next-tick time is loaded in the first clock after reset, from the time
  // base sampled at the release edge.
  logic        tick_armed;
  logic [31:0] tick_time;
  logic        tick_take;
  logic        tick_clk;

  assign tick_take = tick_armed && 32'(tbase_q - tick_time) < 32'h8000_0000
                     && !writeback_active && !clear_tracker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_armed <= 1'b0;
    end else begin
      tick_armed <= 1'b1;
    end
  end

  mcr_clock_gate u_tick_gate (
    .clk,
    .enable      (!tick_armed || tick_take),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_time <= '0;
    end else begin
      tick_time <= (tick_armed ? tick_time : tbase_q) + 32'd1000;
    end
  end

  // WRITE-BACK POINTERS
  // Reads go out at even tracker cycles 256 to 348, 47 entries a frame, and each
  // write follows its read by 3 clocks, so the pointers never meet a sweep read.
  logic [8:0] read_pointer;
  logic [8:0] write_pointer;
  logic       writeback_read_next;
  logic       writeback_write_next;
  logic       writeback_read_pins;
  logic       writeback_read_wait;
  logic       writeback_data_ready;
  logic       writeback_write_pins;
  logic       writeback_slot;

  assign writeback_slot = tracker_next[8] && !tracker_next[0] && tracker_next <= 9'd348;
  assign writeback_read_next = writeback_active && !read_pointer[8] && writeback_slot;
  assign writeback_write_next = writeback_data_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      writeback_read_pins <= 1'b0;
      writeback_read_wait <= 1'b0;
      writeback_data_ready <= 1'b0;
      writeback_write_pins <= 1'b0;
    end else begin
      if (tick_take) begin
        writeback_active <= 1'b1;
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        if (writeback_read_next) begin
          read_pointer <= read_pointer + 9'd1;
        end
        if (writeback_write_next) begin
          write_pointer <= write_pointer + 9'd1;
          if (write_pointer == 9'd255) begin
            writeback_active <= 1'b0;
          end
        end
      end
      writeback_read_pins <= writeback_read_next;
      writeback_read_wait <= writeback_read_pins;
      writeback_data_ready <= writeback_read_wait;
      writeback_write_pins <= writeback_write_next;
    end
  end

  // SWEEP AND FIRMWARE SLOTS
  logic sweep_read_next;
  logic firmware_pending;
  logic firmware_timing;                 // pending access is to the timing table
  logic firmware_mac_issue;
  logic firmware_timing_issue;
  logic firmware_issue;
  logic firmware_pins;
  logic firmware_wait;

  assign sweep_read_next = enable && !clear_tracker && !tracker_next[8];
  assign firmware_mac_issue = firmware_pending && !firmware_timing && !sweep_read_next;
  assign firmware_timing_issue = firmware_pending && firmware_timing && !sweep_read_next
                                 && !writeback_active && !tick_take && !clear_tracker;
  assign firmware_issue = firmware_mac_issue || firmware_timing_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firmware_pending <= 1'b0;
      firmware_timing <= 1'b0;
      firmware_pins <= 1'b0;
      firmware_wait <= 1'b0;
      hop_done <= 1'b0;
    end else begin
      if (mac_request || timing_request) begin
        firmware_pending <= 1'b1;
        firmware_timing <= timing_request;
      end else if (firmware_issue) begin
        firmware_pending <= 1'b0;
      end
      firmware_pins <= firmware_issue;
      firmware_wait <= firmware_pins;
      hop_done <= firmware_wait;
    end
  end

  // TIMING MACRO
  logic        timing_enable;
  logic        timing_write;
  logic        timing_read;
  logic [7:0]  timing_address;
  logic [31:0] timing_write_data;
  logic [31:0] timing_read_data;
  logic [31:0] timing_q;                 // pin-edge register
  logic        timing_access;
  logic        timing_store;
  logic        timing_address_clk;
  logic        timing_data_clk;

  assign timing_access = clear_tracker || sweep_read_next || writeback_read_next
                         || writeback_write_next || firmware_timing_issue;
  assign timing_store = clear_tracker || writeback_write_next || (firmware_timing_issue && table_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_enable <= 1'b0;
      timing_write <= 1'b0;
      timing_read <= 1'b0;
    end else begin
      timing_enable <= timing_access;
      timing_write <= timing_store;
      timing_read <= timing_access && !timing_store;
    end
  end

  mcr_clock_gate u_timing_address_gate (
    .clk,
    .enable      (timing_access),
    .test_enable (scan_en),
    .gated_clk   (timing_address_clk)
  );

  always_ff @(posedge timing_address_clk) begin
    if (clear_tracker) begin
      timing_address <= clear_address;
    end else if (writeback_write_next) begin
      timing_address <= write_pointer[7:0];
    end else if (writeback_read_next) begin
      timing_address <= read_pointer[7:0];
    end else if (sweep_read_next) begin
      timing_address <= tracker_next[7:0];
    end else begin
      timing_address <= table_index[7:0];
    end
  end

  mcr_clock_gate u_timing_data_gate (
    .clk,
    .enable      (timing_store),
    .test_enable (scan_en),
    .gated_clk   (timing_data_clk)
  );

  always_ff @(posedge timing_data_clk) begin
    if (clear_tracker) begin
      timing_write_data <= '0;
    end else if (writeback_write_next) begin
      timing_write_data <= advance(timing_q);
    end else begin
      timing_write_data <= table_write_data;
    end
  end

  mcr_sram #(
    .WORDS (256),
    .BITS  (32)
  ) u_timing (
    .clk,
    .enable     (timing_enable),
    .write      (timing_write),
    .read       (timing_read),
    .address    (timing_address),
    .write_data (timing_write_data),
    .bit_mask   ('1),
    .read_data  (timing_read_data)
  );

  always_ff @(posedge clk) begin
    timing_q <= timing_read_data;
  end

  // MAC MACRO
  // Firmware writes one half of the word, so the mask comes from two registers
  // and the write word is driven onto both halves.
  logic        mac_enable;
  logic        mac_write;
  logic        mac_read;
  logic [7:0]  mac_address;
  logic [31:0] mac_write_word;
  logic        mac_mask_high;
  logic        mac_mask_low;
  logic [63:0] mac_read_data;
  logic [63:0] mac_q;                    // pin-edge register
  logic        mac_access;
  logic        mac_store;
  logic        mac_address_clk;
  logic        mac_data_clk;

  assign mac_access = sweep_read_next || firmware_mac_issue;
  assign mac_store = firmware_mac_issue && table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_enable <= 1'b0;
      mac_write <= 1'b0;
      mac_read <= 1'b0;
    end else begin
      mac_enable <= mac_access;
      mac_write <= mac_store;
      mac_read <= mac_access && !mac_store;
    end
  end

  mcr_clock_gate u_mac_address_gate (
    .clk,
    .enable      (mac_access),
    .test_enable (scan_en),
    .gated_clk   (mac_address_clk)
  );

  always_ff @(posedge mac_address_clk) begin
    mac_address <= sweep_read_next ? tracker_next[7:0] : table_index[8:1];
  end

  mcr_clock_gate u_mac_data_gate (
    .clk,
    .enable      (mac_store),
    .test_enable (scan_en),
    .gated_clk   (mac_data_clk)
  );

  always_ff @(posedge mac_data_clk) begin
    mac_write_word <= table_write_data;
    mac_mask_high <= table_index[0];
    mac_mask_low <= !table_index[0];
  end

  mcr_sram #(
    .WORDS (256),
    .BITS  (64)
  ) u_mac (
    .clk,
    .enable     (mac_enable),
    .write      (mac_write),
    .read       (mac_read),
    .address    (mac_address),
    .write_data ({mac_write_word, mac_write_word}),
    .bit_mask   ({{32{mac_mask_high}}, {32{mac_mask_low}}}),
    .read_data  (mac_read_data)
  );

  always_ff @(posedge clk) begin
    mac_q <= mac_read_data;
  end

  // FIRMWARE READ DATA
  // The pin-edge registers hold the firmware word while hop_done is high.
  always_comb begin
    if (firmware_timing) begin
      hop_read_data = timing_q;
    end else if (table_index[0]) begin
      hop_read_data = mac_q[63:32];
    end else begin
      hop_read_data = mac_q[31:0];
    end
  end

  // SWEEP PIPELINE
  // An entry read after a tick and before the write-back has written it is
  // advanced here, so every sweep sees the schedule as of the last tick.
  logic        sweep_pins;
  logic        sweep_wait;
  logic        sweep_ready;
  logic        advance_wait;
  logic        advance_ready;
  logic [15:0] slot_now;
  logic        key_valid;
  logic        channel_valid;
  logic [5:0]  channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pins <= 1'b0;
      sweep_wait <= 1'b0;
      sweep_ready <= 1'b0;
      advance_wait <= 1'b0;
      advance_ready <= 1'b0;
    end else begin
      sweep_pins <= sweep_read_next;
      sweep_wait <= sweep_pins;
      sweep_ready <= sweep_wait;
      advance_wait <= sweep_pins && writeback_active && {1'b0, timing_address} >= write_pointer;
      advance_ready <= advance_wait;
    end
  end

  assign slot_now = advance_ready ? slot_after_tick(timing_q) : timing_q[31:16];
  assign key_valid = sweep_ready && timing_q[7:0] != 8'd0;

  mcr_hop_hash u_hash (
    .clk,
    .rst_n,
    .key_valid,
    .key0          ({16'd0, slot_now}),
    .key1          (mac_q[31:0]),
    .key2          (mac_q[63:32]),
    .channel_valid,
    .channel
  );

  // EXPECTED-CHANNEL MAP
  // Entry i leaves the hash in tracker cycle i + 9, so the new map is cleared in
  // cycle 8 and complete in cycle 265, ahead of the swap into cycle 270.
  logic        sweep_whole;              // every read of this sweep was issued
  logic        map_clear;
  logic        map_swap;
  logic [63:0] new_map;
  logic        new_map_clk;
  logic        map_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_whole <= 1'b0;
    end else if (!tracker_next[8]) begin
      sweep_whole <= (tracker_cycle == 9'd351 || sweep_whole) && sweep_read_next;
    end
  end

  assign map_clear = tracker_cycle == 9'd8;
  assign map_swap = tracker_cycle == 9'd269 && sweep_whole;

  mcr_clock_gate u_new_map_gate (
    .clk,
    .enable      (map_clear || channel_valid),
    .test_enable (scan_en),
    .gated_clk   (new_map_clk)
  );

  always_ff @(posedge new_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_map <= '0;
    end else if (map_clear) begin
      new_map <= '0;
    end else begin
      new_map <= new_map | (64'd1 << channel);
    end
  end

  mcr_clock_gate u_map_gate (
    .clk,
    .enable      (map_swap),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_map <= '0;
    end else begin
      expected_map <= new_map;
    end
  end

  // SCHEDULE CHECKS
  logic [7:0] read_entry_wait;
  logic [7:0] read_entry_ready;

  always_ff @(posedge clk) begin
    read_entry_wait <= timing_address;
    read_entry_ready <= read_entry_wait;
  end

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
      assert (4'(clear_tracker) + 4'(sweep_read_next) + 4'(writeback_read_next)
              + 4'(writeback_write_next) + 4'(firmware_timing_issue) <= 4'd1);
      assert (!(sweep_read_next && firmware_mac_issue));
      assert (!(firmware_timing_issue && writeback_active));
      if (writeback_write_next) begin
        assert (write_pointer[7:0] == read_entry_ready);
      end
      if (writeback_write_pins) begin
        assert (timing_enable && timing_write && !timing_read);
      end
    end
  end

endmodule
