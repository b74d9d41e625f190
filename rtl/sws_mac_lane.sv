// Solver lane
module sws_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable_next,
  input  logic        first_next,
  input  logic [17:0] coefficient,
  input  logic [17:0] operand_in,
  output logic [39:0] accumulator
);

  logic               lane_clk;
  logic               enable;
  logic               first;
  logic signed [17:0] operand;
  logic signed [35:0] product;
  logic signed [39:0] product_wide;

  // Keep the lane's own copy of the step decodes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      first <= 1'b0;
    end else begin
      enable <= enable_next;
      first <= first_next;
    end
  end

  sws_clock_gate u_gate (
    .clk    (clk),
    .enable (enable),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  assign product_wide = 40'(product);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= 18'sd0;
      product <= 36'sd0;
      accumulator <= 40'd0;
    end else begin
      operand <= operand_in;
      product <= sws_pkg::multiply18(coefficient, operand);
      accumulator <= first ? product_wide : accumulator + product_wide;
    end
  end

endmodule
