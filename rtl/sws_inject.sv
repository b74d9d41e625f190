// Injection assembly
module sws_inject (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [7:0]        cycle,
  input  logic              active_half,

  // branch term from the weighting unit, one cycle ahead
  input  logic              branch_valid,
  input  logic [31:0]       branch_value,
  input  logic [4:0]        branch_p,
  input  logic [4:0]        branch_n,

  // leg currents and sources
  input  logic [7:0][31:0]  leg_current,
  input  logic [7:0][31:0]  source_value,
  input  logic [7:0]        source_valid,

  // node words
  output logic              par_request,
  output logic [7:0]        par_address,
  input  logic [63:0]       par_word,

  // term value, J of a branch term
  output logic [31:0]       term_value,

  // operand of the solve
  output logic [17:0]       operand
);

  logic [23:0][31:0]  node_sum;
  logic               operand_clk;
  logic               clearing;

  logic [6:0]         node_word;
  logic [15:0]        term_select;
  logic [9:0]         leg_nodes;
  logic [4:0]         source_node;
  logic [31:0]        leg_source_value;

  logic [31:0]        load_value;
  logic [4:0]         load_p;
  logic [4:0]         load_n;
  logic               crossing;
  logic               column_first;
  logic               column_next;
  logic [23:0]        select_p;
  logic [23:0]        select_n;

  logic [31:0]        sum_p;
  logic [31:0]        sum_n;
  logic [31:0]        less_p;
  logic [31:0]        more_n;

  logic               operand_running;
  logic signed [32:0] column_biased;

  // Read the node word two cycles ahead of each term, decoded a cycle earlier
  assign node_word = (cycle < sws_pkg::LEG_NODE_READ + 8'd3) ? sws_pkg::LEG_NODE_WORD
                   : (cycle < sws_pkg::SOURCE_NODE_READ - 8'd1) ? sws_pkg::LEG_NODE_WORD + 7'd1
                   : sws_pkg::SOURCE_NODE_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_request <= 1'b0;
      par_address <= 8'd0;
    end else begin
      par_request <= (cycle >= sws_pkg::LEG_NODE_READ - 8'd1) & (cycle < sws_pkg::NODE_READ_LAST);
      par_address <= {active_half, node_word};
    end
  end

  // Load leg k in cycle 46 + k and source k in cycle 54 + k, one select bit each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_select <= 16'd0;
    end else begin
      term_select <= {term_select[14:0], cycle == sws_pkg::LEG_TERM_LOAD - 8'd1};
    end
  end

  always_comb begin
    leg_nodes = 10'd0;
    source_node = 5'd0;
    leg_source_value = 32'd0;
    for (int k = 0; k < sws_pkg::LEGS; k++) begin
      leg_nodes = leg_nodes | ({10{term_select[k]}} & par_word[10 * (k % 4) +: 10]);
      leg_source_value = leg_source_value | ({32{term_select[k]}} & leg_current[k]);
    end
    for (int k = 0; k < sws_pkg::SOURCES; k++) begin
      source_node = source_node | ({5{term_select[8 + k]}} & par_word[5 * k +: 5]);
      leg_source_value = leg_source_value | ({32{term_select[8 + k] & source_valid[k]}} & source_value[k]);
    end
  end

  // Merge the branch, leg and source terms, none between terms
  assign load_value = branch_valid ? branch_value : leg_source_value;
  assign load_p = branch_valid ? branch_p : leg_nodes[4:0];
  assign load_n = branch_valid ? branch_n : leg_nodes[9:5] | source_node;
  assign crossing = load_p != load_n;

  // Select column j for the operand in cycle 63 + 24p + j
  assign column_first = cycle == sws_pkg::OPERAND_FIRST - 8'd1;
  assign column_next = (cycle >= sws_pkg::OPERAND_FIRST) & (cycle < sws_pkg::OPERAND_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_value <= 32'd0;
      select_p <= 24'd0;
      select_n <= 24'd0;
      clearing <= 1'b0;
    end else begin
      term_value <= load_value;
      if (column_first) begin
        select_p <= 24'd1;
      end else if (column_next) begin
        select_p <= {select_p[22:0], select_p[23]};
      end else begin
        select_p <= crossing ? sws_pkg::node_select(load_p) : 24'd0;
      end
      select_n <= crossing ? sws_pkg::node_select(load_n) : 24'd0;
      clearing <= start;
    end
  end

  // Read the two nodes of the term
  always_comb begin
    sum_p = 32'd0;
    sum_n = 32'd0;
    for (int j = 0; j < sws_pkg::NODES; j++) begin
      sum_p = sum_p | ({32{select_p[j]}} & node_sum[j]);
      sum_n = sum_n | ({32{select_n[j]}} & node_sum[j]);
    end
  end

  assign less_p = sws_pkg::sat33to32(33'(signed'(sum_p)) - 33'(signed'(term_value)));
  assign more_n = sws_pkg::sat33to32(33'(signed'(sum_n)) + 33'(signed'(term_value)));

  // Clear every node in cycle 1 and apply one term a cycle. The clear and the
  // operand reads write more_n and less_p of a zero term, that is zero and the
  // node itself.
  for (genvar j = 0; j < sws_pkg::NODES; j++) begin : g_node
    logic        node_clk;
    logic [31:0] sum_held;

    sws_clock_gate u_gate (
      .clk    (clk),
      .enable (clearing | select_p[j] | select_n[j]),
      .scan_en(scan_en),
      .gclk   (node_clk)
    );

    always_ff @(posedge node_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_held <= 32'd0;
      end else begin
        sum_held <= select_p[j] ? less_p : more_n;
      end
    end

    assign node_sum[j] = sum_held;
  end

  // Round the operand of the selected column
  assign operand_running = (cycle >= sws_pkg::OPERAND_FIRST) & (cycle <= sws_pkg::OPERAND_LAST);
  assign column_biased = 33'(signed'(sum_p)) + (sum_p[31] ? 33'sd511 : 33'sd512);

  sws_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (operand_running),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= 18'd0;
    end else begin
      operand <= sws_pkg::sat23to18(column_biased[32:10]);
    end
  end

  // The clear and the operand reads need a zero term
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(clearing && (select_p != 24'd0 || select_n != 24'd0 || term_value != 32'd0)));
      assert (!(operand_running && (select_n != 24'd0 || term_value != 32'd0)));
    end
  end

endmodule
