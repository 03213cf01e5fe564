// Output stream receiver and checker
`timescale 1ns/1ps

module obu_tb_stream
  import obu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         out_valid,
  input  logic [127:0] out_data,
  input  logic [4:0]   out_count,
  input  logic         out_last,
  input  logic         out_abort,
  output logic         out_ready
);

  // controls, set by the test sequence
  bit restart_request = 0;
  bit discard = 0;
  bit hold_low = 0;
  int ready_percent = 100;
  int stall_max = 1;

  // receiver state
  int stall_left = 0;
  bit previous_valid = 0;
  bit previous_taken = 0;
  logic [127:0] previous_data = '0;
  logic [4:0] previous_count = '0;
  logic previous_last = 0;
  logic previous_abort = 0;
  int mismatches = 0;
  bit overrun_reported = 0;
  longint beats_taken = 0;

  initial out_ready = 1'b0;

  task automatic show_state();
    $display("    output: unit %0d of %0d, %0d bytes into it, %0d beats taken, out_valid %0b out_ready %0b",
             out_unit, frame_count, out_unit_bytes, beats_taken, out_valid, out_ready);
  endtask

  function automatic void end_unit(bit aborted);
    int frame = out_unit;
    if (aborted) begin
      frames_dropped++;
      pending_overflow_lanes |= frame_overflow_lanes[frame];
    end else begin
      frames_written++;
    end
    if (verbose || frame_count <= 8 || frame % 8 == 7)
      note($sformatf("frame %0d of %s %s (%0d bytes)", frame, case_name,
                     aborted ? "dropped" : "written", out_unit_bytes));
    out_unit++;
    out_unit_bytes = 0;
    mismatches = 0;
  endfunction

  // A frame written in full with tu_open leaves its temporal unit open.
  function automatic bit frame_open(int frame);
    return frame_cfg[frame][17] && !frame_dropped[frame];
  endfunction

  // Compare one byte with the expected unit, and time a group OBU that starts here.
  function automatic void accept_byte(logic [7:0] data);
    int frame = out_unit;
    int position = out_unit_bytes;
    out_unit_bytes++;
    if (frame_dropped[frame])
      return;
    if (position >= unit_length[frame]) begin
      if (position == unit_length[frame])
        fail($sformatf("frame %0d of %s: unit runs past its %0d expected bytes", frame, case_name,
                       unit_length[frame]));
      return;
    end
    if (data !== expect_values[unit_start[frame] + position][7:0]) begin
      if (mismatches < 4)
        fail($sformatf("frame %0d of %s: byte %0d is %02h, expected %02h", frame, case_name, position,
                       data, expect_values[unit_start[frame] + position][7:0]));
      mismatches++;
    end
    if (latency_armed)
      for (int group = 0; group < unit_groups[frame] && group < 16; group++)
        if (group_offset[frame][group] == position && !group_latency_done[frame][group]) begin
          longint release_cycle = group_release_cycle[frame][group];
          group_latency_done[frame][group] = 1;
          if (release_cycle < 0) begin
            fail($sformatf("frame %0d group %0d: OBU left before the held tile end of lane %0d was taken",
                           frame, group, group_last_lane[frame][group]));
          end else begin
            int latency = int'(longint'(cycle) - release_cycle);
            latency_checked++;
            if (latency > latency_worst)
              latency_worst = latency;
            note($sformatf("frame %0d group %0d: first byte %0d cycles after the tile end of lane %0d",
                           frame, group, latency, group_last_lane[frame][group]));
            if (latency > GroupLatencyBound)
              fail($sformatf("frame %0d group %0d: latency %0d cycles over the bound of %0d",
                             frame, group, latency, GroupLatencyBound));
          end
        end
  endfunction

  function automatic void accept_beat();
    int frame = out_unit;
    beats_taken++;
    out_last_cycle = longint'(cycle);
    run_last_beat_ns = $realtime;
    if (frame >= frame_count) begin
      if (!overrun_reported)
        fail($sformatf("case %s: a beat after the last expected unit", case_name));
      overrun_reported = 1;
      return;
    end
    for (int i = 0; i < 16; i++)
      if (i < int'(out_count))
        accept_byte(out_data[8*i +: 8]);
    if (out_last && !out_abort && frame_open(frame))
      fail($sformatf("frame %0d of %s: out_last on a frame that leaves its temporal unit open", frame, case_name));
    if (out_abort) begin
      if (!frame_dropped[frame])
        fail($sformatf("frame %0d of %s: unit aborted, expected written", frame, case_name));
      end_unit(1);
    end else if (out_last) begin
      if (frame_dropped[frame])
        fail($sformatf("frame %0d of %s: unit ended without an abort, expected dropped", frame, case_name));
      else if (out_unit_bytes != unit_length[frame])
        fail($sformatf("frame %0d of %s: unit ends after %0d bytes, expected %0d", frame, case_name,
                       out_unit_bytes, unit_length[frame]));
      end_unit(0);
    end else if (frame_open(frame) && out_unit_bytes >= unit_length[frame]) begin
      // the frame ends on its last byte and the unit goes on
      end_unit(0);
    end
  endfunction

  always @(posedge core_clk) begin
    bit taken;

    // beat rules
    if (out_valid === 1'b1 && !discard) begin
      if (out_abort === 1'b1 && out_last !== 1'b1)
        fail("out_abort without out_last");
      if (out_abort === 1'b1 && out_count !== 5'd0)
        fail($sformatf("abort beat with out_count %0d", out_count));
      if (out_abort === 1'b0 && (out_count === 5'd0 || out_count > 5'd16 || $isunknown(out_count)))
        fail($sformatf("beat with out_count %0d", out_count));
    end
    if (previous_valid && !previous_taken && !discard &&
        (out_valid !== 1'b1 || out_data !== previous_data || out_count !== previous_count ||
         out_last !== previous_last || out_abort !== previous_abort))
      fail("a beat changed or was withdrawn before it was taken");

    // take
    taken = out_valid === 1'b1 && out_ready;
    if (restart_request) begin
      out_unit = 0;
      out_unit_bytes = 0;
      mismatches = 0;
      overrun_reported = 0;
      restart_request = 0;
    end else if (taken && !discard) begin
      accept_beat();
    end
    previous_valid = out_valid === 1'b1;
    previous_taken = taken;
    previous_data = out_data;
    previous_count = out_count;
    previous_last = out_last;
    previous_abort = out_abort;

    // ready for the next edge
    if (hold_low) begin
      out_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(99) >= ready_percent) begin
      stall_left = $urandom_range(stall_max - 1);
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

endmodule
