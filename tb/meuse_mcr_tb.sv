`timescale 1ns/1ps

module meuse_mcr_tb;
  import mcr_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [47:0]  rx_data = '0;
  logic         rx_valid = 1'b0;
  logic [31:0]  tbase_time = '0;
  logic [255:0] slot_data;
  logic [7:0]   slot_valid;
  logic         slot_rec_valid;
  logic [2:0]   slot_rec_slot;
  logic [5:0]   slot_rec_chan;
  logic [31:0]  slot_rec_time;
  logic [7:0]   slot_release = '0;
  logic         hclk = 1'b0;
  logic         ahb_hresetn = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // The slave is alone on its bus, so its own ready closes the loop.
  assign ahb_hready = ahb_hreadyout;

  meuse_mcr dut (.*);

  `include "mcr_tb_check.svh"
  `include "mcr_tb_ahb.svh"
  `include "mcr_tb_stimulus.svh"
  `include "mcr_tb_reference.svh"
  `include "mcr_tb_runs.svh"
  `include "mcr_tb_cases.svh"
  `include "mcr_tb_tests.svh"

endmodule
