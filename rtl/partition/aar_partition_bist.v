// Partition memory test

module aar_partition_bist #(
  parameter ENTRIES = 4
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      test_enable,

  input  wire                      start,
  output reg                       busy,
  output reg                       done,
  output reg  [2*ENTRIES-1:0]      fail,

  output wire                      bist_mode,
  output reg                       bist_rd_en,
  output reg  [6:0]                bist_rd_addr,
  output reg                       bist_wr_en,
  output reg  [6:0]                bist_wr_addr,
  output wire [63:0]               bist_wr_data,
  output wire [63:0]               bist_wr_mask,
  input  wire [2*ENTRIES*64-1:0]   rd_data_all
);

  localparam MACROS = 2 * ENTRIES;

  // Run the clock only while testing, and through reset
  wire test_clk;

  aar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | done | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (test_clk)
  );

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. Each element walks the 128 words and then idles one step, so the
  // last write of an element lands before the next element reads that word.
  reg       running;
  reg [2:0] element;
  reg [7:0] step;

  wire       element_reads  = element != 3'd0;
  wire       element_writes = element != 3'd5;
  wire       read_value     = element == 3'd2 || element == 3'd4;
  wire       write_value    = element == 3'd1 || element == 3'd3;
  wire       descending     = element == 3'd3 || element == 3'd4;
  wire       walking        = running && !step[7];
  wire [6:0] address        = descending ? ~step[6:0] : step[6:0];

  always @(posedge test_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      step <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      step <= 8'd0;
    end else if (running) begin
      if (step[7]) begin
        step <= 8'd0;
        element <= element + 3'd1;
        if (element == 3'd5)
          running <= 1'b0;
      end else begin
        step <= step + 8'd1;
      end
    end
  end

  // Issue the read, then the write of the same word one cycle later
  reg       read_expected;
  reg       read_last;
  reg       write_pending;
  reg [6:0] write_address;
  reg       write_bit;
  reg       pending_bit;

  assign bist_mode    = busy;
  assign bist_wr_data = {64{write_bit}};
  assign bist_wr_mask = {64{1'b1}};

  always @(posedge test_clk) begin
    if (!rst_n) begin
      bist_rd_en <= 1'b0;
      write_pending <= 1'b0;
      bist_wr_en <= 1'b0;
    end else begin
      bist_rd_en <= walking && element_reads;
      write_pending <= walking && element_writes;
      bist_wr_en <= write_pending;
    end
  end

  always @(posedge test_clk) begin
    bist_rd_addr <= address;
    read_expected <= read_value;
    read_last <= element == 3'd5 && step == 8'd127;
    write_address <= address;
    pending_bit <= write_value;
    bist_wr_addr <= write_address;
    write_bit <= pending_bit;
  end

  // Compare every macro's word in the cycle after its read
  reg                compare_en;
  reg                compare_expected;
  reg                compare_last;
  reg [MACROS-1:0]   mismatch;
  integer            macro;

  always @(*) begin
    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      if (compare_expected)
        mismatch[macro] = ~&rd_data_all[64*macro +: 64];
      else
        mismatch[macro] = |rd_data_all[64*macro +: 64];
    end
  end

  always @(posedge test_clk) begin
    if (!rst_n) begin
      compare_en <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_en <= bist_rd_en;
      compare_last <= bist_rd_en && read_last;
    end
  end

  always @(posedge test_clk) begin
    compare_expected <= read_expected;
  end

  always @(posedge test_clk) begin
    if (!rst_n)
      fail <= {MACROS{1'b0}};
    else if (start)
      fail <= {MACROS{1'b0}};
    else if (compare_en)
      fail <= fail | mismatch;
  end

  // Report the end of the test
  always @(posedge test_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= compare_last;
      if (start)
        busy <= 1'b1;
      else if (compare_last)
        busy <= 1'b0;
    end
  end

endmodule
