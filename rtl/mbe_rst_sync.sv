// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module mbe_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // In test mode the pin resets the flops directly, so scan controls reset
  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
