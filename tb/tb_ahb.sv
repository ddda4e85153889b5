`timescale 1ns/1ps

module tb_ahb (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit busy;
  bit wait_allowed;              // the next transfer may see wait states (first access after a reset)

  initial begin
    busy = 0;
    wait_allowed = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // ONE TRANSFER: address phase until hreadyout, then data phase until hreadyout
  // Signals are driven at the falling edge and sampled there too, so they are stable at the rising edge.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waits;
    while (busy)
      @(negedge hclk);
    busy = 1;
    @(negedge hclk);
    hsel = 1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    waits = 0;
    while (!hreadyout) begin
      waits++;
      @(negedge hclk);
    end
    @(negedge hclk);
    hsel = 0;
    htrans = IDLE;
    haddr = $urandom;
    hwrite = $urandom;
    hwdata = write ? wdata : $urandom;
    while (!hreadyout) begin
      waits++;
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    if (!error && waits != 0 && !wait_allowed)
      helene_stm_tb.sb.fail($sformatf("AHB transfer to %h with %0d wait states", addr, waits));
    wait_allowed = 0;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    transfer(1, addr, wdata, 3'd2, unused, error);
    if (error)
      helene_stm_tb.sb.fail($sformatf("AHB write to %h got an error response", addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    transfer(0, addr, '0, 3'd2, rdata, error);
    if (error)
      helene_stm_tb.sb.fail($sformatf("AHB read of %h got an error response", addr));
  endtask

  task automatic check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      helene_stm_tb.sb.fail($sformatf("register %s reads %h, expected %h (mask %h)", name, rdata, value, mask));
  endtask

endmodule
