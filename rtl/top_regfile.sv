// Register file and frame queue

module top_regfile (
  input  logic          clk,
  input  logic          reset,
  // register accesses from the port
  input  logic          access_valid,
  input  logic          access_write,
  input  logic [9:0]    access_addr,
  input  logic [31:0]   access_wdata,
  output logic [31:0]   access_rdata,
  output logic          error_pending,
  // frame queue
  output logic          frame_valid,
  input  logic          frame_take,
  output logic [3:0]    cfg_tiles_minus_1,
  output logic [3:0]    cfg_groups_minus_1,
  output logic [2:0]    cfg_tile_bits,
  output logic          cfg_seq_hdr,
  output logic          cfg_tu_open,
  output logic [6:0]    cfg_seq_len,
  output logic [7:0]    cfg_frm_len,
  output logic [9:0]    cfg_tsb_pos,
  output logic [63:0]   cfg_group_end,
  output logic [511:0]  seq_hdr_bytes,
  output logic [1023:0] frm_hdr_bytes,
  // packer status and events
  input  logic          busy,
  input  logic          hdr_busy,
  input  logic          overflow_event,
  input  logic [15:0]   overflow_lanes,
  input  logic          frame_done,
  input  logic          frame_dropped,
  input  logic          unit_open = 1'b0,
  // memory BIST
  input  logic          bist_done,
  input  logic          bist_fail,
  input  logic [63:0]   bist_fail_map,
  // test
  input  logic          scan_en = 1'b0
);

  // word addresses
  localparam logic [9:0] AddrId = 10'h000;
  localparam logic [9:0] AddrCtrl = 10'h001;
  localparam logic [9:0] AddrStatus = 10'h002;
  localparam logic [9:0] AddrError = 10'h003;
  localparam logic [9:0] AddrFrameCfg = 10'h004;
  localparam logic [9:0] AddrHdrCfg = 10'h005;
  localparam logic [9:0] AddrGroupEndLo = 10'h006;
  localparam logic [9:0] AddrGroupEndHi = 10'h007;
  localparam logic [9:0] AddrBistFailLo = 10'h008;
  localparam logic [9:0] AddrBistFailHi = 10'h009;
  localparam logic [9:0] AddrFrameCount = 10'h00a;
  localparam logic [9:0] AddrSeqHdr = 10'h040;
  localparam logic [9:0] AddrFrmHdr = 10'h080;

  localparam logic [31:0] IdValue = 32'h4c4f4231;

  logic [3:0]         tiles_minus_1;
  logic [3:0]         groups_minus_1;
  logic [2:0]         tile_bits;
  logic               seq_hdr;
  logic               tu_open;
  logic [6:0]         seq_len;
  logic [7:0]         frm_len;
  logic [9:0]         tsb_pos;
  logic [31:0]        group_end_lo;
  logic [31:0]        group_end_hi;
  logic               error_overflow;
  logic               error_go_lost;
  logic [15:0]        error_lanes;
  logic [15:0]        frames_written;
  logic [15:0]        frames_dropped;
  logic [15:0][31:0]  seq_hdr_words;
  logic [31:0][31:0]  frm_hdr_words;
  logic               write_strobe;
  logic               frame_cfg_write;
  logic               hdr_cfg_write;
  logic               group_end_lo_write;
  logic               group_end_hi_write;
  logic [31:0]        read_value;
  logic               go;
  logic               go_lost;
  logic               queue_frame;
  logic               error_write;

  assign write_strobe = access_valid && access_write;

  // decode register writes
  assign frame_cfg_write = write_strobe && access_addr == AddrFrameCfg;
  assign hdr_cfg_write = write_strobe && access_addr == AddrHdrCfg;
  assign group_end_lo_write = write_strobe && access_addr == AddrGroupEndLo;
  assign group_end_hi_write = write_strobe && access_addr == AddrGroupEndHi;

  // configuration registers, one clock gate each
  logic frame_cfg_clk;
  logic hdr_cfg_clk;
  logic group_end_lo_clk;
  logic group_end_hi_clk;

  clock_gate u_cg_frame_cfg (
    .clk         (clk),
    .enable      (reset | frame_cfg_write),
    .test_enable (scan_en),
    .clk_gated   (frame_cfg_clk)
  );

  always_ff @(posedge frame_cfg_clk) begin
    if (reset) begin
      tiles_minus_1 <= '0;
      groups_minus_1 <= '0;
      tile_bits <= '0;
      seq_hdr <= 1'b0;
      tu_open <= 1'b0;
    end else begin
      tiles_minus_1 <= access_wdata[3:0];
      groups_minus_1 <= access_wdata[7:4];
      tile_bits <= access_wdata[10:8];
      seq_hdr <= access_wdata[16];
      tu_open <= access_wdata[17];
    end
  end

  clock_gate u_cg_hdr_cfg (
    .clk         (clk),
    .enable      (reset | hdr_cfg_write),
    .test_enable (scan_en),
    .clk_gated   (hdr_cfg_clk)
  );

  always_ff @(posedge hdr_cfg_clk) begin
    if (reset) begin
      seq_len <= '0;
      frm_len <= '0;
      tsb_pos <= '0;
    end else begin
      seq_len <= access_wdata[6:0];
      frm_len <= access_wdata[15:8];
      tsb_pos <= access_wdata[25:16];
    end
  end

  clock_gate u_cg_group_end_lo (
    .clk         (clk),
    .enable      (reset | group_end_lo_write),
    .test_enable (scan_en),
    .clk_gated   (group_end_lo_clk)
  );

  always_ff @(posedge group_end_lo_clk) begin
    if (reset) begin
      group_end_lo <= '0;
    end else begin
      group_end_lo <= access_wdata;
    end
  end

  clock_gate u_cg_group_end_hi (
    .clk         (clk),
    .enable      (reset | group_end_hi_write),
    .test_enable (scan_en),
    .clk_gated   (group_end_hi_clk)
  );

  always_ff @(posedge group_end_hi_clk) begin
    if (reset) begin
      group_end_hi <= '0;
    end else begin
      group_end_hi <= access_wdata;
    end
  end

  // payload buffers, one clock gate per word
  for (genvar w = 0; w < 16; w++) begin : g_seq_hdr
    logic seq_hdr_clk;

    clock_gate u_cg_word (
      .clk         (clk),
      .enable      (reset | (write_strobe && access_addr == AddrSeqHdr + 10'(w))),
      .test_enable (scan_en),
      .clk_gated   (seq_hdr_clk)
    );

    always_ff @(posedge seq_hdr_clk) begin
      if (reset) begin
        seq_hdr_words[w] <= '0;
      end else begin
        seq_hdr_words[w] <= access_wdata;
      end
    end
  end

  for (genvar w = 0; w < 32; w++) begin : g_frm_hdr
    logic frm_hdr_clk;

    clock_gate u_cg_word (
      .clk         (clk),
      .enable      (reset | (write_strobe && access_addr == AddrFrmHdr + 10'(w))),
      .test_enable (scan_en),
      .clk_gated   (frm_hdr_clk)
    );

    always_ff @(posedge frm_hdr_clk) begin
      if (reset) begin
        frm_hdr_words[w] <= '0;
      end else begin
        frm_hdr_words[w] <= access_wdata;
      end
    end
  end

  assign seq_hdr_bytes = seq_hdr_words;
  assign frm_hdr_bytes = frm_hdr_words;

  // queue a frame on CTRL.go
  assign go = write_strobe && access_addr == AddrCtrl && access_wdata[0];
  assign go_lost = go && frame_valid;
  assign queue_frame = go && !frame_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else if (queue_frame) begin
      frame_valid <= 1'b1;
    end else if (frame_take) begin
      frame_valid <= 1'b0;
    end
  end

  // Snapshot the configuration for the queued frame. The snapshot has no
  // reset value, but its gates also open during reset. The value taken then
  // is never queued, because frame_valid is low.
  logic cfg_frame_clk;
  logic cfg_hdr_clk;
  logic cfg_group_end_lo_clk;
  logic cfg_group_end_hi_clk;

  clock_gate u_cg_cfg_frame (
    .clk         (clk),
    .enable      (reset | queue_frame),
    .test_enable (scan_en),
    .clk_gated   (cfg_frame_clk)
  );

  always_ff @(posedge cfg_frame_clk) begin
    cfg_tiles_minus_1 <= tiles_minus_1;
    cfg_groups_minus_1 <= groups_minus_1;
    cfg_tile_bits <= tile_bits;
    cfg_seq_hdr <= seq_hdr;
    cfg_tu_open <= tu_open;
  end

  clock_gate u_cg_cfg_hdr (
    .clk         (clk),
    .enable      (reset | queue_frame),
    .test_enable (scan_en),
    .clk_gated   (cfg_hdr_clk)
  );

  always_ff @(posedge cfg_hdr_clk) begin
    cfg_seq_len <= seq_len;
    cfg_frm_len <= frm_len;
    cfg_tsb_pos <= tsb_pos;
  end

  clock_gate u_cg_cfg_group_end_lo (
    .clk         (clk),
    .enable      (reset | queue_frame),
    .test_enable (scan_en),
    .clk_gated   (cfg_group_end_lo_clk)
  );

  always_ff @(posedge cfg_group_end_lo_clk) begin
    cfg_group_end[31:0] <= group_end_lo;
  end

  clock_gate u_cg_cfg_group_end_hi (
    .clk         (clk),
    .enable      (reset | queue_frame),
    .test_enable (scan_en),
    .clk_gated   (cfg_group_end_hi_clk)
  );

  always_ff @(posedge cfg_group_end_hi_clk) begin
    cfg_group_end[63:32] <= group_end_hi;
  end

  // A new error in the cycle of a clear stays set.
  assign error_write = write_strobe && access_addr == AddrError;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_overflow <= 1'b0;
      error_go_lost <= 1'b0;
      error_lanes <= '0;
      error_pending <= 1'b0;
    end else begin
      error_overflow <= (error_overflow && !(error_write && access_wdata[0])) || overflow_event;
      error_go_lost <= (error_go_lost && !(error_write && access_wdata[1])) || go_lost;
      error_lanes <= (error_lanes & ~(error_write ? access_wdata[31:16] : 16'd0))
                     | (overflow_event ? overflow_lanes : 16'd0);
      error_pending <= error_overflow || error_go_lost || (|error_lanes);
    end
  end

  // count frames
  always_ff @(posedge clk) begin
    if (reset) begin
      frames_written <= '0;
      frames_dropped <= '0;
    end else begin
      frames_written <= frames_written + 16'(frame_done);
      frames_dropped <= frames_dropped + 16'(frame_dropped);
    end
  end

  // read, registered here because the register port sits at the far edge
  always_comb begin
    read_value = '0;
    case (access_addr)
      AddrId: read_value = IdValue;
      AddrStatus: read_value = {26'd0, unit_open, bist_fail, bist_done, hdr_busy, busy, frame_valid};
      AddrError: read_value = {error_lanes, 14'd0, error_go_lost, error_overflow};
      AddrFrameCfg: read_value = {14'd0, tu_open, seq_hdr, 5'd0, tile_bits, groups_minus_1, tiles_minus_1};
      AddrHdrCfg: read_value = {6'd0, tsb_pos, frm_len, 1'b0, seq_len};
      AddrGroupEndLo: read_value = group_end_lo;
      AddrGroupEndHi: read_value = group_end_hi;
      AddrBistFailLo: read_value = bist_fail_map[31:0];
      AddrBistFailHi: read_value = bist_fail_map[63:32];
      AddrFrameCount: read_value = {frames_dropped, frames_written};
      default: ;
    endcase
    if (access_addr[9:4] == AddrSeqHdr[9:4]) begin
      read_value = seq_hdr_words[access_addr[3:0]];
    end
    if (access_addr[9:5] == AddrFrmHdr[9:5]) begin
      read_value = frm_hdr_words[access_addr[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= read_value;
    end
  end

endmodule
