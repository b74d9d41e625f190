// Segment loop core
module sws_segloop_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first,
  input  logic [31:0] start_current,
  input  logic        start_conduct,
  input  logic [25:0] increment,
  input  logic        both_off,
  output logic [31:0] current,
  output logic        conduct
);

  logic [31:0] base;
  logic        base_conduct;
  logic        apply;
  logic [32:0] sum;
  logic        sum_positive;
  logic [31:0] sum_clamped;
  logic        base_positive;
  logic [31:0] base_clamped;
  logic [31:0] current_next;
  logic        conduct_next;

  // Take the leg state on its first segment
  assign base = first ? start_current : current;
  assign base_conduct = first ? start_conduct : conduct;

  // The non-conducting increment is zero only with both gates off
  assign apply = base_conduct | ~both_off;

  // Candidate with the increment
  assign sum = {base[31], base} + {{7{increment[25]}}, increment};
  assign sum_positive = ~sum[32] & (sum[31:0] != 32'd0);
  assign sum_clamped = ~sum_positive ? 32'd0 : sum[31] ? 32'h7FFF_FFFF : sum[31:0];

  // Candidate without it
  assign base_positive = ~base[31] & (base != 32'd0);
  assign base_clamped = base_positive ? base : 32'd0;

  // Select late
  assign current_next = apply ? sum_clamped : base_clamped;
  assign conduct_next = apply ? sum_positive : base_positive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 32'd0;
      conduct <= 1'b0;
    end else begin
      current <= current_next;
      conduct <= conduct_next;
    end
  end

endmodule
