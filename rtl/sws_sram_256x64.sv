// SRAM wrapper, 256 words of 64 bits
module sws_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        capture_enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] data,
  input  logic [63:0] mask,
  output logic [63:0] word
);

  logic        enable;
  logic        read_done;
  logic        capture_clk;
  logic [63:0] dout;

  // Keep the macro disabled during scan shift
  assign enable = request & ~scan_en;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (data),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Capture the read data next to the pins, unless capture is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= enable & ~write & capture_enable;
    end
  end

  sws_clock_gate u_capture_gate (
    .clk    (clk),
    .enable (read_done),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= dout;
    end
  end

endmodule
