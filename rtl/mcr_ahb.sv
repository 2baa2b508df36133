// AHB-Lite register slave with the hclk registers and the address decode.
module mcr_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        scan_en,

  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_done,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_ready,
  input  logic        bridge_reset_seen
);

  localparam logic [23:0] IDENTIFIER = 24'h4D43_52;
  localparam logic [7:0]  REVISION   = 8'h01;    // base-layer revision 0, metal revision 1

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  typedef enum logic [1:0] {
    IDLE,                          // no data phase, or its last cycle
    PENDING,                       // data phase, waiting for the clk half
    STARTED,                       // data phase, request crossing
    ERROR                          // first cycle of the ERROR response
  } state_t;

  // ADDRESS DECODE
  logic transfer;
  logic accept;
  logic aligned_word;
  logic local_register;
  logic clock_register;
  logic table_window;
  logic mapped;

  assign transfer = (htrans == NONSEQ) | (htrans == SEQ);
  assign accept = hsel & transfer & hready;
  assign aligned_word = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  assign local_register = (haddr[15:3] == 13'h0000);
  assign clock_register = (haddr[15:8] == 8'h01) & (haddr[7:2] <= 6'h0E);
  always_comb begin
    case (haddr[15:10])
      6'b0001_00: table_window = 1'b1;                              // COEF
      6'b0010_00: table_window = 1'b1;                              // MAC_LO, MAC_HI
      6'b0010_01: table_window = 1'b1;
      6'b0011_00: table_window = 1'b1;                              // TIMING
      6'b0100_00: table_window = (haddr[9:8] == 2'b00);             // POWER
      default:    table_window = 1'b0;
    endcase
  end
  assign mapped = local_register | clock_register | table_window;

  // TRANSFER STATE
  state_t state;
  state_t next_state;
  logic   next_hreadyout;
  logic   next_hresp;
  logic   load_local;
  logic   load_bridge;
  logic   load_address;

  always_comb begin
    next_state = state;
    next_hreadyout = hreadyout;
    next_hresp = hresp;
    load_local = 1'b0;
    load_bridge = 1'b0;
    load_address = 1'b0;
    bridge_request = 1'b0;

    case (state)
      IDLE: begin
        next_hreadyout = 1'b1;
        next_hresp = 1'b0;
        if (accept) begin
          if (!aligned_word || !mapped) begin
            next_state = ERROR;
            next_hreadyout = 1'b0;
            next_hresp = 1'b1;
          end else if (local_register) begin
            load_local = 1'b1;
          end else begin
            next_state = PENDING;
            next_hreadyout = 1'b0;
            load_address = 1'b1;
          end
        end
      end

      PENDING: begin
        if (bridge_reset_seen) begin
          next_state = ERROR;
          next_hresp = 1'b1;
        end else if (bridge_ready) begin
          next_state = STARTED;
          bridge_request = 1'b1;
        end
      end

      STARTED: begin
        if (bridge_reset_seen) begin
          next_state = ERROR;
          next_hresp = 1'b1;
        end else if (bridge_done) begin
          next_state = IDLE;
          next_hreadyout = 1'b1;
          load_bridge = 1'b1;
        end else if (!bridge_ready) begin
          next_state = ERROR;
          next_hresp = 1'b1;
        end
      end

      ERROR: begin
        next_state = IDLE;
        next_hreadyout = 1'b1;
        next_hresp = 1'b1;
      end
    endcase
  end

  // The slave leaves reset ready and idle, so an address phase in the first
  // cycle after the release of hresetn is accepted.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= next_state;
      hreadyout <= next_hreadyout;
      hresp <= next_hresp;
    end
  end

  // ADDRESS PHASE REGISTERS
  logic gated_address_clk;

  mcr_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (load_address),
    .test_enable (scan_en),
    .gated_clk   (gated_address_clk)
  );

  always_ff @(posedge gated_address_clk) begin
    bridge_address <= haddr;
    bridge_write <= hwrite;
  end

  assign bridge_write_data = hwdata;

  // READ DATA
  // Read data from the clk half is taken only in the cycle of its done pulse,
  // because the holding register behind it is stable only then.
  logic        gated_read_clk;
  logic [31:0] local_read_data;
  logic [7:0]  revision;

  // REVISION FIELD
  for (genvar i = 0; i < 8; i++) begin : g_revision
    mcr_revision_bit #(.VALUE(REVISION[i])) u_bit (
      .value (revision[i])
    );
  end

  always_comb begin
    if (haddr[2]) begin
      local_read_data = {30'd0, bridge_reset_seen, bridge_ready};
    end else begin
      local_read_data = {IDENTIFIER, revision};
    end
  end

  mcr_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (load_local | load_bridge),
    .test_enable (scan_en),
    .gated_clk   (gated_read_clk)
  );

  always_ff @(posedge gated_read_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (load_bridge) begin
      hrdata <= bridge_read_data;
    end else begin
      hrdata <= local_read_data;
    end
  end

endmodule
