// Reset synchronizer with the test-mode select

module aar_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  // Synchronous reset fan-out: the synchronizer's output, or arst_n in test mode
  output wire rst_n,
  // The synchronizer's own flop, for the output ports that reset gates
  output wire sync_rst_n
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

  // In test mode the reset port drives the synchronous resets directly, so the
  // tester controls them in capture. The select is arst_n & (test_mode | stage2)
  // in one OA21 cell: while arst_n and stage2 are both high, a change of
  // test_mode cannot pulse the output low, as an AND-OR with an inverter could.
  OA21x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (stage2),
    .B  (arst_n),
    .Y  (rst_n)
  );

  assign sync_rst_n = stage2;

endmodule
