// ============================================================================
// mca_apb_agent.sv : APB master and port monitor
// ============================================================================
`timescale 1ns/1ps
module mca_apb_agent
  import mca_ref_pkg::*;
(
  input  logic        pclk,
  input  longint      pcycle,
  input  longint      cycle,
  input  int          clk_per_pclk,
  input  longint      reset_from,
  input  longint      reset_until,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr,
  input  logic        apb_irq
);

  // Inputs change a little after the edge, because a task resumed by the
  // edge can otherwise race the design's own flops in some simulators.
  localparam real DRIVE_DELAY = 0.2;

  // ==========================================================================
  // State
  // ==========================================================================
  logic [31:0] timeout_reg = TIMEOUT_DEFAULT;
  logic        irq_enable  = 1'b1;
  logic        irq_seen    = 1'b0;
  longint      accesses    = 0;
  longint      last_done   = -1;
  bit          busy        = 1'b0;

  initial begin
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  end

  function automatic bit in_reset_window(longint c);
    return c >= reset_from + 1 && c <= reset_until + 2;
  endfunction

  // ==========================================================================
  // Access
  // ==========================================================================
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr);
    longint setup;
    longint expected;
    int     waited;

    while (busy) @(posedge pclk);
    busy = 1'b1;
    @(posedge pclk);
    setup = pcycle + 1;
    #(DRIVE_DELAY);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = write ? wdata : 32'h0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_ready && waited < 200);
    if (!apb_ready)
      model.fail($sformatf("APB access to 0x%03h set up in pclk cycle %0d never completed", addr, setup));

    // one wait state, or the first cycle that the APB side can answer in
    expected = setup + 2;
    if (reset_until >= setup - 2 && reset_from <= setup + 2 && expected < reset_until + 3)
      expected = reset_until + 3;
    if (pcycle != expected)
      model.fail($sformatf("APB access to 0x%03h set up in pclk cycle %0d completed in %0d, expected %0d",
                           addr, setup, pcycle, expected));
    rdata  = apb_rdata;
    slverr = apb_slverr;
    if ((write || slverr) && rdata != 32'h0)
      model.fail($sformatf("APB rdata 0x%08h on a %s", rdata, write ? "write" : "failed read"));
    #(DRIVE_DELAY);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    accesses++;
    last_done = cycle;

    // bench view of the configuration
    if (write && !slverr && addr[11:2] == REG_TIMEOUT[11:2]) begin
      timeout_reg = {wdata[31], 16'h0, (wdata[14:8] == 7'd0) ? 7'd1 : wdata[14:8], 4'h0, wdata[3:0]};
      model.configure_shift(int'(wdata[3:0]), cycle, cycle + 18 * clk_per_pclk);
    end
    if (write && !slverr && addr[11:2] == REG_IRQ_ENABLE[11:2]) irq_enable = wdata[0];
    busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    access(1'b0, addr, 32'h0, data, slverr);
    if (slverr) model.fail($sformatf("APB read of 0x%03h failed with slverr", addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    access(1'b1, addr, data, rdata, slverr);
    if (slverr) model.fail($sformatf("APB write of 0x%08h to 0x%03h failed with slverr", data, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== value)
      model.fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, addr, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input string what);
    logic [31:0] rdata;
    bit          slverr;
    access(write, addr, wdata, rdata, slverr);
    if (!slverr) model.fail($sformatf("%s: %s at 0x%03h completed without slverr",
                                      what, write ? "write" : "read", addr));
  endtask

  // register file returns to its defaults
  function automatic void apb_reset_seen();
    timeout_reg = TIMEOUT_DEFAULT;
    irq_enable  = 1'b1;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(posedge pclk) begin
    if (pcycle >= 1) begin
      if ($isunknown({apb_ready, apb_slverr, apb_irq, apb_rdata}))
        model.fail($sformatf("APB outputs unknown in pclk cycle %0d", pcycle));
      if (in_reset_window(pcycle) && {apb_ready, apb_slverr, apb_irq, apb_rdata} != '0)
        model.fail($sformatf("APB outputs not 0 in reset, pclk cycle %0d", pcycle));
      if (apb_ready && !(apb_sel && apb_enable))
        model.fail($sformatf("apb_ready outside an access cycle, pclk cycle %0d", pcycle));
      if (apb_slverr && !apb_ready)
        model.fail($sformatf("apb_slverr without apb_ready, pclk cycle %0d", pcycle));
      if (apb_rdata != 32'h0 && !(apb_ready && !apb_write))
        model.fail($sformatf("apb_rdata 0x%08h outside a read completion, pclk cycle %0d", apb_rdata, pcycle));
    end
    irq_seen <= apb_irq;
  end

endmodule
