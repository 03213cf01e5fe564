// SRAM wrapper with BIST compare

module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         compare_clk,
  input  logic         bist_mode,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_busy,
  output logic         bist_fail
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         macro_clk;
  logic         compare_valid;
  logic         compare_data;
  logic         mismatch;

  // select the BIST port in BIST mode
  assign macro_enable = bist_mode ? (bist_write | bist_read) : enable;
  assign macro_write = bist_mode ? bist_write : write;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {128{bist_data}} : wdata;

  // Clock the macro only in cycles that read or write it. The gate stays
  // closed during scan shift, so the macro sees no shift clock.
  clock_gate u_cg_macro (
    .clk         (clk),
    .enable      (macro_enable & ~scan_en),
    .test_enable (1'b0),
    .clk_gated   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // compare read data one cycle after a BIST read
  always_ff @(posedge compare_clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_data <= 1'b0;
    end else begin
      compare_valid <= bist_mode & bist_read;
      compare_data <= bist_data;
    end
  end

  assign mismatch = compare_valid & (rdata != {128{compare_data}});

  always_ff @(posedge compare_clk) begin
    if (reset | bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  assign bist_busy = compare_valid;

endmodule
