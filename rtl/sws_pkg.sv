// Solver package
package sws_pkg;

  // circuit sizes
  localparam int LANES = 8;
  localparam int PASSES = 3;
  localparam int NODES = 24;
  localparam int SWITCHES = 16;
  localparam int LEGS = 8;
  localparam int SOURCES = 8;

  // step counter values
  localparam logic [7:0] IDLE = 8'd200;
  localparam logic [7:0] LAST_CYCLE = 8'd199;

  // front end, cycles 1 to 62
  localparam logic [7:0] FRONT_LAST_READ = 8'd40;
  localparam logic [7:0] SEGMENT_FIRST = 8'd10;
  localparam logic [7:0] SEGMENT_LAST = 8'd49;
  localparam logic [7:0] LEG_NODE_READ = 8'd44;
  localparam logic [7:0] SOURCE_NODE_READ = 8'd52;
  localparam logic [7:0] NODE_READ_LAST = 8'd59;
  localparam logic [7:0] LEG_TERM_LOAD = 8'd46;
  localparam logic [7:0] SOURCE_TERM_LOAD = 8'd54;
  localparam logic [7:0] TERM_LOAD_LAST = 8'd61;
  localparam logic [7:0] SOURCE_DEADLINE = 8'd53;

  // solve, cycles 63 to 140
  localparam logic [7:0] OPERAND_FIRST = 8'd63;
  localparam logic [7:0] OPERAND_LAST = 8'd134;
  localparam logic [7:0] MATRIX_FIRST = 8'd64;
  localparam logic [7:0] MATRIX_LAST = 8'd135;
  localparam logic [7:0] LANE_FIRST = 8'd65;
  localparam logic [7:0] LANE_LAST = 8'd138;
  localparam logic [7:0] PASS0_FIRST_SUM = 8'd67;
  localparam logic [7:0] PASS1_FIRST_SUM = 8'd91;
  localparam logic [7:0] PASS2_FIRST_SUM = 8'd115;
  localparam logic [7:0] PASS0_FINAL = 8'd91;
  localparam logic [7:0] PASS1_FINAL = 8'd115;
  localparam logic [7:0] PASS2_FINAL = 8'd139;

  // frame, words loaded in cycles 124 to 147
  localparam logic [7:0] FRAME_LOAD_FIRST = 8'd124;
  localparam logic [7:0] FRAME_LOAD_LAST = 8'd147;

  // history, cycles 138 to 175
  localparam logic [7:0] HISTORY_READ_FIRST = 8'd138;
  localparam logic [7:0] HISTORY_READ_LAST = 8'd169;
  localparam logic [7:0] HISTORY_NODE_FIRST = 8'd140;
  localparam logic [7:0] HISTORY_WRITE_FIRST = 8'd144;
  localparam logic [7:0] HISTORY_WRITE_LAST = 8'd175;

  // u_par words
  localparam logic [6:0] LEG_SLOPE_WORD = 7'd32;
  localparam logic [6:0] LEG_NODE_WORD = 7'd40;
  localparam logic [6:0] SOURCE_NODE_WORD = 7'd42;

  // Round to nearest at shift fraction bits, ties away from zero
  function automatic logic signed [63:0] rnd(input logic signed [63:0] value, input int shift);
    logic signed [63:0] half;
    logic signed [63:0] bias;
    half = 64'sd1 <<< (shift - 1);
    bias = value[63] ? half - 64'sd1 : half;
    rnd = (value + bias) >>> shift;
  endfunction

  // Saturate to 32 bits
  function automatic logic [31:0] sat32(input logic signed [63:0] value);
    if ((&value[63:31]) | ~(|value[63:31])) begin
      sat32 = value[31:0];
    end else begin
      sat32 = value[63] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  endfunction

  // Saturate to 18 bits
  function automatic logic [17:0] sat18(input logic signed [63:0] value);
    if ((&value[63:17]) | ~(|value[63:17])) begin
      sat18 = value[17:0];
    end else begin
      sat18 = value[63] ? 18'h2_0000 : 18'h1_FFFF;
    end
  endfunction

  // One-hot select of node 1 to 24, none for ground
  function automatic logic [23:0] node_select(input logic [4:0] node);
    for (int j = 0; j < 24; j++) begin
      node_select[j] = node == 5'(j + 1);
    end
  endfunction

endpackage
