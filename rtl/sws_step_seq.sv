// Step sequencer
module sws_step_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       commit_pending,
  output logic [7:0] cycle,
  output logic [3:0] window,
  output logic [2:0] phase,
  output logic       collect_half,
  output logic       active_half,
  output logic       configured,
  output logic       first_step,
  output logic       swap
);

  logic count_clk;
  logic counting;
  logic window_running;

  // Swap the halves at the marker after a commit
  assign swap = start & commit_pending;

  // Count the cycles of the step, 200 is idle
  assign counting = start | (cycle != sws_pkg::IDLE);

  sws_clock_gate u_count_gate (
    .clk    (clk),
    .enable (counting),
    .scan_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= sws_pkg::IDLE;
    end else if (start) begin
      cycle <= 8'd1;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  // Count front-end windows of five cycles from cycle 1
  assign window_running = window != 4'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 4'd10;
      phase <= 3'd0;
    end else if (start) begin
      window <= 4'd0;
      phase <= 3'd0;
    end else if (window_running) begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      window <= (phase == 3'd4) ? window + 4'd1 : window;
    end
  end

  // Keep the bank selects and the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_half <= 1'b0;
      active_half <= 1'b0;
      configured <= 1'b0;
      first_step <= 1'b1;
    end else begin
      if (start) begin
        collect_half <= ~collect_half;
      end
      if (swap) begin
        active_half <= ~active_half;
        configured <= 1'b1;
      end
      if (cycle == sws_pkg::LAST_CYCLE) begin
        first_step <= 1'b0;
      end
    end
  end

  // A marker is taken only once the previous step is over
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && cycle != sws_pkg::IDLE));
    end
  end

endmodule
