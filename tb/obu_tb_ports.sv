// Port rules that hold in every run
`timescale 1ns/1ps

module obu_tb_ports
  import obu_tb_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        test_mode,
  input logic        bist_mode,
  input logic [15:0] sym_ready,
  input logic        out_valid,
  input logic        out_last,
  input logic        out_abort,
  input logic [4:0]  out_count,
  input logic        reg_req,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        reg_irq,
  input logic        bist_done,
  input logic        bist_fail
);

  // Cycles from core_rst_n falling until sym_ready and out_valid must be low, and
  // from core_rst_n rising before sym_ready may be high again
  localparam int CoreResetFallCycles = 8;
  localparam int CoreResetRiseCycles = 3;

  // reg_clk edges after reg_rst_n falls before reg_ack and reg_irq are low, so
  // the edge after them samples both low
  localparam int RegResetCycles = 2;

  // controls
  bit core_armed = 0;
  bit reg_armed = 0;

  // state
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit waiting_first_ready = 0;
  int reg_low_edges = 0;
  bit previous_ack = 0;
  bit previous_req = 0;
  bit bist_since_reset = 0;

  // Count core_clk edges in and after the core reset, and check the link and
  // output ports against them.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        waiting_first_ready = 1;
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end

    if (core_low_edges > CoreResetFallCycles) begin
      if (sym_ready !== 16'h0)
        fail($sformatf("sym_ready %04h in core reset, %0d cycles after core_rst_n fell", sym_ready, core_low_edges));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid high in core reset, %0d cycles after core_rst_n fell", core_low_edges));
    end
    if (core_rst_n === 1'b1 && core_high_edges <= CoreResetRiseCycles && core_high_edges > 0 &&
        core_armed && sym_ready !== 16'h0)
      fail($sformatf("sym_ready %04h in cycle %0d after core_rst_n rose", sym_ready, core_high_edges));
    if (core_rst_n === 1'b1 && waiting_first_ready && !$isunknown(sym_ready) && sym_ready != 16'h0 &&
        bist_mode === 1'b0) begin
      waiting_first_ready = 0;
      if (sym_ready !== 16'hffff)
        fail($sformatf("lanes leave reset in different cycles: sym_ready %04h at the first rise", sym_ready));
    end

    // BIST outputs without a BIST run since the last core reset
    if (bist_mode === 1'b1)
      bist_since_reset = 1;
    else if (core_rst_n === 1'b0)
      bist_since_reset = 0;
    if (core_armed && core_rst_n === 1'b1 && !bist_since_reset && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail($sformatf("bist_done %b bist_fail %b, but bist_mode has been low since the last core reset",
                     bist_done, bist_fail));

    if (bist_mode === 1'b1) begin
      if (sym_ready !== 16'h0)
        fail($sformatf("sym_ready %04h while bist_mode is high", sym_ready));
      if (out_valid !== 1'b0)
        fail("out_valid high while bist_mode is high");
    end

    if (core_armed && core_rst_n === 1'b1 && test_mode === 1'b0) begin
      if ($isunknown(sym_ready) || $isunknown(out_valid) || $isunknown(bist_done) || $isunknown(bist_fail))
        fail("X on sym_ready, out_valid, bist_done or bist_fail");
      if (out_valid === 1'b1 && ($isunknown(out_count) || $isunknown(out_last) || $isunknown(out_abort)))
        fail("X on out_count, out_last or out_abort of a beat");
    end
  end

  // register port: reset, handshake order and X
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0)
      reg_low_edges++;
    else
      reg_low_edges = 0;
    if (reg_low_edges > RegResetCycles && (reg_ack !== 1'b0 || reg_irq !== 1'b0))
      fail($sformatf("reg_ack %b reg_irq %b while reg_rst_n is low", reg_ack, reg_irq));
    if (reg_armed && reg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack) || $isunknown(reg_irq))
        fail("X on reg_ack or reg_irq");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("X on reg_rdata while acknowledged");
      if (reg_ack === 1'b1 && !previous_ack && !previous_req)
        fail("reg_ack rose without a request");
    end
    previous_ack = reg_ack === 1'b1;
    previous_req = reg_req === 1'b1;
  end

endmodule
