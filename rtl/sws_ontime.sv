// On-time extractor
module sws_ontime (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,

  // edge from the receiver
  input  logic              edge_valid,
  input  logic [3:0]        edge_switch,
  input  logic              edge_level,
  input  logic [9:0]        edge_time,
  output logic              edge_take,
  output logic              edge_slot,
  output logic              edge_third,
  output logic              edge_early,

  // step snapshot
  output logic [15:0][10:0] ontime,
  output logic [15:0][1:0]  edge_count,
  output logic [15:0]       start_level
);

  logic [15:0][10:0] on_sum;
  logic [15:0]       level;
  logic [15:0]       level_start;
  logic [15:0][1:0]  count;
  logic [15:0][9:0]  last_time;

  logic [1:0]        count_selected;
  logic [9:0]        last_selected;
  logic              level_selected;
  logic [10:0]       sum_selected;
  logic [10:0]       remaining;
  logic [10:0]       sum_updated;

  logic [15:0][10:0] on_sum_next;
  logic [15:0]       level_next;
  logic [15:0][1:0]  count_next;

  logic              snapshot_clk;

  // Check the edge against its switch
  assign count_selected = count[edge_switch];
  assign last_selected = last_time[edge_switch];
  assign level_selected = level[edge_switch];
  assign sum_selected = on_sum[edge_switch];
  assign edge_third = edge_valid & (count_selected == 2'd2);
  assign edge_early = edge_valid & (count_selected == 2'd1) & (edge_time <= last_selected);
  assign edge_take = edge_valid & ~edge_third & ~edge_early;
  assign edge_slot = count_selected[0];

  // Move the on-time by the rest of the step at a level change
  assign remaining = 11'd1024 - {1'b0, edge_time};
  assign sum_updated = (edge_level == level_selected) ? sum_selected
                     : edge_level ? sum_selected + remaining
                     : sum_selected - remaining;

  for (genvar s = 0; s < sws_pkg::SWITCHES; s++) begin : g_switch
    logic        switch_clk;
    logic        hit;
    logic [10:0] sum_held;
    logic        level_held;
    logic        level_start_held;
    logic [1:0]  count_held;
    logic [9:0]  last_held;

    assign on_sum[s] = sum_held;
    assign level[s] = level_held;
    assign level_start[s] = level_start_held;
    assign count[s] = count_held;
    assign last_time[s] = last_held;
    assign hit = edge_take & (edge_switch == s);
    assign on_sum_next[s] = hit ? sum_updated : on_sum[s];
    assign level_next[s] = hit ? edge_level : level[s];
    assign count_next[s] = hit ? count[s] + 2'd1 : count[s];

    sws_clock_gate u_gate (
      .clk    (clk),
      .enable (hit | start),
      .scan_en(scan_en),
      .gclk   (switch_clk)
    );

    // Restart the switch at each marker from its last level
    always_ff @(posedge switch_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_held <= 11'd0;
        level_held <= 1'b0;
        level_start_held <= 1'b0;
        count_held <= 2'd0;
        last_held <= 10'd0;
      end else if (start) begin
        sum_held <= level_next[s] ? 11'd1024 : 11'd0;
        level_held <= level_next[s];
        level_start_held <= level_next[s];
        count_held <= 2'd0;
      end else begin
        sum_held <= sum_updated;
        level_held <= edge_level;
        count_held <= count_next[s];
        last_held <= edge_time;
      end
    end
  end

  // Keep the collected step for the front end
  sws_clock_gate u_snapshot_gate (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      ontime <= '0;
      edge_count <= '0;
      start_level <= '0;
    end else begin
      ontime <= on_sum_next;
      edge_count <= count_next;
      start_level <= level_start;
    end
  end

endmodule
