// Injection assembly
module sws_inject (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [7:0]        cycle,
  input  logic              active_half,

  // branch term from the weighting unit
  input  logic              branch_valid,
  input  logic [31:0]       branch_value,
  input  logic [23:0]       branch_p,
  input  logic [23:0]       branch_n,

  // leg currents and sources
  input  logic [7:0][31:0]  leg_current,
  input  logic [7:0][31:0]  source_value,
  input  logic [7:0]        source_valid,

  // node words
  output logic              par_request,
  output logic [7:0]        par_address,
  input  logic [63:0]       par_word,

  // operand of the solve
  output logic [17:0]       operand
);

  logic [23:0][31:0]  node_sum;
  logic               term_clk;
  logic               operand_clk;

  logic               reading;
  logic [6:0]         node_word;
  logic               leg_load;
  logic               source_load;
  logic [2:0]         index;
  logic [1:0]         leg_slot;
  logic [9:0]         leg_nodes;
  logic [31:0]        source_term;

  logic               term_pending;
  logic [31:0]        term_value;
  logic [23:0]        term_p;
  logic [23:0]        term_n;
  logic               loading;
  logic [4:0]         load_p;
  logic [4:0]         load_n;

  logic [31:0]        value;
  logic [23:0]        select_p;
  logic [23:0]        select_n;
  logic [31:0]        sum_p;
  logic [31:0]        sum_n;
  logic [31:0]        less_p;
  logic [31:0]        more_n;

  logic               operand_running;
  logic [4:0]         column;
  logic [31:0]        column_sum;
  logic signed [63:0] column_rounded;

  // Read the node word two cycles ahead of each term
  assign reading = (cycle >= sws_pkg::LEG_NODE_READ) & (cycle <= sws_pkg::NODE_READ_LAST);
  assign node_word = (cycle < 8'd48) ? sws_pkg::LEG_NODE_WORD : (cycle < sws_pkg::SOURCE_NODE_READ) ? sws_pkg::LEG_NODE_WORD + 7'd1 : sws_pkg::SOURCE_NODE_WORD;
  assign par_request = reading;
  assign par_address = {active_half, node_word};

  // Load leg k in cycle 46 + k and source k in cycle 54 + k
  assign leg_load = (cycle >= sws_pkg::LEG_TERM_LOAD) & (cycle < sws_pkg::SOURCE_TERM_LOAD);
  assign source_load = (cycle >= sws_pkg::SOURCE_TERM_LOAD) & (cycle <= sws_pkg::TERM_LOAD_LAST);
  assign index = cycle[2:0] + 3'd2;
  assign leg_slot = index[1:0];
  assign leg_nodes = par_word[10 * leg_slot +: 10];
  assign source_term = source_valid[index] ? source_value[index] : 32'd0;

  sws_clock_gate u_term_gate (
    .clk    (clk),
    .enable (loading | term_pending),
    .scan_en(scan_en),
    .gclk   (term_clk)
  );

  // Keep the nodes one-hot, and none when p = n or between terms
  assign loading = leg_load | source_load;
  assign load_p = leg_load ? leg_nodes[4:0] : 5'd0;
  assign load_n = leg_load ? leg_nodes[9:5] : par_word[5 * index +: 5];

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_pending <= 1'b0;
      term_value <= 32'd0;
      term_p <= 24'd0;
      term_n <= 24'd0;
    end else begin
      term_pending <= loading;
      term_value <= leg_load ? leg_current[index] : source_term;
      term_p <= (loading & (load_p != load_n)) ? sws_pkg::node_select(load_p) : 24'd0;
      term_n <= (loading & (load_p != load_n)) ? sws_pkg::node_select(load_n) : 24'd0;
    end
  end

  // Apply one term a cycle
  assign value = branch_valid ? branch_value : term_value;
  assign select_p = branch_valid ? branch_p : term_p;
  assign select_n = branch_valid ? branch_n : term_n;

  always_comb begin
    sum_p = 32'd0;
    sum_n = 32'd0;
    for (int j = 0; j < sws_pkg::NODES; j++) begin
      sum_p = sum_p | ({32{select_p[j]}} & node_sum[j]);
      sum_n = sum_n | ({32{select_n[j]}} & node_sum[j]);
    end
  end

  assign less_p = sws_pkg::sat32(64'(signed'(sum_p)) - 64'(signed'(value)));
  assign more_n = sws_pkg::sat32(64'(signed'(sum_n)) + 64'(signed'(value)));

  for (genvar j = 0; j < sws_pkg::NODES; j++) begin : g_node
    logic        node_clk;
    logic        hit_p;
    logic        hit_n;
    logic [31:0] sum_held;

    assign hit_p = select_p[j];
    assign hit_n = select_n[j];

    sws_clock_gate u_gate (
      .clk    (clk),
      .enable (start | hit_p | hit_n),
      .scan_en(scan_en),
      .gclk   (node_clk)
    );

    always_ff @(posedge node_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_held <= 32'd0;
      end else if (start) begin
        sum_held <= 32'd0;
      end else begin
        sum_held <= hit_p ? less_p : more_n;
      end
    end

    assign node_sum[j] = sum_held;
  end

  // Round the operand of column j in cycle 63 + 24p + j
  assign operand_running = (cycle >= sws_pkg::OPERAND_FIRST) & (cycle <= sws_pkg::OPERAND_LAST);
  assign column_sum = node_sum[column];
  assign column_rounded = sws_pkg::rnd(64'(signed'(column_sum)), 10);

  sws_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (operand_running),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 5'd0;
      operand <= 18'd0;
    end else begin
      column <= (column == 5'd23) ? 5'd0 : column + 5'd1;
      operand <= sws_pkg::sat18(column_rounded);
    end
  end

endmodule
