// Tile RAM model, 256 x 128, single port

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // Fault hook for testbenches: with +macro_fault=TEXT, every instance whose
  // hierarchical name contains TEXT reads bit 5 of every word as 1. With
  // +macro_fault_kind=coupling as well, a write that raises bit 5 of word 96
  // sets bit 5 of word 32 instead, which only a descending March element sees.
  reg [127:0] stuck_ones;
  reg [8*256-1:0] instance_name;
  reg [8*128-1:0] fault_text;
  reg [8*16-1:0] fault_kind;
  reg faulty;
  reg coupled;
  integer name_length;
  integer text_length;
  integer shift;
  integer index;
  integer same;

  initial begin
    stuck_ones = 128'd0;
    coupled = 1'b0;
    faulty = 1'b0;
    fault_text = 0;
    if ($value$plusargs("macro_fault=%s", fault_text)) begin
      $sformat(instance_name, "%m");
      name_length = 0;
      text_length = 0;
      for (index = 0; index < 256; index = index + 1) begin
        if (instance_name[8*index +: 8] != 8'd0)
          name_length = index + 1;
        if (index < 128 && fault_text[8*index +: 8] != 8'd0)
          text_length = index + 1;
      end
      for (shift = 0; shift + text_length <= name_length; shift = shift + 1) begin
        same = 1;
        for (index = 0; index < text_length; index = index + 1)
          if (instance_name[8*(shift+index) +: 8] != fault_text[8*index +: 8])
            same = 0;
        if (same == 1 && text_length > 0)
          faulty = 1'b1;
      end

      // Pick the fault kind
      if (!$value$plusargs("macro_fault_kind=%s", fault_kind))
        fault_kind = "stuck";
      if (fault_kind != "stuck" && fault_kind != "coupling") begin
        $display("%m: unknown macro_fault_kind %0s", fault_kind);
        $finish;
      end
      if (faulty && fault_kind == "coupling") begin
        coupled = 1'b1;
        $display("%m: a rise of bit 5 in word 96 sets bit 5 in word 32");
      end else if (faulty) begin
        stuck_ones = 128'h20;
        $display("%m: bit 5 stuck at 1");
      end
    end
  end

  // Write or read, never both. The output is undefined after a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
        if (coupled && addr_in == 8'd96 && memory[96][5] === 1'b0 && wd_in[5])
          memory[32][5] <= 1'b1;
      end else begin
        rd_out <= memory[addr_in] | stuck_ones;
      end
    end
  end

endmodule
