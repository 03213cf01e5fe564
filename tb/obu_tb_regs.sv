// Register port master
`timescale 1ns/1ps

module obu_tb_regs
  import obu_tb_pkg::*;
(
  input  logic        reg_clk,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // An access waits this long for its acknowledge, which covers a core reset in between.
  localparam int AckTimeout = 4000;

  // Drive and sample this long after a rising edge of reg_clk, so that the design's
  // outputs of that edge are settled whatever order the simulator runs processes in.
  localparam real Skew = 0.1;

  int ticket_next = 0;
  int ticket_serving = 0;
  int access_count = 0;
  int back_to_back_count = 0;
  realtime idle_from_ns = -1.0;

  // one access at a time, run by the process below
  bit job_valid = 0;
  bit job_write = 0;
  logic [11:0] job_addr = '0;
  logic [31:0] job_wdata = '0;
  logic [31:0] job_rdata = '0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic step();
    @(posedge reg_clk);
    #(Skew);
  endtask

  // Hand the port out in the order it was asked for, so that a polling loop
  // cannot starve another process.
  task automatic acquire();
    int ticket = ticket_next;
    ticket_next++;
    wait (ticket_serving == ticket);
  endtask

  task automatic release_port();
    ticket_serving++;
  endtask

  // Start an access that follows another at once, in the first reg_clk cycle
  // after reg_ack was seen low, as the port allows.
  task automatic request(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    if ($realtime == idle_from_ns)
      back_to_back_count++;
    else
      step();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : 32'h0;
  endtask

  task automatic wait_ack(output logic [31:0] rdata, output bit timed_out);
    int waited = 0;
    timed_out = 0;
    rdata = '0;
    do begin
      step();
      waited++;
    end while (reg_ack !== 1'b1 && waited < AckTimeout);
    if (reg_ack !== 1'b1)
      timed_out = 1;
    else
      rdata = reg_rdata;
  endtask

  // Lower the request and wait for the acknowledge to fall; read data must hold meanwhile.
  task automatic complete(input logic [31:0] rdata, input bit write, input logic [11:0] addr);
    int waited = 0;
    reg_req = 1'b0;
    do begin
      step();
      waited++;
      if (reg_ack === 1'b1 && !write && reg_rdata !== rdata)
        fail($sformatf("register read of %03h: data moved from %08h to %08h while acknowledged",
                       addr, rdata, reg_rdata));
    end while (reg_ack !== 1'b0 && waited < AckTimeout);
    if (reg_ack !== 1'b0)
      fail($sformatf("register access to %03h: acknowledge stays high after the request fell", addr));
    else
      idle_from_ns = $realtime;
  endtask

  task automatic drop();
    reg_req = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    bit timed_out;
    forever begin
      wait (job_valid);
      request(job_write, job_addr, job_wdata);
      wait_ack(rdata, timed_out);
      if (timed_out) begin
        fail($sformatf("register %s of %03h: no acknowledge in %0d reg_clk cycles",
                       job_write ? "write" : "read", job_addr, AckTimeout));
        reg_req = 1'b0;
      end else begin
        complete(rdata, job_write, job_addr);
        access_count++;
      end
      job_rdata = rdata;
      job_valid = 0;
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    acquire();
    job_write = write;
    job_addr = addr;
    job_wdata = wdata;
    job_valid = 1;
    wait (!job_valid);
    rdata = job_rdata;
    release_port();
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

  task automatic check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

endmodule
