// Four-state run from unknown flops and memories, checking the control and DAC outputs after reset.
`timescale 1ns/1ps
module xcheck_tb;

`ifndef DPD_OWN_A
`define DPD_OWN_A dut.u_tbl_own_a.u_macro
`define DPD_OWN_B dut.u_tbl_own_b.u_macro
`define DPD_CROSS_A dut.u_tbl_cross_a.u_macro
`define DPD_CROSS_B dut.u_tbl_cross_b.u_macro
`endif

  localparam int SMP_HIGH_PS = 416;
  localparam int SMP_LOW_PS = 417;
  localparam int RESET_PS = 20000;
  localparam int TRAFFIC_EDGES = 600;

  logic clk_smp = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [23:0] tx_a_data = '0;
  logic [23:0] tx_b_data = '0;
  logic tx_valid = 1'b0;
  logic [23:0] fb_a_data = '0;
  logic [23:0] fb_b_data = '0;
  wire [27:0] dac_a_data;
  wire [27:0] dac_b_data;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [15:0] scan_out;

  dpd dut (
    .clk_smp   (clk_smp),
    .rst_n     (rst_n),
    .tx_a_data (tx_a_data),
    .tx_b_data (tx_b_data),
    .tx_valid  (tx_valid),
    .dac_a_data(dac_a_data),
    .dac_b_data(dac_b_data),
    .fb_a_data (fb_a_data),
    .fb_b_data (fb_b_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  int inject = 0;
  int failures = 0;
  int checks = 0;
  bit sample_side_armed = 1'b0;
  bit apb_side_armed = 1'b0;

  task automatic fail(input string text);
    failures++;
    $display("XCHECK FAILED at %0t ps: %s", $realtime, text);
    if (failures >= 10) begin
      $display("XCHECK FAIL: stopped after %0d unknown outputs", failures);
      $fatal(1);
    end
  endtask

  // UNKNOWN MEMORIES
  // The register file models fill themselves with random words, so they are overwritten with X here.
  initial begin
    #1ps;
    for (int i = 0; i < 128; i++) begin
      `DPD_OWN_A.memory[i] = 'x;
      `DPD_OWN_B.memory[i] = 'x;
    end
    for (int i = 0; i < 64; i++) begin
      `DPD_CROSS_A.memory[i] = 'x;
      `DPD_CROSS_B.memory[i] = 'x;
    end
  end

  // CLOCKS
  initial begin
    #(SMP_LOW_PS * 1ps);
    forever begin
      clk_smp = 1'b1;
      #(SMP_HIGH_PS * 1ps);
      clk_smp = 1'b0;
      #(SMP_LOW_PS * 1ps);
    end
  end

  initial begin
    #3271ps;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // OUTPUT CHECKS
  always @(negedge clk_smp) begin
    if (sample_side_armed) begin
      checks++;
      if ($isunknown(dac_a_data) || $isunknown(dac_b_data))
        fail($sformatf("DAC A %h, DAC B %h", dac_a_data, dac_b_data));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %h", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (apb_side_armed) begin
      checks++;
      if ($isunknown(pready) || $isunknown(pslverr))
        fail($sformatf("pready %b, pslverr %b", pready, pslverr));
      if (psel && penable && pready === 1'b1 && $isunknown(prdata))
        fail($sformatf("read data %h of 0x%03h", prdata, paddr));
    end
  end

  // TRAFFIC
  always @(negedge clk_smp) begin
    if (sample_side_armed) begin
      tx_valid = ($urandom_range(0, 7) != 0);
      tx_a_data = $urandom;
      tx_b_data = $urandom;
      fb_a_data = $urandom;
      fb_b_data = $urandom;
    end
  end

  logic [31:0] read_data;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    cycles = 0;
    @(negedge pclk);
    while (pready !== 1'b1 && cycles < 200) begin
      @(negedge pclk);
      cycles++;
    end
    read_data = prdata;
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    if (cycles >= 200)
      fail($sformatf("no pready for the access to 0x%03h", address));
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("inject=%d", inject));

    // Both resets at their minimum length. The bad-input run leaves them out, which must fail.
    #50ps;
    if (!$isunknown(dac_a_data) || !$isunknown(`DPD_OWN_A.memory[0]))
      fail("the run does not start from unknown flops and memories");
    #50ps;
    if (inject == 0) begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    #(RESET_PS * 1ps);
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (3)
      @(posedge pclk);
    apb_side_armed = 1'b1;
    repeat (12)
      @(posedge clk_smp);
    sample_side_armed = 1'b1;

    for (int address = 0; address < 12'h080; address += 4)
      apb(1'b0, address[11:0], 32'h0);
    apb(1'b1, 12'h018, 32'd3);
    apb(1'b1, 12'h01C, 32'd1);
    apb(1'b1, 12'h028, 32'h1);
    repeat (40)
      apb(1'b0, 12'h014, 32'h0);
    apb(1'b1, 12'h024, 32'h1);
    repeat (40)
      apb(1'b0, 12'h014, 32'h0);
    for (int address = 12'h100; address < 12'h200; address += 4)
      apb(1'b0, address[11:0], 32'h0);
    repeat (TRAFFIC_EDGES)
      @(posedge clk_smp);
    apb(1'b0, 12'h014, 32'h0);
    if (read_data[1:0] !== 2'd1)
      fail($sformatf("STATUS 0x%08h: the traffic did not run on table page 0", read_data));

    $display("%0d output checks", checks);
    if (failures == 0 && checks > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown outputs", failures);
    $fatal(1);
  end

  initial begin
    #1ms;
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
