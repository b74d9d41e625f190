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

  logic [31:0] loop_current;
  logic        loop_conduct;
  logic [31:0] start_next;
  logic        start_positive;

  // Run the segment from the kept state and from the leg's start state, and pick one late,
  // so that the first-segment select is not ahead of the adder in the loop
  sws_segloop_step u_loop_step (
    .current  (current),
    .conduct  (conduct),
    .increment(increment),
    .both_off (both_off),
    .next     (loop_current),
    .positive (loop_conduct)
  );

  sws_segloop_step u_start_step (
    .current  (start_current),
    .conduct  (start_conduct),
    .increment(increment),
    .both_off (both_off),
    .next     (start_next),
    .positive (start_positive)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 32'd0;
      conduct <= 1'b0;
    end else begin
      current <= first ? start_next : loop_current;
      conduct <= first ? start_positive : loop_conduct;
    end
  end

endmodule
