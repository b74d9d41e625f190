// Solver lane
module sws_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        configured,
  input  logic        first,
  input  logic [17:0] coefficient,
  input  logic [17:0] operand_in,
  output logic [47:0] accumulator
);

  logic               lane_clk;
  logic signed [17:0] coefficient_used;
  logic signed [17:0] operand;
  logic signed [35:0] product;
  logic signed [47:0] product_wide;

  sws_clock_gate u_gate (
    .clk    (clk),
    .enable (enable),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  // Zero the coefficient until the first swap
  assign coefficient_used = configured ? coefficient : 18'd0;
  assign product_wide = {{12{product[35]}}, product};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= 18'sd0;
      product <= 36'sd0;
      accumulator <= 48'd0;
    end else begin
      operand <= operand_in;
      product <= coefficient_used * operand;
      accumulator <= first ? product_wide : accumulator + product_wide;
    end
  end

endmodule
