// Segment loop step
module sws_segloop_step (
  input  logic [31:0] current,
  input  logic        conduct,
  input  logic [25:0] increment,
  input  logic        both_off,
  output logic [31:0] next,
  output logic        positive
);

  logic        apply;
  logic [32:0] sum;
  logic        sum_positive;
  logic [31:0] sum_clamped;
  logic        base_positive;
  logic [31:0] base_clamped;

  // The non-conducting increment is zero only with both gates off
  assign apply = conduct | ~both_off;

  // Candidate with the increment
  assign sum = {current[31], current} + {{7{increment[25]}}, increment};
  assign sum_positive = ~sum[32] & (sum[31:0] != 32'd0);
  assign sum_clamped = ~sum_positive ? 32'd0 : sum[31] ? 32'h7FFF_FFFF : sum[31:0];

  // Candidate without it
  assign base_positive = ~current[31] & (current != 32'd0);
  assign base_clamped = base_positive ? current : 32'd0;

  // Select late
  assign next = apply ? sum_clamped : base_clamped;
  assign positive = apply ? sum_positive : base_positive;

endmodule
