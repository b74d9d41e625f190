// Segment loop
module sws_segloop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        cycle,
  input  logic [3:0]        window,
  input  logic [2:0]        phase,
  input  logic              step_half,
  input  logic              active_half,

  // snapshot of the collected step
  input  logic [15:0][1:0]  edge_count,
  input  logic [15:0]       start_level,

  // memories
  output logic              ts_request,
  output logic [7:0]        ts_address,
  input  logic [15:0]       ts_word,
  output logic              par_request,
  output logic [7:0]        par_address,
  input  logic [63:0]       par_word,

  // final leg currents
  output logic [7:0][31:0]  leg_current
);

  logic               front_clk;
  logic               core_clk;
  logic               front_running;
  logic               reading;
  logic               core_running;
  logic [2:0]         leg;
  logic [2:0]         leg_done;

  // edges and step state of the leg
  logic [3:0]         slot_clk;
  logic [3:0][10:0]   edge_slot;
  logic [10:0]        edge_a0;
  logic [10:0]        edge_a1;
  logic [10:0]        edge_b0;
  logic [10:0]        edge_b1;
  logic [1:0]         count_a;
  logic [1:0]         count_b;
  logic               level_a;
  logic               level_b;

  // sort
  logic [10:0]        time_a0;
  logic [10:0]        time_a1;
  logic [10:0]        time_b0;
  logic [10:0]        time_b1;
  logic               new_a0;
  logic               new_a1;
  logic               new_b0;
  logic               new_b1;
  logic               a0_before_b0;
  logic               a0_before_b1;
  logic               a1_before_b0;
  logic               a1_before_b1;
  logic [1:0]         rank_a0;
  logic [1:0]         rank_a1;
  logic [1:0]         rank_b0;
  logic [1:0]         rank_b1;
  logic [4:0][10:0]   boundary;
  logic [4:0][10:0]   duration_sorted;
  logic [4:1]         gate_a_sorted;
  logic [4:1]         gate_b_sorted;

  // segment pipeline
  logic               slope_clk;
  logic [4:0][10:0]   duration;
  logic [4:1]         gate_a;
  logic [4:1]         gate_b;
  logic [20:0]        slope_hi;
  logic [20:0]        slope_lo;
  logic [20:0]        slope_off;
  logic signed [20:0] slope;
  logic               slope_off_only;
  logic signed [31:0] product;
  logic signed [32:0] product_biased;
  logic               product_off_only;
  logic [25:0]        increment;
  logic               increment_off_only;
  logic               first;
  logic [31:0]        start_current;
  logic               start_conduct;
  logic [31:0]        core_current;
  logic               core_conduct;
  logic [7:0]         leg_conduct;

  // Run while the front-end windows count
  assign front_running = window <= 4'd9;
  assign reading = window <= 4'd7;
  assign leg = window[2:0] - 3'd1;
  assign leg_done = window[2:0] - 3'd2;

  sws_clock_gate u_front_gate (
    .clk    (clk),
    .enable (front_running),
    .scan_en(scan_en),
    .gclk   (front_clk)
  );

  // Read the edge slots and the slopes of leg w
  assign ts_request = reading & (phase != 3'd4);
  assign ts_address = {step_half, 2'b00, window[2:0], phase[1:0]};
  assign par_request = reading & (phase == 3'd4);
  assign par_address = {active_half, sws_pkg::LEG_SLOPE_WORD + {4'd0, window[2:0]}};

  // Collect the captured edges, slot k in phase k + 2
  for (genvar k = 0; k < 4; k++) begin : g_slot
    sws_clock_gate u_gate (
      .clk    (clk),
      .enable (front_running & (phase == 3'((k + 2) % 5))),
      .scan_en(scan_en),
      .gclk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        edge_slot[k] <= 11'd0;
      end else begin
        edge_slot[k] <= ts_word[10:0];
      end
    end
  end

  assign edge_a0 = edge_slot[0];
  assign edge_a1 = edge_slot[1];
  assign edge_b0 = edge_slot[2];
  assign edge_b1 = edge_slot[3];

  // Take the counts and start levels of leg w with its last slot
  always_ff @(posedge slot_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      count_a <= 2'd0;
      count_b <= 2'd0;
      level_a <= 1'b0;
      level_b <= 1'b0;
    end else begin
      count_a <= edge_count[{leg, 1'b0}];
      count_b <= edge_count[{leg, 1'b1}];
      level_a <= start_level[{leg, 1'b0}];
      level_b <= start_level[{leg, 1'b1}];
    end
  end

  // Pad missing edges with the end of the step
  assign new_a0 = (count_a != 2'd0) ? edge_a0[10] : level_a;
  assign new_a1 = (count_a == 2'd2) ? edge_a1[10] : new_a0;
  assign new_b0 = (count_b != 2'd0) ? edge_b0[10] : level_b;
  assign new_b1 = (count_b == 2'd2) ? edge_b1[10] : new_b0;
  assign time_a0 = (count_a != 2'd0) ? {1'b0, edge_a0[9:0]} : 11'd1024;
  assign time_a1 = (count_a == 2'd2) ? {1'b0, edge_a1[9:0]} : 11'd1024;
  assign time_b0 = (count_b != 2'd0) ? {1'b0, edge_b0[9:0]} : 11'd1024;
  assign time_b1 = (count_b == 2'd2) ? {1'b0, edge_b1[9:0]} : 11'd1024;

  // Merge by time, switch a first on a tie
  assign a0_before_b0 = time_a0 <= time_b0;
  assign a0_before_b1 = time_a0 <= time_b1;
  assign a1_before_b0 = time_a1 <= time_b0;
  assign a1_before_b1 = time_a1 <= time_b1;
  assign rank_a0 = {1'b0, ~a0_before_b0} + {1'b0, ~a0_before_b1};
  assign rank_a1 = 2'd1 + {1'b0, ~a1_before_b0} + {1'b0, ~a1_before_b1};
  assign rank_b0 = {1'b0, a0_before_b0} + {1'b0, a1_before_b0};
  assign rank_b1 = 2'd1 + {1'b0, a0_before_b1} + {1'b0, a1_before_b1};

  assign boundary[0] = 11'd0;
  for (genvar k = 1; k < 5; k++) begin : g_boundary
    assign boundary[k] = ({11{rank_a0 == 2'(k - 1)}} & time_a0)
                       | ({11{rank_a1 == 2'(k - 1)}} & time_a1)
                       | ({11{rank_b0 == 2'(k - 1)}} & time_b0)
                       | ({11{rank_b1 == 2'(k - 1)}} & time_b1);
    assign gate_a_sorted[k] = ({1'b0, rank_a1} < 3'(k)) ? new_a1 : ({1'b0, rank_a0} < 3'(k)) ? new_a0 : level_a;
    assign gate_b_sorted[k] = ({1'b0, rank_b1} < 3'(k)) ? new_b1 : ({1'b0, rank_b0} < 3'(k)) ? new_b0 : level_b;
  end

  for (genvar k = 0; k < 4; k++) begin : g_duration
    assign duration_sorted[k] = boundary[k + 1] - boundary[k];
  end
  assign duration_sorted[4] = 11'd1024 - boundary[4];

  // Keep the slopes of the leg
  sws_clock_gate u_slope_gate (
    .clk    (clk),
    .enable (front_running & (phase == 3'd1)),
    .scan_en(scan_en),
    .gclk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_hi <= 21'd0;
      slope_lo <= 21'd0;
      slope_off <= 21'd0;
    end else begin
      slope_hi <= par_word[20:0];
      slope_lo <= par_word[41:21];
      slope_off <= par_word[62:42];
    end
  end

  // Load a sorted leg, else shift to the next segment
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      duration <= '0;
      gate_a <= '0;
      gate_b <= '0;
      slope <= 21'sd0;
      slope_off_only <= 1'b0;
    end else if (phase == 3'd1) begin
      duration <= duration_sorted;
      gate_a <= gate_a_sorted;
      gate_b <= gate_b_sorted;
      slope <= level_a ? par_word[20:0] : level_b ? par_word[41:21] : par_word[62:42];
      slope_off_only <= ~level_a & ~level_b;
    end else begin
      duration <= {11'd0, duration[4:1]};
      gate_a <= {1'b0, gate_a[4:2]};
      gate_b <= {1'b0, gate_b[4:2]};
      slope <= gate_a[1] ? slope_hi : gate_b[1] ? slope_lo : slope_off;
      slope_off_only <= ~gate_a[1] & ~gate_b[1];
    end
  end

  // Multiply and round one segment a cycle
  assign product_biased = 33'(product) + (product[31] ? 33'sd31 : 33'sd32);

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 32'sd0;
      product_off_only <= 1'b0;
      increment <= 26'd0;
      increment_off_only <= 1'b0;
    end else begin
      product <= slope * signed'({1'b0, duration[0]});
      product_off_only <= slope_off_only;
      increment <= product_biased[31:6];
      increment_off_only <= product_off_only;
    end
  end

  // Stage the stored state of the next leg
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      start_current <= 32'd0;
      start_conduct <= 1'b0;
    end else begin
      first <= (phase == 3'd3) & (window >= 4'd1) & (window <= 4'd8);
      start_current <= leg_current[leg];
      start_conduct <= leg_conduct[leg];
    end
  end

  // Run the segments of every leg back to back
  assign core_running = (cycle >= sws_pkg::SEGMENT_FIRST) & (cycle <= sws_pkg::SEGMENT_LAST);

  sws_clock_gate u_core_gate (
    .clk    (clk),
    .enable (core_running),
    .scan_en(scan_en),
    .gclk   (core_clk)
  );

  sws_segloop_core u_core (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .first        (first),
    .start_current(start_current),
    .start_conduct(start_conduct),
    .increment    (increment),
    .both_off     (increment_off_only),
    .current      (core_current),
    .conduct      (core_conduct)
  );

  // Keep each leg's state for the next step
  for (genvar k = 0; k < sws_pkg::LEGS; k++) begin : g_leg
    logic        leg_clk;
    logic        store;
    logic [31:0] current_held;
    logic        conduct_held;

    assign store = (phase == 3'd4) & (window >= 4'd2) & (window <= 4'd9) & (leg_done == k);

    sws_clock_gate u_gate (
      .clk    (clk),
      .enable (store),
      .scan_en(scan_en),
      .gclk   (leg_clk)
    );

    always_ff @(posedge leg_clk or negedge rst_n) begin
      if (!rst_n) begin
        current_held <= 32'd0;
        conduct_held <= 1'b0;
      end else begin
        current_held <= core_current;
        conduct_held <= core_conduct;
      end
    end

    assign leg_current[k] = current_held;
    assign leg_conduct[k] = conduct_held;
  end

endmodule
