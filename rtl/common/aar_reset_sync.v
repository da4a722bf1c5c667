// Reset synchronizer

module aar_reset_sync (
  input  wire clk,
  input  wire arst_n,
  output wire rst_n
);

  // Assert asynchronously, release on the second edge after arst_n rises.
  // These two flops are the only ones left off the scan chains.
  reg stage1;
  reg stage2;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2;

endmodule
