// Memory BIST controller

module top_bist
  import luzon_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_mode,
  output logic        active,
  // commands for both rows
  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [8:0]  cmd_addr,
  // BIST reports of both rows
  input  logic [1:0]  rpt_valid,
  input  logic [7:0]  rpt_id,
  input  logic [27:0] rpt_value,
  // result
  output logic        done,
  output logic        fail,
  output logic [63:0] fail_map,
  // test
  input  logic        test_mode = 1'b0,
  input  logic        scan_en = 1'b0
);

  // Idle cycles between the last read and the report, so that the wrappers
  // have compared the last read before the partitions read their fail bits.
  localparam int DrainCycles = 8;

  typedef enum logic [2:0] {
    StateIdle,
    StateMarch,
    StateDrain,
    StateCollect,
    StateDone
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [3:0] drain_count;
  logic [7:0] reported;
  logic       element_two_ops;
  logic       element_down;
  logic       op_read;
  logic       op_data;
  logic       element_end;
  logic       control_enable;
  logic       fail_map_enable;
  logic       control_clk;
  logic       command_clk;
  logic       reported_clk;

  sync_2ff u_mode_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (bist_mode),
    .data_out (active)
  );

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    element_two_ops = element != 3'd0 && element != 3'd5;
    element_down = element == 3'd3 || element == 3'd4;
    op_read = element_two_ops ? !second_op : element == 3'd5;
    case (element)
      3'd1, 3'd3: op_data = second_op;
      3'd2, 3'd4: op_data = !second_op;
      default: op_data = 1'b0;
    endcase
    element_end = (element_two_ops ? second_op : 1'b1)
                  && address == (element_down ? 8'h00 : 8'hff);
  end

  // After bist_mode falls, the controller must see active low for one edge to
  // return to idle and clear done and fail. Its gates stay open while it is
  // away from idle, and in idle with active low nothing changes. test_mode
  // opens them for scan capture.
  assign control_enable = reset | test_mode | active | (state != StateIdle);
  assign fail_map_enable = reset | test_mode | active | (|rpt_valid);

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .clk_gated   (control_clk)
  );

  clock_gate u_cg_command (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .clk_gated   (command_clk)
  );

  // step through the elements, one operation a cycle
  always_ff @(posedge control_clk) begin
    if (reset || !active) begin
      state <= StateIdle;
      cmd_valid <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (state)
        StateIdle: begin
          cmd_valid <= 1'b1;
          element <= 3'd0;
          second_op <= 1'b0;
          address <= 8'h00;
          state <= StateMarch;
        end
        StateMarch: begin
          cmd_valid <= 1'b1;
          if (element_end) begin
            element <= element + 3'd1;
            second_op <= 1'b0;
            address <= (element == 3'd2 || element == 3'd3) ? 8'hff : 8'h00;
            drain_count <= 4'(DrainCycles);
            if (element == 3'd5) begin
              state <= StateDrain;
            end
          end else if (element_two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end
        end
        StateDrain: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd1) begin
            cmd_valid <= 1'b1;
            state <= StateCollect;
          end
        end
        StateCollect: begin
          if (reported == 8'hff) begin
            done <= 1'b1;
            fail <= |fail_map;
            state <= StateDone;
          end
        end
        default: ;
      endcase
    end
  end

  // set the command fields
  always_ff @(posedge command_clk) begin
    if (!reset && active) begin
      case (state)
        StateIdle: begin
          cmd_op <= CmdBistClear;
          cmd_addr <= '0;
        end
        StateMarch: begin
          cmd_op <= op_read ? CmdBistRead : CmdBistWrite;
          cmd_addr <= {op_data, address};
        end
        StateDrain: begin
          if (drain_count == 4'd1) begin
            cmd_op <= CmdBistReport;
          end
        end
        default: ;
      endcase
    end
  end

  // collect the fail bits of each partition
  clock_gate u_cg_reported (
    .clk         (clk),
    .enable      (fail_map_enable),
    .test_enable (scan_en),
    .clk_gated   (reported_clk)
  );

  always_ff @(posedge reported_clk) begin
    if (reset) begin
      reported <= '0;
    end else if (state == StateIdle && active) begin
      reported <= '0;
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        for (int row = 0; row < 2; row++) begin
          if (rpt_valid[row] && rpt_id[4*row+:3] == 3'(pair)) begin
            reported[pair] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_fail_map
    logic fail_map_clk;

    clock_gate u_cg_fail_map (
      .clk         (clk),
      .enable      (fail_map_enable),
      .test_enable (scan_en),
      .clk_gated   (fail_map_clk)
    );

    for (genvar pair = 4*half; pair < 4*half + 4; pair++) begin : g_pair
      always_ff @(posedge fail_map_clk) begin
        if (reset) begin
          fail_map[8*pair+:8] <= '0;
        end else if (state == StateIdle && active) begin
          fail_map[8*pair+:8] <= '0;
        end else begin
          for (int row = 0; row < 2; row++) begin
            if (rpt_valid[row] && rpt_id[4*row+:3] == 3'(pair)) begin
              fail_map[8*pair+:8] <= rpt_value[14*row+:8];
            end
          end
        end
      end
    end
  end

endmodule
