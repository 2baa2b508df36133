// Bridge between the AHB slave and the clk domain, with the clk configuration registers.
module mcr_bridge (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,               // raw port, foreign to hclk
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [15:0] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_done,
  output logic [31:0] bridge_read_data,
  output logic        bridge_ready,
  output logic        bridge_reset_seen,
  output logic        hclk_reset_n,        // ahb_hresetn retimed to hclk, for the clk copy

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        rst_bridge_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic        running,

  // CONFIGURATION AND STATUS
  output logic        enable,
  input  logic        cadence_error,
  output logic        cadence_clear,
  output logic [1:0]  threshold,
  output logic [15:0] sfd0,
  output logic [15:0] sfd1,
  output logic [31:0] power_floor,
  output logic [3:0]  reserve,
  input  logic [31:0] drop_count,
  output logic        drop_clear,
  input  logic [7:0]  slot_busy,
  input  logic [47:0] slot_channels,
  input  logic [31:0] frame_count,
  input  logic [63:0] expected_map,
  input  logic        writeback_active,

  // TABLES
  output logic        table_write,
  output logic [8:0]  table_index,
  output logic [31:0] table_write_data,
  output logic        coef_request,
  input  logic        coef_done,
  input  logic [31:0] coef_read_data,
  output logic        mac_request,
  output logic        timing_request,
  input  logic        hop_done,
  input  logic [31:0] hop_read_data,
  output logic        power_request,
  input  logic        power_done,
  input  logic [31:0] power_read_data
);

  // HCLK RESET COPY
  // The clk domain synchronizes this flop, not the port, because the port
  // carries the AHB input budget and would leave no time for the crossing.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_reset_n <= 1'b0;
    end else begin
      hclk_reset_n <= 1'b1;
    end
  end

  // HCLK REQUEST TOGGLE
  logic request_toggle;
  logic request_issued;
  logic acknowledge_seen;
  logic ready_seen;
  logic ready_armed;
  logic reset_released;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_toggle <= 1'b0;
      request_issued <= 1'b0;
    end else begin
      // A stale done of an abandoned request arrives before or with the ready
      // flag, so it never overlaps a new request.
      assert (!bridge_request || !request_issued || bridge_done);

      if (bridge_request) begin
        request_toggle <= !request_toggle;
      end
      if (bridge_request) begin
        request_issued <= 1'b1;
      end else if (bridge_done) begin
        request_issued <= 1'b0;
      end
    end
  end

  assign bridge_done = request_issued & (acknowledge_seen == request_toggle);

  // HOLDING REGISTERS
  logic        gated_hold_clk;
  logic [15:2] hold_address;
  logic [31:0] hold_write_data;
  logic        hold_write;

  mcr_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (bridge_request),
    .test_enable (scan_en),
    .gated_clk   (gated_hold_clk)
  );

  always_ff @(posedge gated_hold_clk) begin
    hold_address <= bridge_address[15:2];
    hold_write_data <= bridge_write_data;
    hold_write <= bridge_write;
  end

  // SYNCHRONIZERS INTO HCLK
  logic acknowledge_toggle;
  logic ready;

  mcr_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  mcr_sync u_ready_sync (
    .clk (hclk),
    .d   (ready),
    .q   (ready_seen)
  );

  mcr_sync u_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (reset_released)
  );

  assign bridge_reset_seen = !reset_released;

  // READY FLAG
  // After hresetn the synchronized ready flag can still show the clk half
  // from before the reset, with an acknowledge toggle that no longer matches.
  // The flag is therefore trusted only once it has been seen low.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready_armed <= 1'b0;
    end else if (!ready_seen) begin
      ready_armed <= 1'b1;
    end
  end

  assign bridge_ready = ready_armed & ready_seen;

  // CLK REGISTER MAP
  localparam logic [5:0] CTRL        = 6'h00;
  localparam logic [5:0] STATUS      = 6'h01;
  localparam logic [5:0] THRESHOLD   = 6'h02;
  localparam logic [5:0] SFD0        = 6'h03;
  localparam logic [5:0] SFD1        = 6'h04;
  localparam logic [5:0] POWER_FLOOR = 6'h05;
  localparam logic [5:0] RESERVE     = 6'h06;
  localparam logic [5:0] DROP_COUNT  = 6'h07;
  localparam logic [5:0] SLOT_BUSY   = 6'h08;
  localparam logic [5:0] SLOT_CHAN0  = 6'h09;
  localparam logic [5:0] SLOT_CHAN1  = 6'h0A;
  localparam logic [5:0] FRAME_COUNT = 6'h0B;
  localparam logic [5:0] MAP0        = 6'h0C;
  localparam logic [5:0] MAP1        = 6'h0D;
  localparam logic [5:0] TRACKER     = 6'h0E;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,                       // decode the copied request
    WAIT,                          // table request out, waiting for its unit
    READ                           // register access, read mux from the decoded select
  } state_t;

  // REQUEST SYNCHRONIZER
  // Four stages, one more than the reset path of the clk half, so a toggle
  // caused by a reset is never seen before the reset itself.
  logic request_seen;

  mcr_sync #(
    .STAGES(4)
  ) u_request_sync (
    .clk,
    .d   (request_toggle),
    .q   (request_seen)
  );

  // START-UP AFTER RESET
  // The acknowledge toggle is aligned four clocks after the release, when the
  // request synchronizer holds the toggle as it stood after the reset.
  logic [2:0] start_count;
  logic       align;

  always_ff @(posedge clk or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      start_count <= 3'd0;
      ready <= 1'b0;
    end else begin
      if (start_count != 3'd5) begin
        start_count <= start_count + 3'd1;
      end
      ready <= (start_count == 3'd5);
    end
  end

  assign align = (start_count == 3'd4);

  // HANDSHAKE STATE
  state_t state;
  logic   table_pending;
  logic   accept;
  logic   register_complete;
  logic   table_done;
  logic   table_complete;
  logic   complete;

  logic [15:2] copy_address;
  logic [31:0] copy_write_data;
  logic        copy_write;

  logic coef_window;
  logic mac_window;
  logic timing_window;
  logic power_window;
  logic table_access;

  assign accept = ready & (state == IDLE) & (request_seen != acknowledge_toggle) & !clearing & !table_pending;

  assign coef_window = (copy_address[15:11] == 5'b00010);
  assign mac_window = (copy_address[15:11] == 5'b00100);
  assign timing_window = (copy_address[15:11] == 5'b00110);
  assign power_window = (copy_address[15:11] == 5'b01000);
  assign table_access = coef_window | mac_window | timing_window | (power_window & !copy_write);

  assign coef_request = (state == EXECUTE) & coef_window;
  assign mac_request = (state == EXECUTE) & mac_window;
  assign timing_request = (state == EXECUTE) & timing_window;
  assign power_request = (state == EXECUTE) & power_window & !copy_write;

  assign table_done = coef_done | hop_done | power_done;
  assign register_complete = (state == READ);
  assign table_complete = (state == WAIT) & table_done;
  assign complete = register_complete | table_complete;

  always_ff @(posedge clk or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (table_access) begin
            state <= WAIT;
          end else begin
            state <= READ;
          end
        end
        WAIT: begin
          if (table_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A table request stays pending in its unit when only the bridge is reset,
  // so new requests wait for that unit's done pulse.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      table_pending <= 1'b0;
    end else if (coef_request || mac_request || timing_request || power_request) begin
      assert (!table_pending);
      table_pending <= 1'b1;
    end else if (table_done) begin
      assert (table_pending);
      table_pending <= 1'b0;
    end
  end

  // ACKNOWLEDGE TOGGLE
  // The toggle has no reset, so a reset of the clk half never moves it under
  // a waiting hclk side. It is realigned with the request toggle at start-up.
  always_ff @(posedge clk) begin
    if (align) begin
      acknowledge_toggle <= request_seen;
    end else if (complete) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // REQUEST COPY
  logic gated_copy_clk;

  mcr_clock_gate u_copy_gate (
    .clk,
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (gated_copy_clk)
  );

  always_ff @(posedge gated_copy_clk) begin
    copy_address <= hold_address;
    copy_write_data <= hold_write_data;
    copy_write <= hold_write;
  end

  assign table_write = copy_write;
  assign table_index = copy_address[10:2];
  assign table_write_data = copy_write_data;

  // REGISTER WRITES
  logic [5:0] register_index;
  logic       register_write;
  logic       write_ctrl;
  logic       write_threshold;
  logic       write_sfd0;
  logic       write_sfd1;
  logic       write_power_floor;
  logic       write_reserve;

  assign register_index = copy_address[7:2];
  assign register_write = register_complete & copy_write & (copy_address[15:8] == 8'h01);
  assign write_ctrl = register_write & (register_index == CTRL);
  assign write_threshold = register_write & (register_index == THRESHOLD);
  assign write_sfd0 = register_write & (register_index == SFD0);
  assign write_sfd1 = register_write & (register_index == SFD1);
  assign write_power_floor = register_write & (register_index == POWER_FLOOR);
  assign write_reserve = register_write & (register_index == RESERVE);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      cadence_clear <= 1'b0;
      drop_clear <= 1'b0;
    end else begin
      cadence_clear <= register_write & (register_index == STATUS) & copy_write_data[0];
      drop_clear <= register_write & (register_index == DROP_COUNT);
    end
  end

  // CONFIGURATION REGISTERS
  logic gated_ctrl_clk;
  logic gated_threshold_clk;
  logic gated_sfd0_clk;
  logic gated_sfd1_clk;
  logic gated_power_floor_clk;
  logic gated_reserve_clk;

  mcr_clock_gate u_ctrl_gate (
    .clk,
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gated_clk   (gated_ctrl_clk)
  );

  mcr_clock_gate u_threshold_gate (
    .clk,
    .enable      (write_threshold),
    .test_enable (scan_en),
    .gated_clk   (gated_threshold_clk)
  );

  mcr_clock_gate u_sfd0_gate (
    .clk,
    .enable      (write_sfd0),
    .test_enable (scan_en),
    .gated_clk   (gated_sfd0_clk)
  );

  mcr_clock_gate u_sfd1_gate (
    .clk,
    .enable      (write_sfd1),
    .test_enable (scan_en),
    .gated_clk   (gated_sfd1_clk)
  );

  mcr_clock_gate u_power_floor_gate (
    .clk,
    .enable      (write_power_floor),
    .test_enable (scan_en),
    .gated_clk   (gated_power_floor_clk)
  );

  mcr_clock_gate u_reserve_gate (
    .clk,
    .enable      (write_reserve),
    .test_enable (scan_en),
    .gated_clk   (gated_reserve_clk)
  );

  always_ff @(posedge gated_ctrl_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      enable <= 1'b0;
    end else begin
      enable <= copy_write_data[0];
    end
  end

  always_ff @(posedge gated_threshold_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      threshold <= 2'd2;
    end else begin
      threshold <= copy_write_data[1:0];
    end
  end

  always_ff @(posedge gated_sfd0_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      sfd0 <= 16'h904E;
    end else begin
      sfd0 <= copy_write_data[15:0];
    end
  end

  always_ff @(posedge gated_sfd1_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      sfd1 <= 16'h6F4E;
    end else begin
      sfd1 <= copy_write_data[15:0];
    end
  end

  always_ff @(posedge gated_power_floor_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      power_floor <= 32'd0;
    end else begin
      power_floor <= copy_write_data;
    end
  end

  always_ff @(posedge gated_reserve_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      reserve <= 4'd2;
    end else begin
      reserve <= copy_write_data[3:0];
    end
  end

  // REGISTER READS
  // The register index is decoded into a one-hot select in EXECUTE, and the
  // read mux runs in READ. The sources sit in every unit across the block, so
  // the copied address and the mux would not fit into one clock together.
  logic [14:0] register_select;
  logic [31:0] register_read_data;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 15; index++) begin
      register_select[index] <= (register_index == 6'(index));
    end
  end

  always_comb begin
    register_read_data = '0;
    if (register_select[CTRL]) begin
      register_read_data = register_read_data | {31'd0, enable};
    end
    if (register_select[STATUS]) begin
      register_read_data = register_read_data | {29'd0, clearing, running, cadence_error};
    end
    if (register_select[THRESHOLD]) begin
      register_read_data = register_read_data | {30'd0, threshold};
    end
    if (register_select[SFD0]) begin
      register_read_data = register_read_data | {16'd0, sfd0};
    end
    if (register_select[SFD1]) begin
      register_read_data = register_read_data | {16'd0, sfd1};
    end
    if (register_select[POWER_FLOOR]) begin
      register_read_data = register_read_data | power_floor;
    end
    if (register_select[RESERVE]) begin
      register_read_data = register_read_data | {28'd0, reserve};
    end
    if (register_select[DROP_COUNT]) begin
      register_read_data = register_read_data | drop_count;
    end
    if (register_select[SLOT_BUSY]) begin
      register_read_data = register_read_data | {24'd0, slot_busy};
    end
    if (register_select[SLOT_CHAN0]) begin
      register_read_data = register_read_data | {2'd0, slot_channels[23:18], 2'd0, slot_channels[17:12],
                                                 2'd0, slot_channels[11:6], 2'd0, slot_channels[5:0]};
    end
    if (register_select[SLOT_CHAN1]) begin
      register_read_data = register_read_data | {2'd0, slot_channels[47:42], 2'd0, slot_channels[41:36],
                                                 2'd0, slot_channels[35:30], 2'd0, slot_channels[29:24]};
    end
    if (register_select[FRAME_COUNT]) begin
      register_read_data = register_read_data | frame_count;
    end
    if (register_select[MAP0]) begin
      register_read_data = register_read_data | expected_map[31:0];
    end
    if (register_select[MAP1]) begin
      register_read_data = register_read_data | expected_map[63:32];
    end
    if (register_select[TRACKER]) begin
      register_read_data = register_read_data | {31'd0, writeback_active};
    end
  end

  // READ DATA HOLDING REGISTER
  // Loaded with the acknowledge toggle and held until the next access, which
  // covers the crossing into hclk.
  logic        gated_read_clk;
  logic [31:0] table_read_data;

  always_comb begin
    if (coef_done) begin
      table_read_data = coef_read_data;
    end else if (hop_done) begin
      table_read_data = hop_read_data;
    end else begin
      table_read_data = power_read_data;
    end
  end

  mcr_clock_gate u_read_gate (
    .clk,
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (gated_read_clk)
  );

  always_ff @(posedge gated_read_clk) begin
    if (table_complete) begin
      bridge_read_data <= table_read_data;
    end else begin
      bridge_read_data <= register_read_data;
    end
  end

endmodule
