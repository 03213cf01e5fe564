// Luzon-OBU shared constants

package luzon_pkg;

  // sizing
  localparam int LanesPerPair = 2;
  localparam int PairCount = 8;
  localparam int LaneCount = 16;

  // tile buffer
  localparam int TileWords = 512;
  localparam int TileBytesMax = 8192;

  // cycles from a read command at a lane to its word at the lane's output
  localparam int LaneReadLatency = 2;

  // register stages on each chain between the top's east strip and the east partitions
  localparam int TopChainStages = 1;

  // command chain operations
  localparam logic [2:0] CmdRead = 3'd0;
  localparam logic [2:0] CmdRelease = 3'd1;
  localparam logic [2:0] CmdBistWrite = 3'd2;
  localparam logic [2:0] CmdBistRead = 3'd3;
  localparam logic [2:0] CmdBistReport = 3'd4;
  localparam logic [2:0] CmdBistClear = 3'd5;

  // report chain kinds
  localparam logic RptSize = 1'b0;
  localparam logic RptBist = 1'b1;

  // link commands
  localparam logic [1:0] LinkSymbol = 2'd0;
  localparam logic [1:0] LinkLiteral = 2'd1;
  localparam logic [1:0] LinkRowLoad = 2'd2;
  localparam logic [1:0] LinkTileEnd = 2'd3;

endpackage
