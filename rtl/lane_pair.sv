// Lane pair partition

module lane_pair
  import luzon_pkg::*;
(
  input  logic         core_clk,
  input  logic         shift_clk,
  input  logic         core_reset,
  input  logic [2:0]   pair_id,
  input  logic [1:0]   sym_valid,
  output logic [1:0]   sym_ready,
  input  logic [63:0]  sym_data,
  input  logic         cmd_in_valid,
  input  logic [2:0]   cmd_in_op,
  input  logic [3:0]   cmd_in_lane,
  input  logic [8:0]   cmd_in_addr,
  input  logic         cmd_in_last,
  output logic         cmd_out_valid,
  output logic [2:0]   cmd_out_op,
  output logic [3:0]   cmd_out_lane,
  output logic [8:0]   cmd_out_addr,
  output logic         cmd_out_last,
  input  logic         rsp_in_valid,
  input  logic [127:0] rsp_in_data,
  input  logic         rsp_in_rpt_valid,
  input  logic         rsp_in_rpt_kind,
  input  logic [3:0]   rsp_in_rpt_id,
  input  logic         rsp_in_rpt_overflow,
  input  logic [13:0]  rsp_in_rpt_value,
  output logic         rsp_out_valid,
  output logic [127:0] rsp_out_data,
  output logic         rsp_out_rpt_valid,
  output logic         rsp_out_rpt_kind,
  output logic [3:0]   rsp_out_rpt_id,
  output logic         rsp_out_rpt_overflow,
  output logic [13:0]  rsp_out_rpt_value,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic clk;
  logic reset_q1;
  logic reset_q2;

  // select the shift clock during scan shift
  clock_mux u_clock_mux (
    .clk_a    (core_clk),
    .clk_b    (shift_clk),
    .select_b (test_mode & scan_en),
    .clk_out  (clk)
  );

  // reset pipeline
  always_ff @(posedge clk) begin
    reset_q1 <= core_reset;
    reset_q2 <= reset_q1;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // own lanes are global lanes {column, row, local}
  logic [2:0] own_lane_base;

  assign own_lane_base = {pair_id[1:0], pair_id[2]};

  // lane ports
  logic [1:0]         lane_in_valid;
  logic [1:0]         lane_in_ready;
  logic [1:0][31:0]   lane_in_data;
  logic [1:0]         lane_rpt_valid;
  logic [1:0][13:0]   lane_rpt_size;
  logic [1:0]         lane_rpt_overflow;
  logic [1:0]         lane_rpt_taken;
  logic [1:0]         lane_rd_valid;
  logic [1:0]         lane_rd_data_valid;
  logic [1:0][127:0]  lane_rd_data;
  logic [1:0][3:0]    lane_bist_fail;

  // link boundary

  logic [1:0]        link_valid_q;
  logic [1:0][31:0]  link_data_q;
  logic [1:0]        ready_q;
  logic [1:0]        ready_d;
  logic [1:0]        link_arrive;
  logic [1:0]        lane_take;
  logic [1:0][1:0]   skid_count;
  logic [1:0]        skid_write;
  logic [1:0]        skid_read;
  logic [1:0][31:0]  skid_entry_0;
  logic [1:0][31:0]  skid_entry_1;

  // bist_mode is static and gates the flop's output, so that no word is taken in
  // the first cycle of BIST mode, before the flop has seen it
  assign sym_ready = ready_q & {2{~bist_mode}};

  // register the link inputs
  always_ff @(posedge clk) begin
    link_valid_q <= sym_valid;
    link_data_q <= sym_data;
  end

  logic [1:0] lane_released;

  for (genvar k = 0; k < 2; k++) begin : g_link
    logic [2:0] committed;
    logic [3:0] data_left;
    logic       arrive_is_data;
    logic       arrive_tile_end;
    logic       seen_allowed;
    logic       hold;
    logic       released_early;
    logic       space_ok;
    logic       ready_next;

    // a word taken at the port is in link_data_q one cycle later
    assign link_arrive[k] = link_valid_q[k] & ready_d[k];
    assign lane_take[k] = lane_in_valid[k] & lane_in_ready[k];

    assign lane_in_valid[k] = skid_count[k] != 2'd0;
    assign lane_in_data[k] = skid_read[k] ? skid_entry_1[k] : skid_entry_0[k];

    // classify words as they arrive, so that row data is never taken for a command
    assign arrive_is_data = data_left != 4'd0;
    assign arrive_tile_end = link_arrive[k] && !arrive_is_data && link_data_q[k][31:30] == LinkTileEnd;

    // While the tile waits for the packer, only row loads and their data are taken.
    // The word on the link is in link_data_q when nothing was taken at the last edge.
    assign seen_allowed = link_valid_q[k] && !ready_d[k]
                          && (arrive_is_data || link_data_q[k][31:30] == LinkRowLoad);

    // Raise sym_ready only if the buffer has room for every word that may
    // still arrive, counting the one that the present sym_ready can take.
    assign committed = {1'b0, skid_count[k]} + {2'b0, link_arrive[k]} - {2'b0, lane_take[k]}
                       + {2'b0, ready_q[k]};
    assign space_ok = (k < LanesPerPair) && !bist_mode && committed <= 3'd1;

    // Take at most one word in two cycles, so that every word taken is seen in the
    // cycle after it and a tile end stops the next word before it is taken.
    always_comb begin
      ready_next = space_ok && !ready_q[k] && !arrive_tile_end;
      if (hold) begin
        ready_next = space_ok && !ready_q[k] && seen_allowed;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_q1) begin
        ready_q[k] <= 1'b0;
        ready_d[k] <= 1'b0;
        skid_count[k] <= 2'd0;
        skid_write[k] <= 1'b0;
        skid_read[k] <= 1'b0;
      end else begin
        ready_q[k] <= ready_next;
        ready_d[k] <= ready_q[k];
        skid_count[k] <= skid_count[k] + {1'b0, link_arrive[k]} - {1'b0, lane_take[k]};
        if (link_arrive[k]) begin
          skid_write[k] <= ~skid_write[k];
        end
        if (lane_take[k]) begin
          skid_read[k] <= ~skid_read[k];
        end
      end
    end

    // count row data words
    always_ff @(posedge clk) begin
      if (reset_q1) begin
        data_left <= 4'd0;
      end else if (link_arrive[k] && arrive_is_data) begin
        data_left <= data_left - 4'd1;
      end else if (link_arrive[k] && link_data_q[k][31:30] == LinkRowLoad) begin
        data_left <= 4'd8;
      end
    end

    // Hold from a tile end to the tile's release. After an overflow the packer may
    // release the tile before its tile end has passed, so remember that release.
    always_ff @(posedge clk) begin
      if (reset_q1) begin
        hold <= 1'b0;
        released_early <= 1'b0;
      end else if (arrive_tile_end) begin
        hold <= !released_early && !lane_released[k];
        released_early <= 1'b0;
      end else if (lane_released[k]) begin
        hold <= 1'b0;
        released_early <= !hold;
      end
    end

    // store arriving words, each entry behind its own gate
    logic entry_0_clk;
    logic entry_1_clk;

    clock_gate u_cg_entry_0 (
      .clk         (clk),
      .enable      (reset_q1 | (link_arrive[k] && !skid_write[k])),
      .test_enable (scan_en),
      .clk_gated   (entry_0_clk)
    );

    clock_gate u_cg_entry_1 (
      .clk         (clk),
      .enable      (reset_q1 | (link_arrive[k] && skid_write[k])),
      .test_enable (scan_en),
      .clk_gated   (entry_1_clk)
    );

    always_ff @(posedge entry_0_clk) begin
      skid_entry_0[k] <= link_data_q[k];
    end

    always_ff @(posedge entry_1_clk) begin
      skid_entry_1[k] <= link_data_q[k];
    end

  end

  // command chain

  logic        cmd_valid_q;
  logic [2:0]  cmd_op_q;
  logic [3:0]  cmd_lane_q;
  logic [8:0]  cmd_addr_q;
  logic        cmd_last_q;
  logic        cmd_clk;

  // register one hop, the command's fields only with a valid command
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_in_valid;
    end
  end

  clock_gate u_cg_cmd (
    .clk         (clk),
    .enable      (reset_q2 | cmd_in_valid),
    .test_enable (scan_en),
    .clk_gated   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_op_q <= cmd_in_op;
    cmd_lane_q <= cmd_in_lane;
    cmd_addr_q <= cmd_in_addr;
    cmd_last_q <= cmd_in_last;
  end

  assign cmd_out_valid = cmd_valid_q;
  assign cmd_out_op = cmd_op_q;
  assign cmd_out_lane = cmd_lane_q;
  assign cmd_out_addr = cmd_addr_q;
  assign cmd_out_last = cmd_last_q;

  // decode reads and releases for own lanes
  logic own_tile_cmd;

  assign own_tile_cmd = cmd_valid_q && (cmd_op_q == CmdRead || cmd_op_q == CmdRelease)
                        && cmd_lane_q[3:1] == own_lane_base;
  assign lane_rd_valid[0] = own_tile_cmd && !cmd_lane_q[0];
  assign lane_rd_valid[1] = own_tile_cmd && cmd_lane_q[0];

  // a last read or a release frees the lane's tile buffer
  assign lane_released[0] = lane_rd_valid[0] && (cmd_op_q == CmdRelease || cmd_last_q);
  assign lane_released[1] = lane_rd_valid[1] && (cmd_op_q == CmdRelease || cmd_last_q);

  // register BIST operations for all wrappers
  logic       bist_write_q;
  logic       bist_read_q;
  logic       bist_clear_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_report_pending;
  logic       send_bist_report;
  logic       bist_operand_clk;

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_report_pending <= 1'b0;
    end else begin
      bist_write_q <= cmd_valid_q && cmd_op_q == CmdBistWrite;
      bist_read_q <= cmd_valid_q && cmd_op_q == CmdBistRead;
      bist_clear_q <= cmd_valid_q && cmd_op_q == CmdBistClear;
      if (cmd_valid_q && cmd_op_q == CmdBistReport) begin
        bist_report_pending <= 1'b1;
      end else if (send_bist_report) begin
        bist_report_pending <= 1'b0;
      end
    end
  end

  clock_gate u_cg_bist_operand (
    .clk         (clk),
    .enable      (reset_q2 | cmd_valid_q),
    .test_enable (scan_en),
    .clk_gated   (bist_operand_clk)
  );

  always_ff @(posedge bist_operand_clk) begin
    bist_addr_q <= cmd_addr_q[7:0];
    bist_data_q <= cmd_addr_q[8];
  end

  // lanes

  tile_lane u_lane_0 (
    .clk           (clk),
    .reset         (reset_q2),
    .in_valid      (lane_in_valid[0]),
    .in_ready      (lane_in_ready[0]),
    .in_data       (lane_in_data[0]),
    .rpt_valid     (lane_rpt_valid[0]),
    .rpt_size      (lane_rpt_size[0]),
    .rpt_overflow  (lane_rpt_overflow[0]),
    .rpt_taken     (lane_rpt_taken[0]),
    .rd_valid      (lane_rd_valid[0]),
    .rd_release    (cmd_op_q == CmdRelease),
    .rd_addr       (cmd_addr_q),
    .rd_last       (cmd_last_q),
    .rd_data_valid (lane_rd_data_valid[0]),
    .rd_data       (lane_rd_data[0]),
    .bist_mode     (bist_mode),
    .bist_write    (bist_write_q),
    .bist_read     (bist_read_q),
    .bist_addr     (bist_addr_q),
    .bist_data     (bist_data_q),
    .bist_clear    (bist_clear_q),
    .bist_fail     (lane_bist_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  if (LanesPerPair > 1) begin : g_lane_1
    tile_lane u_lane_1 (
      .clk           (clk),
      .reset         (reset_q2),
      .in_valid      (lane_in_valid[1]),
      .in_ready      (lane_in_ready[1]),
      .in_data       (lane_in_data[1]),
      .rpt_valid     (lane_rpt_valid[1]),
      .rpt_size      (lane_rpt_size[1]),
      .rpt_overflow  (lane_rpt_overflow[1]),
      .rpt_taken     (lane_rpt_taken[1]),
      .rd_valid      (lane_rd_valid[1]),
      .rd_release    (cmd_op_q == CmdRelease),
      .rd_addr       (cmd_addr_q),
      .rd_last       (cmd_last_q),
      .rd_data_valid (lane_rd_data_valid[1]),
      .rd_data       (lane_rd_data[1]),
      .bist_mode     (bist_mode),
      .bist_write    (bist_write_q),
      .bist_read     (bist_read_q),
      .bist_addr     (bist_addr_q),
      .bist_data     (bist_data_q),
      .bist_clear    (bist_clear_q),
      .bist_fail     (lane_bist_fail[1]),
      .scan_en       (scan_en),
      .test_mode     (test_mode)
    );
  end else begin : g_no_lane_1
    assign lane_in_ready[1] = 1'b0;
    assign lane_rpt_valid[1] = 1'b0;
    assign lane_rpt_size[1] = '0;
    assign lane_rpt_overflow[1] = 1'b0;
    assign lane_rd_data_valid[1] = 1'b0;
    assign lane_rd_data[1] = '0;
    assign lane_bist_fail[1] = '0;
  end

  // response chain

  logic         rsp_valid_q;
  logic [127:0] rsp_data_q;
  logic         own_word_valid;
  logic [127:0] own_word;

  // register the incoming word
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_in_valid;
    end
  end

  assign own_word_valid = |lane_rd_data_valid;
  assign own_word = lane_rd_data_valid[1] ? lane_rd_data[1] : lane_rd_data[0];

  // merge own words into the chain
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= rsp_valid_q | own_word_valid;
    end
  end

  // the word registers of the hop, in gated slices
  for (genvar slice = 0; slice < 4; slice++) begin : g_rsp_slice
    logic rsp_in_clk;
    logic rsp_out_clk;

    clock_gate u_cg_rsp_in (
      .clk         (clk),
      .enable      (reset_q2 | rsp_in_valid),
      .test_enable (scan_en),
      .clk_gated   (rsp_in_clk)
    );

    always_ff @(posedge rsp_in_clk) begin
      rsp_data_q[32*slice +: 32] <= rsp_in_data[32*slice +: 32];
    end

    clock_gate u_cg_rsp_out (
      .clk         (clk),
      .enable      (reset_q2 | rsp_valid_q | own_word_valid),
      .test_enable (scan_en),
      .clk_gated   (rsp_out_clk)
    );

    always_ff @(posedge rsp_out_clk) begin
      if (rsp_valid_q) begin
        rsp_out_data[32*slice +: 32] <= rsp_data_q[32*slice +: 32];
      end else begin
        rsp_out_data[32*slice +: 32] <= own_word[32*slice +: 32];
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start only once reset has been seen, because a random start
  // leaves the state undefined until then.
  bit link_checks_armed = 1'b0;
  bit chain_checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_q1 === 1'b1) begin
      link_checks_armed <= 1'b1;
    end
    if (reset_q2 === 1'b1) begin
      chain_checks_armed <= 1'b1;
    end
  end

  // check the skid buffers never overflow
  assert property (@(posedge clk) disable iff (reset_q1 !== 1'b0 || !link_checks_armed)
                   !(skid_count[0] == 2'd2 && link_arrive[0] && !lane_take[0])
                   && !(skid_count[1] == 2'd2 && link_arrive[1] && !lane_take[1]));

  // The packer spaces its reads so that no two words meet here.
  assert property (@(posedge clk) disable iff (reset_q2 !== 1'b0 || !chain_checks_armed)
                   !(rsp_valid_q && own_word_valid));
  assert property (@(posedge clk) disable iff (reset_q2 !== 1'b0 || !chain_checks_armed)
                   !(lane_rd_data_valid[0] && lane_rd_data_valid[1]));
`endif

  // report chain

  logic        rpt_valid_q;
  logic        rpt_kind_q;
  logic [3:0]  rpt_id_q;
  logic        rpt_overflow_q;
  logic [13:0] rpt_value_q;
  logic        own_slot_free;
  logic        rpt_in_clk;
  logic        rpt_out_clk;

  // register the incoming report
  always_ff @(posedge clk) begin
    if (reset_q2) begin
      rpt_valid_q <= 1'b0;
    end else begin
      rpt_valid_q <= rsp_in_rpt_valid;
    end
  end

  clock_gate u_cg_rpt_in (
    .clk         (clk),
    .enable      (reset_q2 | rsp_in_rpt_valid),
    .test_enable (scan_en),
    .clk_gated   (rpt_in_clk)
  );

  always_ff @(posedge rpt_in_clk) begin
    rpt_kind_q <= rsp_in_rpt_kind;
    rpt_id_q <= rsp_in_rpt_id;
    rpt_overflow_q <= rsp_in_rpt_overflow;
    rpt_value_q <= rsp_in_rpt_value;
  end

  // pick an own report when no report passes from the west
  assign own_slot_free = !rpt_valid_q;
  assign send_bist_report = own_slot_free && bist_report_pending;
  assign lane_rpt_taken[0] = own_slot_free && !bist_report_pending && lane_rpt_valid[0];
  assign lane_rpt_taken[1] = own_slot_free && !bist_report_pending && !lane_rpt_valid[0]
                             && lane_rpt_valid[1];

  always_ff @(posedge clk) begin
    if (reset_q2) begin
      rsp_out_rpt_valid <= 1'b0;
    end else begin
      rsp_out_rpt_valid <= rpt_valid_q | send_bist_report | (|lane_rpt_taken);
    end
  end

  clock_gate u_cg_rpt_out (
    .clk         (clk),
    .enable      (reset_q2 | rpt_valid_q | send_bist_report | (|lane_rpt_taken)),
    .test_enable (scan_en),
    .clk_gated   (rpt_out_clk)
  );

  always_ff @(posedge rpt_out_clk) begin
    if (rpt_valid_q) begin
      rsp_out_rpt_kind <= rpt_kind_q;
      rsp_out_rpt_id <= rpt_id_q;
      rsp_out_rpt_overflow <= rpt_overflow_q;
      rsp_out_rpt_value <= rpt_value_q;
    end else if (send_bist_report) begin
      rsp_out_rpt_kind <= RptBist;
      rsp_out_rpt_id <= {1'b0, pair_id};
      rsp_out_rpt_overflow <= 1'b0;
      rsp_out_rpt_value <= {6'd0, lane_bist_fail[1], lane_bist_fail[0]};
    end else if (|lane_rpt_taken) begin
      rsp_out_rpt_kind <= RptSize;
      rsp_out_rpt_id <= {own_lane_base, lane_rpt_taken[1]};
      rsp_out_rpt_overflow <= lane_rpt_taken[1] ? lane_rpt_overflow[1] : lane_rpt_overflow[0];
      rsp_out_rpt_value <= lane_rpt_taken[1] ? lane_rpt_size[1] : lane_rpt_size[0];
    end
  end

endmodule
