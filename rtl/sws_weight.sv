// Weighting unit
module sws_weight (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        cycle,
  input  logic [3:0]        window,
  input  logic [2:0]        phase,
  input  logic              step_half,
  input  logic              active_half,

  // on-times of the step
  input  logic [15:0][10:0] ontime,

  // memories
  output logic              par_request,
  output logic [7:0]        par_address,
  input  logic [63:0]       par_word,
  output logic              hst_request,
  output logic [7:0]        hst_address,
  input  logic [31:0]       hst_word,
  output logic              vec_request,
  output logic [7:0]        vec_address,

  // branch term, one cycle ahead of its term register
  output logic              term_valid,
  output logic [31:0]       term_value,
  output logic [4:0]        term_p,
  output logic [4:0]        term_n
);

  logic               weight_clk;
  logic               weight_running;
  logic               reading;
  logic [4:0]         branch;
  logic [4:0]         branch_done;
  logic [5:0]         valid;

  logic [1:0]         branch_type;
  logic [3:0]         branch_switch;
  logic signed [31:0] history;
  logic [31:0]        history_negated;
  logic [31:0]        off_value;
  logic signed [32:0] difference;
  logic [10:0]        on_fraction;

  logic [31:0]        off_value_1;
  logic signed [32:0] difference_1;
  logic [10:0]        on_fraction_1;
  logic [4:0]         p_1;
  logic [4:0]         n_1;
  logic signed [31:0] off_value_2;
  logic signed [39:0] blend_low;
  logic signed [38:0] blend_high;
  logic [4:0]         p_2;
  logic [4:0]         n_2;
  logic signed [31:0] off_value_3;
  logic signed [43:0] blend;
  logic [4:0]         p_3;
  logic [4:0]         n_3;
  logic               round_up;
  logic signed [34:0] sum;

  // Read branch 4w + i in cycle 5w + 1 + i
  assign reading = (window <= 4'd7) & (phase != 3'd4);
  assign branch = {window[2:0], phase[1:0]};
  assign par_request = reading;
  assign par_address = {active_half, 2'b00, branch};
  assign hst_request = reading;
  assign hst_address = {step_half, 2'b00, branch};

  // Follow each read through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], reading};
    end
  end

  assign weight_running = (cycle >= 8'd1) & (cycle <= 8'd44);

  sws_clock_gate u_gate (
    .clk    (clk),
    .enable (weight_running),
    .scan_en(scan_en),
    .gclk   (weight_clk)
  );

  // Form J_off and J_on - J_off from the record and the history
  assign branch_type = par_word[1:0];
  assign branch_switch = par_word[7:4];
  assign history = hst_word;
  assign history_negated = (history == 32'sh8000_0000) ? 32'h7FFF_FFFF : 32'(-history);
  assign off_value = (branch_type == 2'd0) ? 32'd0 : (branch_type == 2'd1) ? history : history_negated;
  assign on_fraction = (branch_type == 2'd3) ? ontime[branch_switch] : 11'd0;

  // J_on - J_off is 2h for a negated history, except at the most negative h
  assign difference = (history == 32'sh8000_0000) ? 33'sh1_0000_0001 : {history, 1'b0};

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      off_value_1 <= 32'd0;
      difference_1 <= 33'sd0;
      on_fraction_1 <= 11'd0;
      p_1 <= 5'd0;
      n_1 <= 5'd0;
      off_value_2 <= 32'd0;
      blend_low <= 40'sd0;
      blend_high <= 39'sd0;
      p_2 <= 5'd0;
      n_2 <= 5'd0;
      off_value_3 <= 32'd0;
      blend <= 44'sd0;
      p_3 <= 5'd0;
      n_3 <= 5'd0;
    end else begin
      off_value_1 <= off_value;
      difference_1 <= difference;
      on_fraction_1 <= on_fraction;
      p_1 <= par_word[12:8];
      n_1 <= par_word[20:16];

      // Blend by the on-time, as two partial products and their sum
      off_value_2 <= off_value_1;
      blend_low <= difference_1 * signed'({1'b0, on_fraction_1[5:0]});
      blend_high <= difference_1 * signed'({1'b0, on_fraction_1[10:6]});
      p_2 <= p_1;
      n_2 <= n_1;

      off_value_3 <= off_value_2;
      blend <= 44'(blend_low) + (44'(blend_high) <<< 6);
      p_3 <= p_2;
      n_3 <= n_2;
    end
  end

  // Round the blend by a carry into the final add
  assign round_up = blend[9] & (~blend[43] | (blend[8:0] != 9'd0));
  assign sum = 35'(off_value_3) + 35'(signed'(blend[43:10])) + 35'(round_up);

  // Hand J to the term register in cycle a + 5
  assign term_valid = valid[4];
  assign term_value = sws_pkg::sat35to32(sum);
  assign term_p = p_3;
  assign term_n = n_3;

  // Write J from the term register in cycle a + 6, in phase i + 1 of the next window
  assign branch_done = {window[2:0] - 3'd1, 2'(phase - 3'd1)};
  assign vec_request = valid[5];
  assign vec_address = {step_half, 2'b00, branch_done};

endmodule
