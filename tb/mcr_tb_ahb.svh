  // AHB MASTER
  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABANDONED, AHB_HUNG} ahb_status_t;

  longint addr_sampled_hcycle = 0;    // hclk edge that took the last address phase
  longint access_done_cycle = 0;      // clk edge count when the last access ended
  int     last_waits = 0;
  int     bridge_accesses = 0;        // clk-domain accesses completed since the last reset release
  int     max_waits [string];
  int     max_bounds [string];
  int     min_waits [string];
  int     min_leasts [string];

  // Single transfer with an address phase and a data phase.  It starts at the next falling
  // hclk edge and returns at the falling edge before the rising edge that ends its data phase.
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input int bound, input string kind,
                            output logic [31:0] rdata, output ahb_status_t status);
    int waits;
    int least;
    int hard_limit;

    hard_limit = (bound < 100) ? 1000 : 10 * bound;
    rdata = '0;
    @(negedge hclk);
    while (ahb_hresetn && !ahb_hreadyout)
      @(negedge hclk);
    if (!ahb_hresetn) begin
      status = AHB_ABANDONED;
      return;
    end

    // address phase
    ahb_pending = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    @(negedge hclk);
    addr_sampled_hcycle = hcycle;

    // data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = scramble16(int'(hcycle), 7);
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : scramble(int'(hcycle), 3);
    waits = 0;
    status = AHB_HUNG;
    forever begin
      if (!ahb_hresetn) begin
        status = AHB_ABANDONED;
        break;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        break;
      end
      waits++;
      if (waits > hard_limit)
        break;
      @(negedge hclk);
    end
    ahb_pending = 1'b0;
    last_waits = waits;
    if (status == AHB_OKAY && addr >= 16'h0100)
      bridge_accesses++;
    access_done_cycle = cycle;

    if (status == AHB_HUNG) begin
      fail($sformatf("AHB %s 0x%04h hung after %0d wait states", write ? "write" : "read", addr, waits));
      finish_run();
    end
    if (status != AHB_ABANDONED) begin
      if (!max_waits.exists(kind) || waits > max_waits[kind]) begin
        max_waits[kind] = waits;
        max_bounds[kind] = bound;
      end
      check(waits <= bound, $sformatf("AHB %s 0x%04h took %0d wait states, bound %0d",
                                      write ? "write" : "read", addr, waits, bound));
      check(!(status == AHB_OKAY && !write && $isunknown(rdata)),
            $sformatf("AHB read 0x%04h returned unknown data", addr));
    end

    // least wait of every completed access
    if (status == AHB_OKAY) begin
      least = least_waits(write, addr);
      if (!min_waits.exists(kind) || waits < min_waits[kind]) begin
        min_waits[kind] = waits;
        min_leasts[kind] = least;
      end
      check(waits >= least, $sformatf("AHB %s 0x%04h answered after %0d wait states, least %0d",
                                      write ? "write" : "read", addr, waits, least));
    end
  endtask

  // MASTER PROCESS
  // Every access goes through this one process, so that the transfer code is built once
  // rather than at every call.
  bit          request_valid = 1'b0;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  int          request_bound;
  string       request_kind;
  logic [31:0] response_rdata;
  ahb_status_t response_status;

  initial forever begin
    wait (request_valid);
    ahb_transfer(request_write, request_addr, request_wdata, request_size, request_bound, request_kind,
                 response_rdata, response_status);
    request_valid = 1'b0;
  end

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input int bound, input string kind,
                            output logic [31:0] rdata, output ahb_status_t status);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_size = size;
    request_bound = bound;
    request_kind = kind;
    request_valid = 1'b1;
    wait (!request_valid);
    rdata = response_rdata;
    status = response_status;
  endtask

  // ACCESS BOUNDS
  // The bound covers the macro wait, the register access clock, three clk and three hclk
  // cycles of bridge crossing in each direction, and the slave's address and response
  // registers.  A clearing pass still under way adds its remaining clocks, and a recent reset
  // release adds the ready flag's eight clocks and its two-flop hclk synchronizer.
  bit     engine_running = 1'b0;
  bit     enable_bit = 1'b0;          // the tracker macros follow the enable bit
  bit     writeback_possible = 1'b0;
  longint clearing_start_cycle = -100000;
  longint ready_start_cycle = -100000;

  function automatic int hclk_bound(input int macro_clocks);
    real ns;
    longint since_clear;
    int extra;

    since_clear = cycle - clearing_start_cycle;
    extra = (since_clear < 272) ? int'(272 - since_clear) : 0;
    ns = (macro_clocks + 7 + extra) * clk_period + 8.0 * hclk_period;
    if (cycle - ready_start_cycle < 64)
      ns += 8 * clk_period + 2.0 * hclk_period;
    return int'(ns / hclk_period) + 1;
  endfunction

  function automatic string access_kind(input logic [15:0] addr);
    if (addr < 16'h0008)
      return "hclk register";
    if (addr < 16'h1000)
      return "register";
    if (addr < 16'h2000)
      return "coefficient";
    if (addr < 16'h3000)
      return "MAC";
    if (addr < 16'h4000)
      return "timing";
    return "power";
  endfunction

  function automatic int access_bound(input logic [15:0] addr);
    string kind;

    kind = access_kind(addr);
    if (kind == "hclk register")
      return 2;
    if (kind == "register")
      return hclk_bound(1);
    if (kind == "coefficient")
      return hclk_bound(engine_running ? 9 : 1);
    if (kind == "MAC")
      return hclk_bound(enable_bit ? 256 : 1);
    if (kind == "timing")
      return hclk_bound(writeback_possible ? 2368 : (enable_bit ? 256 : 1));
    return hclk_bound(engine_running ? 141 : 1);
  endfunction

  // LEAST WAITS
  // An access cannot end sooner than its toggles cross. The request toggle flips at the end of
  // the first wait state, the clk half flips the acknowledge toggle at the given clk edge after
  // it, and the acknowledge then takes two synchronizer flops and the ready register.
  function automatic int least_waits(input bit write, input logic [15:0] addr);
    string kind;
    int edges;

    kind = access_kind(addr);
    if (kind == "hclk register")
      return 0;
    if (kind == "MAC" || kind == "timing")
      edges = 10;
    else if (kind == "coefficient" || (kind == "power" && !write))
      edges = 9;
    else
      edges = 7;
    return 3 + int'($ceil((edges - 1) * clk_period / hclk_period));
  endfunction

  // ACCESS HELPERS
  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_status_t status;

    ahb_access(1'b1, addr, data, 3'd2, access_bound(addr), access_kind(addr), unused, status);
    check(status == AHB_OKAY, $sformatf("write 0x%04h = 0x%08h ended %s", addr, data, status.name()));
    if (addr == ADDR_CTRL && status == AHB_OKAY)
      enable_bit = data[0];
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_status_t status;

    ahb_access(1'b0, addr, '0, 3'd2, access_bound(addr), access_kind(addr), data, status);
    check(status == AHB_OKAY, $sformatf("read 0x%04h ended %s", addr, status.name()));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;

    ahb_read(addr, data);
    check(data === expected, $sformatf("%s: read 0x%04h = 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] unused;
    ahb_status_t status;

    ahb_access(write, addr, 32'hFFFF_FFFF, size, hclk_bound(1), "error", unused, status);
    check(status == AHB_ERROR, $sformatf("%s: %s 0x%04h size %0d ended %s, expected ERROR",
                                         what, write ? "write" : "read", addr, size, status.name()));
  endtask

  task automatic print_waits();
    foreach (max_waits[kind])
      $display("longest wait %-14s %4d hclk cycles (bound %0d)", kind, max_waits[kind], max_bounds[kind]);
    foreach (min_waits[kind])
      $display("shortest wait %-13s %4d hclk cycles (least %0d)", kind, min_waits[kind], min_leasts[kind]);
  endtask
