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
  // memory BIST
  input  logic          bist_done,
  input  logic          bist_fail,
  input  logic [63:0]   bist_fail_map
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
  logic [31:0]        read_value;
  logic               go;
  logic               go_lost;
  logic               error_write;

  assign write_strobe = access_valid && access_write;

  // configuration and payload registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tiles_minus_1 <= '0;
      groups_minus_1 <= '0;
      tile_bits <= '0;
      seq_hdr <= 1'b0;
      seq_len <= '0;
      frm_len <= '0;
      tsb_pos <= '0;
      group_end_lo <= '0;
      group_end_hi <= '0;
      seq_hdr_words <= '0;
      frm_hdr_words <= '0;
    end else if (write_strobe) begin
      case (access_addr)
        AddrFrameCfg: begin
          tiles_minus_1 <= access_wdata[3:0];
          groups_minus_1 <= access_wdata[7:4];
          tile_bits <= access_wdata[10:8];
          seq_hdr <= access_wdata[16];
        end
        AddrHdrCfg: begin
          seq_len <= access_wdata[6:0];
          frm_len <= access_wdata[15:8];
          tsb_pos <= access_wdata[25:16];
        end
        AddrGroupEndLo: group_end_lo <= access_wdata;
        AddrGroupEndHi: group_end_hi <= access_wdata;
        default: ;
      endcase
      for (int w = 0; w < 16; w++) begin
        if (access_addr[9:4] == AddrSeqHdr[9:4] && access_addr[3:0] == 4'(w)) begin
          seq_hdr_words[w] <= access_wdata;
        end
      end
      for (int w = 0; w < 32; w++) begin
        if (access_addr[9:5] == AddrFrmHdr[9:5] && access_addr[4:0] == 5'(w)) begin
          frm_hdr_words[w] <= access_wdata;
        end
      end
    end
  end

  assign seq_hdr_bytes = seq_hdr_words;
  assign frm_hdr_bytes = frm_hdr_words;

  // queue a frame on CTRL.go
  assign go = write_strobe && access_addr == AddrCtrl && access_wdata[0];
  assign go_lost = go && frame_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else if (go && !frame_valid) begin
      frame_valid <= 1'b1;
    end else if (frame_take) begin
      frame_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && !frame_valid) begin
      cfg_tiles_minus_1 <= tiles_minus_1;
      cfg_groups_minus_1 <= groups_minus_1;
      cfg_tile_bits <= tile_bits;
      cfg_seq_hdr <= seq_hdr;
      cfg_seq_len <= seq_len;
      cfg_frm_len <= frm_len;
      cfg_tsb_pos <= tsb_pos;
      cfg_group_end <= {group_end_hi, group_end_lo};
    end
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
      AddrStatus: read_value = {27'd0, bist_fail, bist_done, hdr_busy, busy, frame_valid};
      AddrError: read_value = {error_lanes, 14'd0, error_go_lost, error_overflow};
      AddrFrameCfg: read_value = {15'd0, seq_hdr, 5'd0, tile_bits, groups_minus_1, tiles_minus_1};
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
