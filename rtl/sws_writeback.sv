// Writeback and voltage register
module sws_writeback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        cycle,

  // results of the pass
  input  logic [7:0][47:0]  accumulator,

  // read ports
  input  logic [4:0]        node_p,
  input  logic [4:0]        node_n,
  output logic [31:0]       voltage_p,
  output logic [31:0]       voltage_n,
  input  logic [4:0]        frame_index,
  output logic [31:0]       voltage_frame
);

  logic [23:0][31:0] voltage;
  logic [7:0][63:0]  shifted;
  logic [7:0][31:0]  rounded;
  logic [2:0]        pass_final;

  // Round and saturate the eight rows of a pass
  for (genvar l = 0; l < sws_pkg::LANES; l++) begin : g_round
    assign shifted[l] = sws_pkg::rnd(64'(signed'(accumulator[l])), 4);
    assign rounded[l] = sws_pkg::sat32(shifted[l]);
  end

  assign pass_final[0] = cycle == sws_pkg::PASS0_FINAL;
  assign pass_final[1] = cycle == sws_pkg::PASS1_FINAL;
  assign pass_final[2] = cycle == sws_pkg::PASS2_FINAL;

  // Write rows 8p to 8p + 7 at the end of pass p
  for (genvar p = 0; p < sws_pkg::PASSES; p++) begin : g_pass
    logic             pass_clk;
    logic [255:0]     rows;

    sws_clock_gate u_gate (
      .clk    (clk),
      .enable (pass_final[p]),
      .scan_en(scan_en),
      .gclk   (pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
      if (!rst_n) begin
        rows <= '0;
      end else begin
        rows <= rounded;
      end
    end

    assign voltage[8 * p +: 8] = rows;
  end

  // Node 0 and nodes above 24 read as ground
  assign voltage_p = ((node_p != 5'd0) & (node_p <= 5'd24)) ? voltage[node_p - 5'd1] : 32'd0;
  assign voltage_n = ((node_n != 5'd0) & (node_n <= 5'd24)) ? voltage[node_n - 5'd1] : 32'd0;
  assign voltage_frame = voltage[frame_index];

endmodule
