// Luzon-OBU top

module obu_top
  import luzon_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          test_clk,
  // symbol links
  input  logic [15:0]   sym_valid,
  output logic [15:0]   sym_ready,
  input  logic [511:0]  sym_data,
  // output stream
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic [4:0]    out_count,
  output logic          out_last,
  output logic          out_abort,
  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq,
  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,
  output logic [1:0]    shift_phase,
  input  logic          bist_mode,
  output logic          bist_done,
  output logic          bist_fail
);

  localparam int Rows = 2;
  localparam int Columns = 4;

  logic [3:0] shift_clk;
  logic       core_clock;
  logic       reg_clock;
  logic       shift_select;

  // shift phases
  top_shift_phase u_phase (
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .shift_clk   (shift_clk),
    .shift_phase (shift_phase)
  );

  // top clocks, on shift_clk0 during scan shift
  assign shift_select = test_mode & scan_en;

  clock_mux u_core_clock_mux (
    .clk_a    (core_clk),
    .clk_b    (shift_clk[0]),
    .select_b (shift_select),
    .clk_out  (core_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk_a    (reg_clk),
    .clk_b    (shift_clk[0]),
    .select_b (shift_select),
    .clk_out  (reg_clock)
  );

  // resets
  logic core_reset_sync;
  logic reg_reset;
  logic pair_reset_q1;
  logic pair_reset;
  logic reset_q1;
  logic reset;

  reset_sync u_core_reset (
    .clk     (core_clock),
    .reset_n (core_rst_n),
    .reset   (core_reset_sync)
  );

  reset_sync u_reg_reset (
    .clk     (reg_clock),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // The top's own logic takes the partition reset through the same two
  // flops as inside a partition, so the whole core leaves reset in one cycle.
  always_ff @(posedge core_clock) begin
    pair_reset_q1 <= core_reset_sync;
    pair_reset <= pair_reset_q1;
    reset_q1 <= pair_reset;
    reset <= reset_q1;
  end

  // partition chains, indexed by partition
  logic [7:0]          pair_cmd_in_valid;
  logic [7:0][2:0]     pair_cmd_in_op;
  logic [7:0][3:0]     pair_cmd_in_lane;
  logic [7:0][8:0]     pair_cmd_in_addr;
  logic [7:0]          pair_cmd_in_last;
  logic [7:0]          pair_rsp_in_valid;
  logic [7:0][127:0]   pair_rsp_in_data;
  logic [7:0]          pair_rpt_in_valid;
  logic [7:0]          pair_rpt_in_kind;
  logic [7:0][3:0]     pair_rpt_in_id;
  logic [7:0]          pair_rpt_in_overflow;
  logic [7:0][13:0]    pair_rpt_in_value;
  logic [7:0]          pair_rsp_out_valid;
  logic [7:0][127:0]   pair_rsp_out_data;
  logic [7:0]          pair_rpt_out_valid;
  logic [7:0]          pair_rpt_out_kind;
  logic [7:0][3:0]     pair_rpt_out_id;
  logic [7:0]          pair_rpt_out_overflow;
  logic [7:0][13:0]    pair_rpt_out_value;

  // east strip register stage, row r in index r
  logic [1:0]          east_cmd_valid;
  logic [1:0][2:0]     east_cmd_op;
  logic [1:0][3:0]     east_cmd_lane;
  logic [1:0][8:0]     east_cmd_addr;
  logic [1:0]          east_cmd_last;
  logic [1:0]          east_rsp_valid;
  logic [1:0][127:0]   east_rsp_data;
  logic [1:0]          east_rpt_valid;
  logic [1:0]          east_rpt_kind;
  logic [1:0][3:0]     east_rpt_id;
  logic [1:0]          east_rpt_overflow;
  logic [1:0][13:0]    east_rpt_value;

  // Commands enter the east column from the top and pass west. The west
  // column's command outputs are left open.
  for (genvar row = 0; row < Rows; row++) begin : g_east
    assign pair_cmd_in_valid[Columns*row+Columns-1] = east_cmd_valid[row];
    assign pair_cmd_in_op[Columns*row+Columns-1] = east_cmd_op[row];
    assign pair_cmd_in_lane[Columns*row+Columns-1] = east_cmd_lane[row];
    assign pair_cmd_in_addr[Columns*row+Columns-1] = east_cmd_addr[row];
    assign pair_cmd_in_last[Columns*row+Columns-1] = east_cmd_last[row];
  end

  // Responses enter the west column as idle and pass east.
  for (genvar p = 0; p < 8; p++) begin : g_chain
    if (p % Columns == 0) begin : g_west
      assign pair_rsp_in_valid[p] = 1'b0;
      assign pair_rsp_in_data[p] = '0;
      assign pair_rpt_in_valid[p] = 1'b0;
      assign pair_rpt_in_kind[p] = 1'b0;
      assign pair_rpt_in_id[p] = '0;
      assign pair_rpt_in_overflow[p] = 1'b0;
      assign pair_rpt_in_value[p] = '0;
    end else begin : g_from_west
      assign pair_rsp_in_valid[p] = pair_rsp_out_valid[p - 1];
      assign pair_rsp_in_data[p] = pair_rsp_out_data[p - 1];
      assign pair_rpt_in_valid[p] = pair_rpt_out_valid[p - 1];
      assign pair_rpt_in_kind[p] = pair_rpt_out_kind[p - 1];
      assign pair_rpt_in_id[p] = pair_rpt_out_id[p - 1];
      assign pair_rpt_in_overflow[p] = pair_rpt_out_overflow[p - 1];
      assign pair_rpt_in_value[p] = pair_rpt_out_value[p - 1];
    end
  end

  // column 0, north row: lanes 0 and 1
  lane_pair u_pair_0 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[0]),
    .core_reset           (pair_reset),
    .pair_id              (3'd0),
    .sym_valid            (sym_valid[1:0]),
    .sym_ready            (sym_ready[1:0]),
    .sym_data             (sym_data[63:0]),
    .cmd_in_valid         (pair_cmd_in_valid[0]),
    .cmd_in_op            (pair_cmd_in_op[0]),
    .cmd_in_lane          (pair_cmd_in_lane[0]),
    .cmd_in_addr          (pair_cmd_in_addr[0]),
    .cmd_in_last          (pair_cmd_in_last[0]),
    .cmd_out_valid        (),
    .cmd_out_op           (),
    .cmd_out_lane         (),
    .cmd_out_addr         (),
    .cmd_out_last         (),
    .rsp_in_valid         (pair_rsp_in_valid[0]),
    .rsp_in_data          (pair_rsp_in_data[0]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[0]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[0]),
    .rsp_in_rpt_id        (pair_rpt_in_id[0]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[0]),
    .rsp_in_rpt_value     (pair_rpt_in_value[0]),
    .rsp_out_valid        (pair_rsp_out_valid[0]),
    .rsp_out_data         (pair_rsp_out_data[0]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[0]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[0]),
    .rsp_out_rpt_id       (pair_rpt_out_id[0]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[0]),
    .rsp_out_rpt_value    (pair_rpt_out_value[0]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  // column 1, north row: lanes 4 and 5
  lane_pair u_pair_1 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[1]),
    .core_reset           (pair_reset),
    .pair_id              (3'd1),
    .sym_valid            (sym_valid[5:4]),
    .sym_ready            (sym_ready[5:4]),
    .sym_data             (sym_data[191:128]),
    .cmd_in_valid         (pair_cmd_in_valid[1]),
    .cmd_in_op            (pair_cmd_in_op[1]),
    .cmd_in_lane          (pair_cmd_in_lane[1]),
    .cmd_in_addr          (pair_cmd_in_addr[1]),
    .cmd_in_last          (pair_cmd_in_last[1]),
    .cmd_out_valid        (pair_cmd_in_valid[0]),
    .cmd_out_op           (pair_cmd_in_op[0]),
    .cmd_out_lane         (pair_cmd_in_lane[0]),
    .cmd_out_addr         (pair_cmd_in_addr[0]),
    .cmd_out_last         (pair_cmd_in_last[0]),
    .rsp_in_valid         (pair_rsp_in_valid[1]),
    .rsp_in_data          (pair_rsp_in_data[1]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[1]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[1]),
    .rsp_in_rpt_id        (pair_rpt_in_id[1]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[1]),
    .rsp_in_rpt_value     (pair_rpt_in_value[1]),
    .rsp_out_valid        (pair_rsp_out_valid[1]),
    .rsp_out_data         (pair_rsp_out_data[1]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[1]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[1]),
    .rsp_out_rpt_id       (pair_rpt_out_id[1]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[1]),
    .rsp_out_rpt_value    (pair_rpt_out_value[1]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  // column 2, north row: lanes 8 and 9
  lane_pair u_pair_2 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[2]),
    .core_reset           (pair_reset),
    .pair_id              (3'd2),
    .sym_valid            (sym_valid[9:8]),
    .sym_ready            (sym_ready[9:8]),
    .sym_data             (sym_data[319:256]),
    .cmd_in_valid         (pair_cmd_in_valid[2]),
    .cmd_in_op            (pair_cmd_in_op[2]),
    .cmd_in_lane          (pair_cmd_in_lane[2]),
    .cmd_in_addr          (pair_cmd_in_addr[2]),
    .cmd_in_last          (pair_cmd_in_last[2]),
    .cmd_out_valid        (pair_cmd_in_valid[1]),
    .cmd_out_op           (pair_cmd_in_op[1]),
    .cmd_out_lane         (pair_cmd_in_lane[1]),
    .cmd_out_addr         (pair_cmd_in_addr[1]),
    .cmd_out_last         (pair_cmd_in_last[1]),
    .rsp_in_valid         (pair_rsp_in_valid[2]),
    .rsp_in_data          (pair_rsp_in_data[2]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[2]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[2]),
    .rsp_in_rpt_id        (pair_rpt_in_id[2]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[2]),
    .rsp_in_rpt_value     (pair_rpt_in_value[2]),
    .rsp_out_valid        (pair_rsp_out_valid[2]),
    .rsp_out_data         (pair_rsp_out_data[2]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[2]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[2]),
    .rsp_out_rpt_id       (pair_rpt_out_id[2]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[2]),
    .rsp_out_rpt_value    (pair_rpt_out_value[2]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  // column 3, north row: lanes 12 and 13
  lane_pair u_pair_3 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[3]),
    .core_reset           (pair_reset),
    .pair_id              (3'd3),
    .sym_valid            (sym_valid[13:12]),
    .sym_ready            (sym_ready[13:12]),
    .sym_data             (sym_data[447:384]),
    .cmd_in_valid         (pair_cmd_in_valid[3]),
    .cmd_in_op            (pair_cmd_in_op[3]),
    .cmd_in_lane          (pair_cmd_in_lane[3]),
    .cmd_in_addr          (pair_cmd_in_addr[3]),
    .cmd_in_last          (pair_cmd_in_last[3]),
    .cmd_out_valid        (pair_cmd_in_valid[2]),
    .cmd_out_op           (pair_cmd_in_op[2]),
    .cmd_out_lane         (pair_cmd_in_lane[2]),
    .cmd_out_addr         (pair_cmd_in_addr[2]),
    .cmd_out_last         (pair_cmd_in_last[2]),
    .rsp_in_valid         (pair_rsp_in_valid[3]),
    .rsp_in_data          (pair_rsp_in_data[3]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[3]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[3]),
    .rsp_in_rpt_id        (pair_rpt_in_id[3]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[3]),
    .rsp_in_rpt_value     (pair_rpt_in_value[3]),
    .rsp_out_valid        (pair_rsp_out_valid[3]),
    .rsp_out_data         (pair_rsp_out_data[3]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[3]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[3]),
    .rsp_out_rpt_id       (pair_rpt_out_id[3]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[3]),
    .rsp_out_rpt_value    (pair_rpt_out_value[3]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  // column 0, south row: lanes 2 and 3
  lane_pair u_pair_4 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[0]),
    .core_reset           (pair_reset),
    .pair_id              (3'd4),
    .sym_valid            (sym_valid[3:2]),
    .sym_ready            (sym_ready[3:2]),
    .sym_data             (sym_data[127:64]),
    .cmd_in_valid         (pair_cmd_in_valid[4]),
    .cmd_in_op            (pair_cmd_in_op[4]),
    .cmd_in_lane          (pair_cmd_in_lane[4]),
    .cmd_in_addr          (pair_cmd_in_addr[4]),
    .cmd_in_last          (pair_cmd_in_last[4]),
    .cmd_out_valid        (),
    .cmd_out_op           (),
    .cmd_out_lane         (),
    .cmd_out_addr         (),
    .cmd_out_last         (),
    .rsp_in_valid         (pair_rsp_in_valid[4]),
    .rsp_in_data          (pair_rsp_in_data[4]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[4]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[4]),
    .rsp_in_rpt_id        (pair_rpt_in_id[4]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[4]),
    .rsp_in_rpt_value     (pair_rpt_in_value[4]),
    .rsp_out_valid        (pair_rsp_out_valid[4]),
    .rsp_out_data         (pair_rsp_out_data[4]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[4]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[4]),
    .rsp_out_rpt_id       (pair_rpt_out_id[4]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[4]),
    .rsp_out_rpt_value    (pair_rpt_out_value[4]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16])
  );

  // column 1, south row: lanes 6 and 7
  lane_pair u_pair_5 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[1]),
    .core_reset           (pair_reset),
    .pair_id              (3'd5),
    .sym_valid            (sym_valid[7:6]),
    .sym_ready            (sym_ready[7:6]),
    .sym_data             (sym_data[255:192]),
    .cmd_in_valid         (pair_cmd_in_valid[5]),
    .cmd_in_op            (pair_cmd_in_op[5]),
    .cmd_in_lane          (pair_cmd_in_lane[5]),
    .cmd_in_addr          (pair_cmd_in_addr[5]),
    .cmd_in_last          (pair_cmd_in_last[5]),
    .cmd_out_valid        (pair_cmd_in_valid[4]),
    .cmd_out_op           (pair_cmd_in_op[4]),
    .cmd_out_lane         (pair_cmd_in_lane[4]),
    .cmd_out_addr         (pair_cmd_in_addr[4]),
    .cmd_out_last         (pair_cmd_in_last[4]),
    .rsp_in_valid         (pair_rsp_in_valid[5]),
    .rsp_in_data          (pair_rsp_in_data[5]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[5]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[5]),
    .rsp_in_rpt_id        (pair_rpt_in_id[5]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[5]),
    .rsp_in_rpt_value     (pair_rpt_in_value[5]),
    .rsp_out_valid        (pair_rsp_out_valid[5]),
    .rsp_out_data         (pair_rsp_out_data[5]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[5]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[5]),
    .rsp_out_rpt_id       (pair_rpt_out_id[5]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[5]),
    .rsp_out_rpt_value    (pair_rpt_out_value[5]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[23:20]),
    .scan_out             (scan_out[23:20])
  );

  // column 2, south row: lanes 10 and 11
  lane_pair u_pair_6 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[2]),
    .core_reset           (pair_reset),
    .pair_id              (3'd6),
    .sym_valid            (sym_valid[11:10]),
    .sym_ready            (sym_ready[11:10]),
    .sym_data             (sym_data[383:320]),
    .cmd_in_valid         (pair_cmd_in_valid[6]),
    .cmd_in_op            (pair_cmd_in_op[6]),
    .cmd_in_lane          (pair_cmd_in_lane[6]),
    .cmd_in_addr          (pair_cmd_in_addr[6]),
    .cmd_in_last          (pair_cmd_in_last[6]),
    .cmd_out_valid        (pair_cmd_in_valid[5]),
    .cmd_out_op           (pair_cmd_in_op[5]),
    .cmd_out_lane         (pair_cmd_in_lane[5]),
    .cmd_out_addr         (pair_cmd_in_addr[5]),
    .cmd_out_last         (pair_cmd_in_last[5]),
    .rsp_in_valid         (pair_rsp_in_valid[6]),
    .rsp_in_data          (pair_rsp_in_data[6]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[6]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[6]),
    .rsp_in_rpt_id        (pair_rpt_in_id[6]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[6]),
    .rsp_in_rpt_value     (pair_rpt_in_value[6]),
    .rsp_out_valid        (pair_rsp_out_valid[6]),
    .rsp_out_data         (pair_rsp_out_data[6]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[6]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[6]),
    .rsp_out_rpt_id       (pair_rpt_out_id[6]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[6]),
    .rsp_out_rpt_value    (pair_rpt_out_value[6]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[27:24]),
    .scan_out             (scan_out[27:24])
  );

  // column 3, south row: lanes 14 and 15
  lane_pair u_pair_7 (
    .core_clk             (core_clk),
    .shift_clk            (shift_clk[3]),
    .core_reset           (pair_reset),
    .pair_id              (3'd7),
    .sym_valid            (sym_valid[15:14]),
    .sym_ready            (sym_ready[15:14]),
    .sym_data             (sym_data[511:448]),
    .cmd_in_valid         (pair_cmd_in_valid[7]),
    .cmd_in_op            (pair_cmd_in_op[7]),
    .cmd_in_lane          (pair_cmd_in_lane[7]),
    .cmd_in_addr          (pair_cmd_in_addr[7]),
    .cmd_in_last          (pair_cmd_in_last[7]),
    .cmd_out_valid        (pair_cmd_in_valid[6]),
    .cmd_out_op           (pair_cmd_in_op[6]),
    .cmd_out_lane         (pair_cmd_in_lane[6]),
    .cmd_out_addr         (pair_cmd_in_addr[6]),
    .cmd_out_last         (pair_cmd_in_last[6]),
    .rsp_in_valid         (pair_rsp_in_valid[7]),
    .rsp_in_data          (pair_rsp_in_data[7]),
    .rsp_in_rpt_valid     (pair_rpt_in_valid[7]),
    .rsp_in_rpt_kind      (pair_rpt_in_kind[7]),
    .rsp_in_rpt_id        (pair_rpt_in_id[7]),
    .rsp_in_rpt_overflow  (pair_rpt_in_overflow[7]),
    .rsp_in_rpt_value     (pair_rpt_in_value[7]),
    .rsp_out_valid        (pair_rsp_out_valid[7]),
    .rsp_out_data         (pair_rsp_out_data[7]),
    .rsp_out_rpt_valid    (pair_rpt_out_valid[7]),
    .rsp_out_rpt_kind     (pair_rpt_out_kind[7]),
    .rsp_out_rpt_id       (pair_rpt_out_id[7]),
    .rsp_out_rpt_overflow (pair_rpt_out_overflow[7]),
    .rsp_out_rpt_value    (pair_rpt_out_value[7]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode),
    .scan_in              (scan_in[31:28]),
    .scan_out             (scan_out[31:28])
  );

  // hand both command chains to the BIST controller in BIST mode
  logic [1:0]      packer_cmd_valid;
  logic [5:0]      packer_cmd_op;
  logic [7:0]      packer_cmd_lane;
  logic [17:0]     packer_cmd_addr;
  logic [1:0]      packer_cmd_last;
  logic            bist_active;
  logic            bist_cmd_valid;
  logic [2:0]      bist_cmd_op;
  logic [8:0]      bist_cmd_addr;
  logic [1:0]      chain_cmd_valid;

  for (genvar row = 0; row < Rows; row++) begin : g_cmd_select
    assign chain_cmd_valid[row] = bist_active ? bist_cmd_valid : packer_cmd_valid[row];
  end

  always_ff @(posedge core_clock) begin
    for (int row = 0; row < Rows; row++) begin
      if (reset) begin
        east_cmd_valid[row] <= 1'b0;
      end else begin
        east_cmd_valid[row] <= chain_cmd_valid[row];
      end
    end
  end

  // register the row ends
  always_ff @(posedge core_clock) begin
    for (int row = 0; row < Rows; row++) begin
      if (reset) begin
        east_rsp_valid[row] <= 1'b0;
        east_rpt_valid[row] <= 1'b0;
      end else begin
        east_rsp_valid[row] <= pair_rsp_out_valid[Columns*row+Columns-1];
        east_rpt_valid[row] <= pair_rpt_out_valid[Columns*row+Columns-1];
      end
    end
  end

  // The strip's data registers load only with their valid, so between
  // transfers they hold the last command, word or report of their row.
  for (genvar row = 0; row < Rows; row++) begin : g_strip
    localparam int EastPair = Columns*row + Columns - 1;

    logic east_cmd_clk;
    logic east_rpt_clk;

    clock_gate u_cg_cmd (
      .clk         (core_clock),
      .enable      (reset | chain_cmd_valid[row]),
      .test_enable (scan_en),
      .clk_gated   (east_cmd_clk)
    );

    always_ff @(posedge east_cmd_clk) begin
      east_cmd_op[row] <= bist_active ? bist_cmd_op : packer_cmd_op[3*row+:3];
      east_cmd_lane[row] <= bist_active ? 4'd0 : packer_cmd_lane[4*row+:4];
      east_cmd_addr[row] <= bist_active ? bist_cmd_addr : packer_cmd_addr[9*row+:9];
      east_cmd_last[row] <= !bist_active && packer_cmd_last[row];
    end

    for (genvar s = 0; s < 4; s++) begin : g_rsp
      logic east_rsp_clk;

      clock_gate u_cg_rsp (
        .clk         (core_clock),
        .enable      (reset | pair_rsp_out_valid[EastPair]),
        .test_enable (scan_en),
        .clk_gated   (east_rsp_clk)
      );

      always_ff @(posedge east_rsp_clk) begin
        east_rsp_data[row][32*s+:32] <= pair_rsp_out_data[EastPair][32*s+:32];
      end
    end

    clock_gate u_cg_rpt (
      .clk         (core_clock),
      .enable      (reset | pair_rpt_out_valid[EastPair]),
      .test_enable (scan_en),
      .clk_gated   (east_rpt_clk)
    );

    always_ff @(posedge east_rpt_clk) begin
      east_rpt_kind[row] <= pair_rpt_out_kind[EastPair];
      east_rpt_id[row] <= pair_rpt_out_id[EastPair];
      east_rpt_overflow[row] <= pair_rpt_out_overflow[EastPair];
      east_rpt_value[row] <= pair_rpt_out_value[EastPair];
    end
  end

  // split size reports from BIST reports
  logic [1:0] size_rpt_valid;
  logic [1:0] bist_rpt_valid;

  for (genvar row = 0; row < Rows; row++) begin : g_report
    assign size_rpt_valid[row] = east_rpt_valid[row] && east_rpt_kind[row] == RptSize;
    assign bist_rpt_valid[row] = east_rpt_valid[row] && east_rpt_kind[row] == RptBist;
  end

  // frame queue and registers
  logic          frame_valid;
  logic          frame_take;
  logic [3:0]    cfg_tiles_minus_1;
  logic [3:0]    cfg_groups_minus_1;
  logic [2:0]    cfg_tile_bits;
  logic          cfg_seq_hdr;
  logic          cfg_tu_open;
  logic          unit_open;
  logic [6:0]    cfg_seq_len;
  logic [7:0]    cfg_frm_len;
  logic [9:0]    cfg_tsb_pos;
  logic [63:0]   cfg_group_end;
  logic [511:0]  seq_hdr_bytes;
  logic [1023:0] frm_hdr_bytes;
  logic          packer_busy;
  logic          packer_hdr_busy;
  logic          overflow_event;
  logic [15:0]   overflow_lanes;
  logic          frame_done;
  logic          frame_dropped;
  logic          packer_out_valid;
  logic [63:0]   bist_fail_map;
  logic          access_valid;
  logic          access_write;
  logic [9:0]    access_addr;
  logic [31:0]   access_wdata;
  logic [31:0]   access_rdata;
  logic          error_pending;

  top_packer u_packer (
    .clk                (core_clock),
    .reset              (reset),
    .frame_valid        (frame_valid),
    .frame_take         (frame_take),
    .cfg_tiles_minus_1  (cfg_tiles_minus_1),
    .cfg_groups_minus_1 (cfg_groups_minus_1),
    .cfg_tile_bits      (cfg_tile_bits),
    .cfg_seq_hdr        (cfg_seq_hdr),
    .cfg_tu_open        (cfg_tu_open),
    .cfg_seq_len        (cfg_seq_len),
    .cfg_frm_len        (cfg_frm_len),
    .cfg_tsb_pos        (cfg_tsb_pos),
    .cfg_group_end      (cfg_group_end),
    .seq_hdr_bytes      (seq_hdr_bytes),
    .frm_hdr_bytes      (frm_hdr_bytes),
    .busy               (packer_busy),
    .hdr_busy           (packer_hdr_busy),
    .overflow_event     (overflow_event),
    .overflow_lanes     (overflow_lanes),
    .frame_done         (frame_done),
    .frame_dropped      (frame_dropped),
    .unit_open          (unit_open),
    .cmd_valid          (packer_cmd_valid),
    .cmd_op             (packer_cmd_op),
    .cmd_lane           (packer_cmd_lane),
    .cmd_addr           (packer_cmd_addr),
    .cmd_last           (packer_cmd_last),
    .rsp_valid          (east_rsp_valid),
    .rsp_data           (east_rsp_data),
    .rpt_valid          (size_rpt_valid),
    .rpt_lane           (east_rpt_id),
    .rpt_overflow       (east_rpt_overflow),
    .rpt_size           (east_rpt_value),
    .out_valid          (packer_out_valid),
    .out_ready          (out_ready && !bist_active),
    .out_data           (out_data),
    .out_count          (out_count),
    .out_last           (out_last),
    .out_abort          (out_abort),
    .scan_en            (scan_en)
  );

  // no beat leaves in BIST mode
  assign out_valid = packer_out_valid && !bist_active;

  top_regfile u_regs (
    .clk                (core_clock),
    .reset              (reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .error_pending      (error_pending),
    .frame_valid        (frame_valid),
    .frame_take         (frame_take),
    .cfg_tiles_minus_1  (cfg_tiles_minus_1),
    .cfg_groups_minus_1 (cfg_groups_minus_1),
    .cfg_tile_bits      (cfg_tile_bits),
    .cfg_seq_hdr        (cfg_seq_hdr),
    .cfg_tu_open        (cfg_tu_open),
    .cfg_seq_len        (cfg_seq_len),
    .cfg_frm_len        (cfg_frm_len),
    .cfg_tsb_pos        (cfg_tsb_pos),
    .cfg_group_end      (cfg_group_end),
    .seq_hdr_bytes      (seq_hdr_bytes),
    .frm_hdr_bytes      (frm_hdr_bytes),
    .busy               (packer_busy),
    .hdr_busy           (packer_hdr_busy),
    .overflow_event     (overflow_event),
    .overflow_lanes     (overflow_lanes),
    .frame_done         (frame_done),
    .frame_dropped      (frame_dropped),
    .unit_open          (unit_open),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_map      (bist_fail_map),
    .scan_en            (scan_en)
  );

  top_reg_port u_reg_port (
    .reg_clk       (reg_clock),
    .reg_reset     (reg_reset),
    .core_clk      (core_clock),
    .core_reset    (reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .error_pending (error_pending)
  );

  top_bist u_bist (
    .clk       (core_clock),
    .reset     (reset),
    .bist_mode (bist_mode),
    .active    (bist_active),
    .cmd_valid (bist_cmd_valid),
    .cmd_op    (bist_cmd_op),
    .cmd_addr  (bist_cmd_addr),
    .rpt_valid (bist_rpt_valid),
    .rpt_id    (east_rpt_id),
    .rpt_value (east_rpt_value),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_map  (bist_fail_map),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

`ifndef SYNTHESIS
  // The packer's checks hold only in functional operation. Scan shift fills
  // the chains with scan data, which the capture cycles then take, so the
  // checks are off from the first shift until the next core reset ends.
  always @(test_mode or scan_en) begin
    if (test_mode === 1'b1 && scan_en === 1'b1) begin
      $assertoff(0, u_packer);
    end
  end

  always @(posedge core_rst_n) begin
    if (!(test_mode === 1'b1 && scan_en === 1'b1)) begin
      $asserton(0, u_packer);
    end
  end

  // no link word is taken in BIST mode
  bist_links_closed : assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      bist_mode |-> sym_ready == '0);
`endif

endmodule
