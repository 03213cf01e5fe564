// Output beat register

module packer_output (
  input  logic          clk,
  input  logic          reset,

  // beats from the sequencer
  input  logic          beat_valid,
  input  logic [127:0]  beat_data,
  input  logic [4:0]    beat_count,
  input  logic          beat_last,
  input  logic          beat_abort,
  input  logic          beat_header_end,
  input  logic          beat_group_head,
  output logic          beat_space,

  // output stream
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic [4:0]    out_count,
  output logic          out_last,
  output logic          out_abort,

  // beat markers and state
  output logic          out_header_end,
  output logic          out_group_head,
  output logic          empty
);

  localparam int BeatBits = 137;

  logic [BeatBits-1:0] beat;
  logic [BeatBits-1:0] main_beat;
  logic [BeatBits-1:0] skid_beat;
  logic                skid_valid;
  logic                main_free;

  assign beat = {beat_group_head, beat_header_end, beat_abort, beat_last, beat_count, beat_data};

  // A second register takes the beat that arrives while the port stalls, so the sequencer sees
  // only registered state and out_ready stays off its paths.
  assign beat_space = !skid_valid;
  assign main_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_beat <= skid_valid ? skid_beat : beat;
    end
    if (!main_free && beat_valid) begin
      skid_beat <= beat;
    end
  end

  assign out_data = main_beat[127:0];
  assign out_count = main_beat[132:128];
  assign out_last = main_beat[133];
  assign out_abort = main_beat[134];
  assign out_header_end = main_beat[135];
  assign out_group_head = main_beat[136];
  assign empty = !out_valid && !skid_valid;

`ifndef SYNTHESIS
  // Checks start only once reset has been seen, because a random start
  // leaves the state undefined until then.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // the sequencer offers a beat only into free space
  beat_fits : assert property (@(posedge clk) disable iff (reset || !checks_armed)
      beat_valid |-> beat_space);
`endif

endmodule
