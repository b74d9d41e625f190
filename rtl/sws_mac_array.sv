// Solver lanes
module sws_mac_array (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        cycle,
  input  logic              active_half,
  input  logic              configured,

  // operand from the injection register
  input  logic [17:0]       operand,

  // matrix macros, read side by side
  output logic              mtx_request,
  output logic [7:0]        mtx_address,
  input  logic [143:0]      mtx_word,

  // results of the pass
  output logic [7:0][47:0]  accumulator
);

  logic        north_clk;
  logic        reading;
  logic        lanes_running;
  logic        first_column;
  logic [7:0]  matrix_word;
  logic [17:0] operand_north;

  // Read column j of pass p in cycle 64 + 24p + j
  assign reading = (cycle >= sws_pkg::MATRIX_FIRST) & (cycle <= sws_pkg::MATRIX_LAST);
  assign matrix_word = cycle - sws_pkg::MATRIX_FIRST;
  assign mtx_request = reading;
  assign mtx_address = {active_half, matrix_word[6:0]};

  // Carry the operand across the middle row
  sws_clock_gate u_north_gate (
    .clk    (clk),
    .enable (reading),
    .scan_en(scan_en),
    .gclk   (north_clk)
  );

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_north <= 18'd0;
    end else begin
      operand_north <= operand;
    end
  end

  // Start each pass with the product of column 0
  assign lanes_running = (cycle >= sws_pkg::LANE_FIRST) & (cycle <= sws_pkg::LANE_LAST);
  assign first_column = (cycle == sws_pkg::PASS0_FIRST_SUM) | (cycle == sws_pkg::PASS1_FIRST_SUM) | (cycle == sws_pkg::PASS2_FIRST_SUM);

  for (genvar l = 0; l < sws_pkg::LANES; l++) begin : g_lane
    sws_mac_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (lanes_running),
      .configured (configured),
      .first      (first_column),
      .coefficient(mtx_word[18 * l +: 18]),
      .operand_in (operand_north),
      .accumulator(accumulator[l])
    );
  end

endmodule
