// Meuse-MCR channelizer and SFD sniffer, top level.
module meuse_mcr #(
  parameter int TAPS = 8
) (
  // COMPUTE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLES
  input  logic [47:0]  rx_data,
  input  logic         rx_valid,

  // TIME BASE
  input  logic [31:0]  tbase_time,

  // SLOTS
  output logic [255:0] slot_data,
  output logic [7:0]   slot_valid,
  output logic         slot_rec_valid,
  output logic [2:0]   slot_rec_slot,
  output logic [5:0]   slot_rec_chan,
  output logic [31:0]  slot_rec_time,
  input  logic [7:0]   slot_release,

  // AHB-LITE
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS AND SCHEDULE
  logic        rst_clk_n;          // clk domain reset, synchronized
  logic        rst_bridge_n;       // clk half of the bridge
  logic        hclk_reset_n;       // ahb_hresetn retimed to hclk
  logic        enable;
  logic        running;
  logic        clearing;
  logic        clear_tracker;
  logic [7:0]  clear_address;
  logic        word_strobe;
  logic [4:0]  word_index;
  logic [2:0]  frame_index;        // input frame mod 8
  logic [31:0] frame_count;
  logic [8:0]  frame_cycle;        // FFT frame cycle 0 to 351
  logic        fft_page;
  logic        transform_valid;
  logic        drain_valid;
  logic [1:0]  drain_phase;        // drained frame mod 4

  // INPUT
  logic [47:0] rx_data_q;
  logic        rx_valid_q;
  logic        cadence_error;
  logic        cadence_clear;

  // FILTER TO FFT
  logic [63:0] filter_result;
  logic        filter_result_valid;

  // FFT TO DETECTOR
  logic [31:0] drain_point;        // drained point, registered at memory 1

  // DETECTOR TO STEERING
  logic        det_valid;
  logic        det_detect;
  logic [5:0]  det_channel;
  logic [31:0] det_sample;

  // TRACKER
  logic [31:0] tbase_q;
  logic [63:0] expected_map;
  logic        writeback_active;

  // CONFIGURATION
  logic [1:0]  threshold;
  logic [15:0] sfd0;
  logic [15:0] sfd1;
  logic [31:0] power_floor;
  logic [3:0]  reserve;
  logic [31:0] drop_count;
  logic        drop_clear;
  logic [7:0]  slot_busy;
  logic [47:0] slot_channels;

  // TABLE ACCESS
  logic        table_write;
  logic [8:0]  table_index;
  logic [31:0] table_write_data;
  logic        coef_request;
  logic        coef_done;
  logic [31:0] coef_read_data;
  logic        mac_request;
  logic        timing_request;
  logic        hop_done;
  logic [31:0] hop_read_data;
  logic        power_request;
  logic        power_done;
  logic [31:0] power_read_data;

  mcr_seq u_seq (
    .clk,
    .rst_n,
    .ahb_hresetn,
    .hclk_reset_n,
    .scan_mode,
    .enable,
    .rx_valid_q,
    .rst_clk_n,
    .rst_bridge_n,
    .running,
    .clearing,
    .clear_tracker,
    .clear_address,
    .word_strobe,
    .word_index,
    .frame_index,
    .frame_count,
    .frame_cycle,
    .fft_page,
    .transform_valid,
    .drain_valid,
    .drain_phase
  );

  mcr_rx u_rx (
    .clk,
    .rst_n        (rst_clk_n),
    .scan_en,
    .rx_data,
    .rx_valid,
    .running,
    .word_strobe,
    .rx_data_q,
    .rx_valid_q,
    .cadence_error,
    .cadence_clear
  );

  mcr_pfb #(
    .TAPS(TAPS)
  ) u_pfb (
    .clk,
    .rst_n        (rst_clk_n),
    .scan_en,
    .running,
    .clearing,
    .clear_address,
    .word_strobe,
    .word_index,
    .frame_index,
    .rx_data_q,
    .rx_valid_q,
    .filter_result,
    .filter_result_valid,
    .coef_request,
    .table_write,
    .table_index,
    .table_write_data,
    .coef_done,
    .coef_read_data
  );

  mcr_fft u_fft (
    .clk,
    .rst_n        (rst_clk_n),
    .scan_en,
    .clearing,
    .clear_address,
    .frame_cycle,
    .fft_page,
    .transform_valid,
    .filter_result,
    .filter_result_valid,
    .drain_point
  );

  mcr_det u_det (
    .clk,
    .rst_n        (rst_clk_n),
    .scan_en,
    .clearing,
    .clear_address,
    .frame_cycle,
    .drain_valid,
    .drain_phase,
    .drain_point,
    .threshold,
    .sfd0,
    .sfd1,
    .power_floor,
    .det_valid,
    .det_detect,
    .det_channel,
    .det_sample,
    .power_request,
    .table_index,
    .power_done,
    .power_read_data
  );

  mcr_hop u_hop (
    .clk,
    .rst_n        (rst_clk_n),
    .scan_en,
    .enable,
    .clear_tracker,
    .clear_address,
    .tbase_time,
    .tbase_q,
    .expected_map,
    .writeback_active,
    .mac_request,
    .timing_request,
    .table_write,
    .table_index,
    .table_write_data,
    .hop_done,
    .hop_read_data
  );

  mcr_steer u_steer (
    .clk,
    .rst_n        (rst_clk_n),
    .scan_en,
    .running,
    .frame_cycle,
    .det_valid,
    .det_detect,
    .det_channel,
    .det_sample,
    .expected_map,
    .reserve,
    .tbase_q,
    .slot_release,
    .slot_data,
    .slot_valid,
    .slot_rec_valid,
    .slot_rec_slot,
    .slot_rec_chan,
    .slot_rec_time,
    .drop_count,
    .drop_clear,
    .slot_busy,
    .slot_channels
  );

  // AHB SLAVE AND BRIDGE
  logic        bridge_request;     // hclk: start a clk-domain access
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_done;        // hclk: acknowledge seen
  logic [31:0] bridge_read_data;
  logic        bridge_ready;       // hclk: clk half ready, synchronized
  logic        bridge_reset_seen;  // hclk: rst_n low, synchronized

  mcr_ahb u_ahb (
    .hclk,
    .hresetn      (ahb_hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hrdata       (ahb_hrdata),
    .hresp        (ahb_hresp),
    .scan_en,
    .bridge_request,
    .bridge_write,
    .bridge_address,
    .bridge_write_data,
    .bridge_done,
    .bridge_read_data,
    .bridge_ready,
    .bridge_reset_seen
  );

  mcr_bridge u_bridge (
    .hclk,
    .hresetn      (ahb_hresetn),
    .rst_n,
    .bridge_request,
    .bridge_write,
    .bridge_address,
    .bridge_write_data,
    .bridge_done,
    .bridge_read_data,
    .bridge_ready,
    .bridge_reset_seen,
    .hclk_reset_n,
    .clk,
    .rst_clk_n,
    .rst_bridge_n,
    .scan_en,
    .clearing,
    .running,
    .enable,
    .cadence_error,
    .cadence_clear,
    .threshold,
    .sfd0,
    .sfd1,
    .power_floor,
    .reserve,
    .drop_count,
    .drop_clear,
    .slot_busy,
    .slot_channels,
    .frame_count,
    .expected_map,
    .writeback_active,
    .table_write,
    .table_index,
    .table_write_data,
    .coef_request,
    .coef_done,
    .coef_read_data,
    .mac_request,
    .timing_request,
    .hop_done,
    .hop_read_data,
    .power_request,
    .power_done,
    .power_read_data
  );

  // SCAN
  // Chains are stitched after placement, so the outputs stay low in the RTL.
  assign scan_out = '0;

endmodule
