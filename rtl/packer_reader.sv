// Tile read scheduler and word buffer

module packer_reader
  import luzon_pkg::*;
#(
  // Sixteen words cover the 15-cycle round trip to the west partitions, so a tile drains at
  // nearly one word a cycle. Eight words halve the rate there.
  parameter int DepthLog2 = 4
) (
  input  logic          clk,
  input  logic          reset,

  // group to read
  input  logic          group_start,
  input  logic [3:0]    group_first,
  input  logic [3:0]    group_last,
  input  logic          group_final,
  input  logic [3:0]    size_ptr,
  input  logic          abandon,
  input  logic [207:0]  lane_size_minus_1,

  // release of unread tiles
  input  logic          release_valid,
  input  logic [3:0]    release_lane,

  // tiles handed back to their lanes
  output logic          lane_free,
  output logic [3:0]    lane_free_index,

  // command chains
  output logic [1:0]    cmd_valid,
  output logic [5:0]    cmd_op,
  output logic [7:0]    cmd_lane,
  output logic [17:0]   cmd_addr,
  output logic [1:0]    cmd_last,

  // response chains
  input  logic [1:0]    rsp_valid,
  input  logic [255:0]  rsp_data,

  // buffered words
  output logic          word_valid,
  output logic [127:0]  word_data,
  output logic [4:0]    word_count,
  output logic          word_tile_last,
  output logic          word_group_last,
  output logic          word_unit_last,
  input  logic          word_pop,
  output logic          reads_idle
);

  localparam int Depth = 1 << DepthLog2;

  // read position
  logic        active;
  logic        loaded;
  logic [3:0]  tile;
  logic [3:0]  tile_final;
  logic        group_is_final;
  logic [8:0]  addr;
  logic [8:0]  addr_end;
  logic [4:0]  tail_count;
  logic [12:0] tile_size;
  logic        tile_end;
  logic        drained;
  logic        credit;
  logic        issue;
  logic        load;

  // buffer pointers, one bit wider than the index
  logic [DepthLog2:0] alloc;
  logic [DepthLog2:0] arrive;
  logic [DepthLog2:0] pop;
  logic [DepthLog2:0] held;

  logic [127:0] word_store [Depth];
  logic [4:0]   count_store [Depth];
  logic         tile_last_store [Depth];
  logic         group_last_store [Depth];
  logic         unit_last_store [Depth];

  // command register
  logic [1:0]  cmd_valid_q;
  logic [2:0]  cmd_op_q;
  logic [3:0]  cmd_lane_q;
  logic [8:0]  cmd_addr_q;
  logic        cmd_last_q;

  logic         rsp_any;
  logic [127:0] rsp_word;

  assign tile_size = lane_size_minus_1[13*tile +: 13];
  assign tile_end = addr == addr_end;
  assign held = alloc - pop;
  assign credit = held < (DepthLog2 + 1)'(Depth);
  assign drained = alloc == arrive;
  assign reads_idle = alloc == pop;

  // Hold a tile's last read until its size beat has been sent, because the freed lane may report
  // its next tile and overwrite the size.
  assign issue = active && loaded && !abandon && credit
              && (!tile_end || tile < size_ptr || tile == tile_final);

  // Start each tile only when every earlier read has returned, so words arrive in issue order
  // whatever the round trips of the two lanes.
  assign load = active && !loaded && drained;

  // walk the group's tiles
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      loaded <= 1'b0;
    end else if (abandon) begin
      active <= 1'b0;
      loaded <= 1'b0;
    end else if (group_start) begin
      active <= 1'b1;
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end else if (issue && tile_end) begin
      loaded <= 1'b0;
      active <= tile != tile_final;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      tile <= group_first;
      tile_final <= group_last;
      group_is_final <= group_final;
    end else if (issue && tile_end) begin
      tile <= tile + 4'd1;
    end
    if (load) begin
      addr <= 9'd0;
      addr_end <= tile_size[12:4];
      tail_count <= {1'b0, tile_size[3:0]} + 5'd1;
    end else if (issue) begin
      addr <= addr + 9'd1;
    end
  end

  // issue reads and releases
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 2'b00;
    end else begin
      if (issue) begin
        cmd_valid_q <= tile[1] ? 2'b10 : 2'b01;
      end else if (release_valid) begin
        cmd_valid_q <= release_lane[1] ? 2'b10 : 2'b01;
      end else begin
        cmd_valid_q <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_op_q <= CmdRead;
      cmd_lane_q <= tile;
      cmd_addr_q <= addr;
      cmd_last_q <= tile_end;
    end else if (release_valid) begin
      cmd_op_q <= CmdRelease;
      cmd_lane_q <= release_lane;
      cmd_addr_q <= 9'd0;
      cmd_last_q <= 1'b1;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_op = {2{cmd_op_q}};
  assign cmd_lane = {2{cmd_lane_q}};
  assign cmd_addr = {2{cmd_addr_q}};
  assign cmd_last = {2{cmd_last_q}};

  assign lane_free = (issue && tile_end) || release_valid;
  assign lane_free_index = release_valid ? release_lane : tile;

  // reserve an entry for each read
  always_ff @(posedge clk) begin
    if (issue) begin
      count_store[alloc[DepthLog2-1:0]] <= tile_end ? tail_count : 5'd16;
      tile_last_store[alloc[DepthLog2-1:0]] <= tile_end;
      group_last_store[alloc[DepthLog2-1:0]] <= tile_end && tile == tile_final;
      unit_last_store[alloc[DepthLog2-1:0]] <= tile_end && tile == tile_final && group_is_final;
    end
  end

  // store arriving words
  assign rsp_any = |rsp_valid;
  assign rsp_word = rsp_valid[1] ? rsp_data[255:128] : rsp_data[127:0];

  always_ff @(posedge clk) begin
    if (rsp_any) begin
      word_store[arrive[DepthLog2-1:0]] <= rsp_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc <= '0;
      arrive <= '0;
      pop <= '0;
    end else begin
      if (issue) begin
        alloc <= alloc + 1'b1;
      end
      if (rsp_any) begin
        arrive <= arrive + 1'b1;
      end
      if (word_pop) begin
        pop <= pop + 1'b1;
      end
    end
  end

  assign word_valid = arrive != pop;
  assign word_data = word_store[pop[DepthLog2-1:0]];
  assign word_count = count_store[pop[DepthLog2-1:0]];
  assign word_tile_last = tile_last_store[pop[DepthLog2-1:0]];
  assign word_group_last = group_last_store[pop[DepthLog2-1:0]];
  assign word_unit_last = unit_last_store[pop[DepthLog2-1:0]];

`ifndef SYNTHESIS
  // Checks start only once reset has been seen, because a random start
  // leaves the state undefined until then.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // responses come only for outstanding reads, one row at a time
  response_expected : assert property (@(posedge clk) disable iff (reset || !checks_armed)
      rsp_any |-> (alloc != arrive) && rsp_valid[cmd_lane_q[1]] && !(&rsp_valid));

  word_kept : assert property (@(posedge clk) disable iff (reset || !checks_armed)
      word_pop |-> word_valid);
`endif

endmodule
