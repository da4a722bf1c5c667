// Resolve unit

module aar_resolve_unit #(
  parameter ENTRIES   = 4,
  parameter OPEN_LEAD = 12
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   start,
  input  wire [29:0]            clear_color,
  input  wire                   epoch,

  output wire                   rd_en,
  output wire [7:0]             rd_pixel,
  input  wire [ENTRIES*64-1:0]  rd_data,

  output wire                   clear_en,
  output reg  [7:0]             clear_pixel,

  input  wire                   px_credit,
  output reg                    px_valid,
  output reg  [29:0]            px_color,

  output reg                    open,
  output reg                    done
);

  localparam PAIRS       = ENTRIES * (ENTRIES - 1) / 2;
  localparam CREDITS     = 8;
  localparam QUEUE_DEPTH = 6;
  localparam integer OPEN_PIXEL = 256 - OPEN_LEAD;

  // Pass parameters
  reg [29:0] clear_next;
  reg        epoch_next;
  reg [2:0]  start_delay;
  reg        epoch_pass;
  reg [29:0] clear_pass;

  always @(posedge clk) begin
    if (start) begin
      clear_next <= clear_color;
      epoch_next <= epoch;
    end
  end

  // Move the pass parameters to their stages just ahead of the first pixel,
  // because the last pixels of the previous pass can still be in the pipeline.
  always @(posedge clk) begin
    if (!rst_n)
      start_delay <= 3'd0;
    else
      start_delay <= {start_delay[1:0], start};
  end

  always @(posedge clk) begin
    if (start_delay[0])
      epoch_pass <= epoch_next;
    if (start_delay[2])
      clear_pass <= clear_next;
  end

  // Read pass
  reg       reading;
  reg [7:0] pixel;
  reg [3:0] room;
  reg [3:0] credits;
  wire      send;

  wire issue = reading && room != 4'd0;

  assign rd_en    = issue;
  assign rd_pixel = pixel;

  always @(posedge clk) begin
    if (!rst_n)
      reading <= 1'b0;
    else if (start)
      reading <= 1'b1;
    else if (issue && pixel == 8'd255)
      reading <= 1'b0;
  end

  always @(posedge clk) begin
    if (start)
      pixel <= 8'd0;
    else if (issue)
      pixel <= pixel + 8'd1;
  end

  // Count room for pixels, gather credits plus the local queue
  always @(posedge clk) begin
    if (!rst_n)
      room <= CREDITS + QUEUE_DEPTH;
    else
      room <= room - {3'd0, issue} + {3'd0, px_credit};
  end

  always @(posedge clk) begin
    if (!rst_n)
      credits <= CREDITS;
    else
      credits <= credits - {3'd0, send} + {3'd0, px_credit};
  end

  // Clear each pixel in the cycle after its read, then capture its entries
  reg                  read_valid;
  reg                  capture_valid;
  reg [ENTRIES*24-1:0] capture_depth;
  reg [ENTRIES*6-1:0]  capture_coverage;
  reg [ENTRIES*30-1:0] capture_color;
  reg [ENTRIES-1:0]    capture_flag;
  reg [ENTRIES-1:0]    capture_epoch;
  integer              slot;

  assign clear_en = read_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      open <= 1'b0;
      done <= 1'b0;
    end else begin
      read_valid <= issue;
      capture_valid <= read_valid;
      open <= issue && pixel == OPEN_PIXEL[7:0];
      done <= issue && pixel == 8'd255;
    end
  end

  always @(posedge clk) begin
    clear_pixel <= pixel;
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      capture_depth[24*slot +: 24]   <= rd_data[64*slot+40 +: 24];
      capture_coverage[6*slot +: 6]  <= rd_data[64*slot+34 +: 6];
      capture_color[30*slot +: 30]   <= rd_data[64*slot+4 +: 30];
      capture_flag[slot]             <= rd_data[64*slot+3];
      capture_epoch[slot]            <= rd_data[64*slot+2];
    end
  end

  // Order entries by depth, lower slot first at equal depth
  function integer pair_index;
    input integer first;
    input integer second;
    pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  reg [PAIRS-1:0]       ahead;
  reg [ENTRIES*6-1:0]   held_coverage;
  reg [PAIRS-1:0]       order_ahead;
  reg [ENTRIES*6-1:0]   order_coverage;
  reg [ENTRIES*30-1:0]  order_color;
  reg                   order_valid;
  integer               first;
  integer               second;

  always @(*) begin
    for (first = 0; first < ENTRIES; first = first + 1) begin
      for (second = first + 1; second < ENTRIES; second = second + 1)
        ahead[pair_index(first, second)] = capture_depth[24*first +: 24] <= capture_depth[24*second +: 24];
      if (capture_flag[first] && capture_epoch[first] == epoch_pass)
        held_coverage[6*first +: 6] = capture_coverage[6*first +: 6];
      else
        held_coverage[6*first +: 6] = 6'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      order_valid <= 1'b0;
    else
      order_valid <= capture_valid;
  end

  always @(posedge clk) begin
    order_ahead <= ahead;
    order_coverage <= held_coverage;
    order_color <= capture_color;
  end

  // Sum the coverage in front of each entry. An entry is visible when it
  // fits in the coverage left, and at most one entry, the cut entry, fits in
  // part. With no cut entry the clear color fills what is left.
  reg [ENTRIES*9-1:0]  front;
  reg [ENTRIES*9-1:0]  through;
  reg [8:0]            total;
  reg [ENTRIES-1:0]    visible;
  reg [ENTRIES-1:0]    cut;
  wire [ENTRIES*45-1:0] product;
  integer              near;
  integer              far;

  always @(*) begin
    front = {ENTRIES*9{1'b0}};
    through = {ENTRIES*9{1'b0}};
    total = 9'd0;
    for (near = 0; near < ENTRIES; near = near + 1) begin
      through[9*near +: 9] = through[9*near +: 9] + {3'd0, order_coverage[6*near +: 6]};
      total = total + {3'd0, order_coverage[6*near +: 6]};
      for (far = near + 1; far < ENTRIES; far = far + 1) begin
        front[9*far +: 9] = front[9*far +: 9] + {3'd0, order_coverage[6*near +: 6] & {6{order_ahead[pair_index(near, far)]}}};
        through[9*far +: 9] = through[9*far +: 9] + {3'd0, order_coverage[6*near +: 6] & {6{order_ahead[pair_index(near, far)]}}};
        front[9*near +: 9] = front[9*near +: 9] + {3'd0, order_coverage[6*far +: 6] & {6{!order_ahead[pair_index(near, far)]}}};
        through[9*near +: 9] = through[9*near +: 9] + {3'd0, order_coverage[6*far +: 6] & {6{!order_ahead[pair_index(near, far)]}}};
      end
    end
    for (near = 0; near < ENTRIES; near = near + 1) begin
      visible[near] = through[9*near +: 9] <= 9'd32;
      cut[near] = front[9*near +: 9] < 9'd32 && !visible[near];
    end
  end

  // Multiply every entry by its own coverage, used when it is visible
  genvar source;
  genvar component;
  generate
    for (source = 0; source < ENTRIES; source = source + 1) begin : entry_weigh
      for (component = 0; component < 3; component = component + 1) begin : channel_weigh
        aar_resolve_weigh u_weigh (
          .weight  (order_coverage[6*source +: 6]),
          .color   (order_color[30*source+10*component +: 10]),
          .product (product[45*source+15*component +: 15])
        );
      end
    end
  endgenerate

  reg [ENTRIES-1:0]    sum_visible;
  reg [ENTRIES-1:0]    sum_cut;
  reg [ENTRIES*5-1:0]  sum_front;
  reg [5:0]            sum_total;
  reg [ENTRIES*45-1:0] sum_product;
  reg [ENTRIES*30-1:0] sum_color;
  reg                  sum_valid;
  integer              lane;

  always @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= order_valid;
  end

  always @(posedge clk) begin
    sum_visible <= visible;
    sum_cut <= cut;
    for (lane = 0; lane < ENTRIES; lane = lane + 1)
      sum_front[5*lane +: 5] <= front[9*lane +: 5];
    sum_total <= total < 9'd32 ? total[5:0] : 6'd32;
    sum_product <= product;
    sum_color <= order_color;
  end

  // Select the cut entry or the clear color with its weight, and add the
  // visible entries with the rounding constant
  reg [4:0]  partial_front;
  reg [29:0] partial_color;
  reg [44:0] visible_sum;
  reg [5:0]  select_weight;
  reg [29:0] select_color;
  reg [44:0] select_sum;
  reg        select_valid;
  integer    term;
  integer    channel;

  always @(*) begin
    partial_front = sum_total[4:0];
    partial_color = clear_pass & {30{!sum_total[5]}};
    for (term = 0; term < ENTRIES; term = term + 1) begin
      partial_front = partial_front | (sum_front[5*term +: 5] & {5{sum_cut[term]}});
      partial_color = partial_color | (sum_color[30*term +: 30] & {30{sum_cut[term]}});
    end
    for (channel = 0; channel < 3; channel = channel + 1) begin
      visible_sum[15*channel +: 15] = 15'd16;
      for (term = 0; term < ENTRIES; term = term + 1)
        visible_sum[15*channel +: 15] = visible_sum[15*channel +: 15] + (sum_product[45*term+15*channel +: 15] & {15{sum_visible[term]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= sum_valid;
  end

  always @(posedge clk) begin
    if (!sum_total[5] || sum_cut != {ENTRIES{1'b0}})
      select_weight <= 6'd32 - {1'b0, partial_front};
    else
      select_weight <= 6'd0;
    select_color <= partial_color;
    select_sum <= visible_sum;
  end

  // Weigh the partial color
  wire [44:0] partial_sum;
  reg  [44:0] blend_partial;
  reg  [44:0] blend_visible;
  reg         blend_valid;

  genvar factor;
  generate
    for (factor = 0; factor < 3; factor = factor + 1) begin : partial_weigh
      aar_resolve_weigh u_weigh (
        .weight  (select_weight),
        .color   (select_color[10*factor +: 10]),
        .product (partial_sum[15*factor +: 15])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      blend_valid <= 1'b0;
    else
      blend_valid <= select_valid;
  end

  always @(posedge clk) begin
    blend_partial <= partial_sum;
    blend_visible <= select_sum;
  end

  // Add the two sums and divide by 32
  wire [44:0] blend_sum;
  wire [29:0] result;

  genvar color_channel;
  generate
    for (color_channel = 0; color_channel < 3; color_channel = color_channel + 1) begin : blend_channel
      assign blend_sum[15*color_channel +: 15] = blend_partial[15*color_channel +: 15] + blend_visible[15*color_channel +: 15];
      assign result[10*color_channel +: 10] = blend_sum[15*color_channel+5 +: 10];
    end
  endgenerate

  // Queue pixels that find no gather credit
  reg [29:0] queue [0:QUEUE_DEPTH-1];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [2:0]  queue_count;

  wire queue_empty = queue_count == 3'd0;
  wire bypass      = queue_empty && credits != 4'd0;
  wire push        = blend_valid && !bypass;
  wire pop         = !queue_empty && credits != 4'd0;

  assign send = pop || (bypass && blend_valid);

  always @(posedge clk) begin
    if (push)
      queue[write_pointer] <= result;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer == QUEUE_DEPTH - 1 ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer == QUEUE_DEPTH - 1 ? 3'd0 : read_pointer + 3'd1;
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Send a pixel
  always @(posedge clk) begin
    if (!rst_n)
      px_valid <= 1'b0;
    else
      px_valid <= send;
  end

  always @(posedge clk) begin
    if (queue_empty)
      px_color <= result;
    else
      px_color <= queue[read_pointer];
  end

endmodule
