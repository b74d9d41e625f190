// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real PeriodNs = 7.5;
  localparam int UnknownCycles = 3;
  localparam int ResetCycles = 4;
  localparam int IdleCycles = 300;
  localparam int StepCycles = 220;
  localparam int FrameLength = 24;
  localparam int PrintLimit = 20;
  localparam logic [31:0] Marker = 32'h2000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic w_valid = 1'b0;
  logic [31:0] w_data = '0;
  logic w_ready;
  logic e_valid;
  logic e_last;
  logic [31:0] e_data;
  logic sts_err;
  logic [3:0] sts_code;
  logic [7:0] scan_out;

  sws_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .e_valid(e_valid),
    .e_last(e_last),
    .e_data(e_data),
    .sts_err(sts_err),
    .sts_code(sts_code),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(PeriodNs / 2) clk = ~clk;

  // checker state
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int cycle = 0;
  int checked = 0;
  int failures = 0;
  int frame_words = 0;
  int frame_lasts = 0;

  task automatic report_failure(input string what);
    string when;
    failures++;
    when = $sformatf("cycle %0d after the reset edge", cycle);
    if (in_reset) when = {when, " (rst_n low)"};
    if (failures <= PrintLimit) begin
      $display("FAIL: %s: %s (w_ready=%b e_valid=%b e_last=%b sts_err=%b sts_code=%b)",
               when, what, w_ready, e_valid, e_last, sts_err, sts_code);
    end
  endtask

  // Sample the control outputs in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(w_ready)) report_failure("w_ready is X or Z");
      if ($isunknown(e_valid)) report_failure("e_valid is X or Z");
      if ($isunknown(e_last)) report_failure("e_last is X or Z");
      if ($isunknown(sts_err)) report_failure("sts_err is X or Z");
      if ($isunknown(sts_code)) report_failure("sts_code is X or Z");
      if (in_reset && (w_ready !== 1'b0 || e_valid !== 1'b0 || e_last !== 1'b0 || sts_err !== 1'b0 || sts_code !== 4'd0)) begin
        report_failure("a control output is not low during reset");
      end
      if ($isunknown(e_data)) report_failure("e_data is X or Z");
      if (e_valid === 1'b1) frame_words++;
      if (e_last === 1'b1) frame_lasts++;
      cycle++;
    end
  end

  // Offer one word and wait until it is taken
  task automatic send(input logic [31:0] word);
    int waited = 0;
    w_valid <= 1'b1;
    w_data <= word;
    do begin
      @(posedge clk);
      waited++;
    end while (w_ready !== 1'b1 && waited < 1000);
    #0.5;
    if (waited >= 1000) report_failure("a word was never taken");
    w_valid <= 1'b0;
    w_data <= '0;
  endtask

  initial begin
    $timeformat(-12, 0, "", 0);
    $display("four_state: %0d cycles with rst_n high from power-up", UnknownCycles);
    repeat (UnknownCycles) @(posedge clk);

    // Assert reset asynchronously, between clock edges
    #(PeriodNs / 4);
    rst_n = 1'b0;
    #0.1;
    in_reset = 1'b1;
    checking = 1'b1;
    $display("four_state: rst_n asserted at %0t ps, held for %0d cycles", $realtime, ResetCycles);
    repeat (ResetCycles) @(posedge clk);

    // Release just after a rising edge
    #0.2;
    rst_n = 1'b1;
    $display("four_state: rst_n released at %0t ps, idle for %0d cycles", $realtime, IdleCycles);
    @(negedge clk);
    in_reset = 1'b0;
    repeat (IdleCycles) @(posedge clk);
    $display("four_state: %0d cycles checked, %0d failures so far", checked, failures);

    // Send one marker packet and follow its step
    #0.5;
    $display("four_state: sending a marker and 8 source words");
    send(Marker);
    for (int source = 0; source < 8; source++) send(32'd0);
    repeat (StepCycles) @(posedge clk);
    @(negedge clk);

    $display("four_state: %0d cycles checked, frame words %0d, last flags %0d", checked, frame_words, frame_lasts);
    if (frame_words != FrameLength || frame_lasts != 1) begin
      failures++;
      $display("FAIL: expected one frame of %0d words with one last flag", FrameLength);
    end
    if (failures == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(PeriodNs * 2000);
    $display("FOUR_STATE FAIL: watchdog");
    $finish;
  end

endmodule
