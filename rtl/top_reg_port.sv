// Register port front end

module top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  // register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  // core side
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        error_pending
);

  logic        request;
  logic        ack_hold;
  logic        irq_sync;
  logic        request_sync;
  logic        core_ack;
  logic        core_ack_sync;
  logic        core_started;
  logic        core_issue;
  logic        core_read_done;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic        write_hold;
  logic [9:0]  addr_hold;
  logic [31:0] wdata_hold;

  // take one access at a time on reg_clk
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      ack_hold <= 1'b0;
    end else if (!request && !ack_hold && !core_ack_sync && reg_req) begin
      request <= 1'b1;
    end else if (request && core_ack_sync) begin
      request <= 1'b0;
      ack_hold <= 1'b1;
    end else if (ack_hold && !reg_req) begin
      ack_hold <= 1'b0;
    end
  end

  // hold the access stable while the request is up
  always_ff @(posedge reg_clk) begin
    if (!request && !ack_hold && !core_ack_sync && reg_req) begin
      write_hold <= reg_write;
      addr_hold <= reg_addr[11:2];
      wdata_hold <= reg_wdata;
    end
    if (request && core_ack_sync) begin
      reg_rdata <= core_rdata;
    end
  end

  // The request and acknowledge synchronizers have no reset, because the
  // core side must see the request through a core reset to keep its
  // acknowledge.
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (request),
    .data_out (request_sync)
  );

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .reset    (1'b0),
    .data_in  (core_ack),
    .data_out (core_ack_sync)
  );

  // Take the held access into the core domain once per request, run it in
  // the next cycle, and take the register file's read data the cycle after.
  // A core reset on the way starts the sequence again once it ends.
  always_ff @(posedge core_clk) begin
    if (core_reset || !request_sync) begin
      core_started <= 1'b0;
    end else if (!core_ack) begin
      core_started <= 1'b1;
    end
    core_issue <= request_sync && !core_started && !core_ack && !core_reset;
    core_read_done <= core_issue && !core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (request_sync && !core_started && !core_ack) begin
      core_write <= write_hold;
      core_addr <= addr_hold;
      core_wdata <= wdata_hold;
    end
  end

  assign access_valid = core_issue && !core_reset;
  assign access_write = core_write;
  assign access_addr = core_addr;
  assign access_wdata = core_wdata;

  // A core reset clears the acknowledge only once the request has fallen,
  // so an access acknowledged before the reset completes with its data.
  always_ff @(posedge core_clk) begin
    core_ack <= request_sync && (core_ack || (core_read_done && !core_reset));
    if (core_read_done) begin
      core_rdata <= access_rdata;
    end
  end

  // interrupt into reg_clk
  sync_2ff u_irq_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (error_pending),
    .data_out (irq_sync)
  );

  // mask both outputs from the first cycle of a port reset
  assign reg_ack = ack_hold && !reg_reset;
  assign reg_irq = irq_sync && !reg_reset;

endmodule
