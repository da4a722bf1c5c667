// Register ring unit testbench

`timescale 1ps/1ps

module aar_ring_tb;

  localparam CLK_PS        = 1000;
  localparam CORE_RESET_PS = 40100;
  localparam RELOAD_MAX    = 46;

  // Clocks
  // The ring period is a little off 10 ns so that its edges sweep every
  // phase of the core clock during the run.
  int  ring_half_ps = 5003;
  int  ring_period_ps;
  reg  clk = 1'b0;
  reg  ring_clk = 1'b0;

  always #(CLK_PS / 2) clk = ~clk;
  always #(ring_half_ps) ring_clk = ~ring_clk;

  // Stimulus and outputs
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  reg         bist_done = 1'b0;
  reg  [33:0] bist_fail = 34'd0;
  wire        core_rst_n;
  wire        core_sync_rst_n;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [29:0] cfg_clear_color;
  wire [15:0] cfg_tolerance;
  wire        cfg_update;
  wire        bist_request;

  aar_reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  aar_ring dut (
    .ring_clk        (ring_clk),
    .ring_arst_n     (ring_rst_n),
    .test_mode       (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .test_enable     (1'b0),
    .cfg_clear_color (cfg_clear_color),
    .cfg_tolerance   (cfg_tolerance),
    .cfg_update      (cfg_update),
    .bist_request    (bist_request),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endtask

  // Count ring cycles
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Drive and sample 100 ps after a clock edge
  task automatic ring_step();
    @(posedge ring_clk);
    #100;
  endtask

  task automatic core_step();
    @(posedge clk);
    #100;
  endtask

  // Model of the ring registers
  bit [29:0] shadow_color;
  bit [15:0] shadow_tolerance;
  bit [29:0] held_color;
  bit [15:0] held_tolerance;
  bit        commit_parity;
  bit        allowed [bit [45:0]];

  // Check every core copy
  // A pair that was never committed is a torn copy.
  int        update_count = 0;
  bit [45:0] last_cfg = 46'd0;
  bit        last_core_rst_n = 1'b0;
  bit        settled = 1'b0;

  always @(negedge clk) begin
    if (settled) begin
      if (!allowed.exists({cfg_clear_color, cfg_tolerance}))
        fail($sformatf("core holds a pair never committed: %h %h", cfg_clear_color, cfg_tolerance));
      if (({cfg_clear_color, cfg_tolerance} != last_cfg) && !cfg_update && last_core_rst_n && core_rst_n)
        fail("configuration changed without cfg_update");
    end
    if (cfg_update)
      update_count++;
    if (settled && !core_rst_n && !last_core_rst_n && (cfg_update || {cfg_clear_color, cfg_tolerance} != 46'd0))
      fail("configuration not cleared during the core reset");
    last_cfg        = {cfg_clear_color, cfg_tolerance};
    last_core_rst_n = core_rst_n;
  end

  // Hub model for the memory test
  // Like the hub, it merges a request that arrives during a test, and a
  // core reset cancels the test.
  int        request_count = 0;
  int        hub_delay = 200;
  int        hub_count = 0;
  bit        hub_busy = 1'b0;
  bit [33:0] hub_pattern = 34'd0;
  bit [33:0] hub_active = 34'd0;
  time       done_time = 0;
  event      done_event;

  always @(negedge clk) begin
    bist_done = 1'b0;
    if (bist_request)
      request_count++;
    if (!core_rst_n) begin
      hub_busy = 1'b0;
    end else if (hub_busy) begin
      if (hub_count == 0) begin
        bist_done     = 1'b1;
        bist_fail     = hub_active;
        hub_busy      = 1'b0;
        done_time     = $time;
        -> done_event;
      end else begin
        hub_count--;
      end
    end else if (bist_request) begin
      hub_busy   = 1'b1;
      hub_count  = hub_delay;
      hub_active = hub_pattern;
    end
  end

  // Ring access
  // Sends one packet, with gap idle cycles after each byte, and checks that
  // every byte comes out exactly two cycles after it went in.
  time  byte2_time;
  event byte2_event;

  task automatic ring_access(input bit [7:0] hop, input bit write, input bit [6:0] address,
                             input bit [7:0] data, input int gap, output bit [7:0] result);
    bit [7:0] packet [3];
    int       in_cycle [3];
    int       out_cycle [3];
    bit [7:0] out_byte [3];
    int       count = 0;
    int       waited = 0;

    // Update the model before the packet can act
    if (hop == 8'd0 && write) begin
      case (address)
        7'h00: shadow_color[7:0]      = data;
        7'h01: shadow_color[15:8]     = data;
        7'h02: shadow_color[23:16]    = data;
        7'h03: shadow_color[29:24]    = data[5:0];
        7'h04: shadow_tolerance[7:0]  = data;
        7'h05: shadow_tolerance[15:8] = data;
        7'h06: begin
          held_color     = shadow_color;
          held_tolerance = shadow_tolerance;
          commit_parity  = ~commit_parity;
          allowed[{held_color, held_tolerance}] = 1'b1;
        end
        default: ;
      endcase
    end
    packet[0] = hop;
    packet[1] = {write, address};
    packet[2] = write ? data : 8'd0;

    fork
      begin
        for (int i = 0; i < 3; i++) begin
          ring_step();
          ring_in_valid = 1'b1;
          ring_in_data  = packet[i];
          in_cycle[i]    = ring_cycle;
          if (i == 2) begin
            byte2_time = $time;
            -> byte2_event;
          end
          for (int g = 0; g < gap; g++) begin
            ring_step();
            ring_in_valid = 1'b0;
            ring_in_data  = $urandom;
          end
        end
        ring_step();
        ring_in_valid = 1'b0;
      end
      begin
        while (count < 3 && waited < 40) begin
          ring_step();
          waited++;
          if (ring_out_valid) begin
            out_cycle[count] = ring_cycle;
            out_byte[count]  = ring_out_data;
            count++;
          end
        end
        if (count < 3)
          fail($sformatf("packet to %h came out with %0d bytes", address, count));
      end
    join

    if (out_byte[0] != hop - 8'd1)
      fail($sformatf("hop forwarded as %0d, sent %0d", out_byte[0], hop));
    if (out_byte[1] != packet[1])
      fail("command byte changed");
    for (int i = 0; i < 3; i++)
      if (out_cycle[i] != in_cycle[i] + 2)
        fail($sformatf("byte %0d forwarded after %0d cycles", i, out_cycle[i] - in_cycle[i]));
    result = out_byte[2];

    if (hop != 8'd0 || write) begin
      if (result != packet[2])
        fail($sformatf("data byte changed on a packet that is not a local read: %h", result));
    end
  endtask

  task automatic ring_write(input bit [6:0] address, input bit [7:0] data);
    bit [7:0] unused;
    ring_access(8'd0, 1'b1, address, data, $urandom_range(0, 1), unused);
  endtask

  task automatic ring_read(input bit [6:0] address, output bit [7:0] value);
    ring_access(8'd0, 1'b0, address, 8'd0, $urandom_range(0, 1), value);
  endtask

  task automatic expect_read(input bit [6:0] address, input bit [7:0] value, input string label);
    bit [7:0] got;
    ring_read(address, got);
    if (got != value)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, got, value));
  endtask

  task automatic write_config(input bit [29:0] color, input bit [15:0] tolerance);
    ring_write(7'h00, color[7:0]);
    ring_write(7'h01, color[15:8]);
    ring_write(7'h02, color[23:16]);
    ring_write(7'h03, {2'b00, color[29:24]});
    ring_write(7'h04, tolerance[7:0]);
    ring_write(7'h05, tolerance[15:8]);
  endtask

  task automatic commit_config(input bit [29:0] color, input bit [15:0] tolerance);
    write_config(color, tolerance);
    ring_write(7'h06, 8'h01);
  endtask

  task automatic expect_shadow(input string label);
    expect_read(7'h00, shadow_color[7:0], label);
    expect_read(7'h01, shadow_color[15:8], label);
    expect_read(7'h02, shadow_color[23:16], label);
    expect_read(7'h03, {2'b00, shadow_color[29:24]}, label);
    expect_read(7'h04, shadow_tolerance[7:0], label);
    expect_read(7'h05, shadow_tolerance[15:8], label);
    expect_read(7'h06, {7'd0, commit_parity}, label);
  endtask

  task automatic expect_core(input bit [29:0] color, input bit [15:0] tolerance, input string label);
    if (cfg_clear_color != color || cfg_tolerance != tolerance)
      fail($sformatf("%s: core holds %h %h, expected %h %h", label,
                     cfg_clear_color, cfg_tolerance, color, tolerance));
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) ring_step();
  endtask

  // Resets
  task automatic core_reset_pulse(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    ring_step();
    ring_rst_n = 1'b0;
    ring_wait(cycles);
    ring_rst_n = 1'b1;
  endtask

  // Wait for the ring to take bytes after a ring reset
  task automatic ring_restart();
    ring_wait(3);
    shadow_color     = held_color;
    shadow_tolerance = held_tolerance;
  endtask

  task automatic clear_model();
    held_color       = 30'd0;
    held_tolerance   = 16'd0;
    shadow_color     = 30'd0;
    shadow_tolerance = 16'd0;
    commit_parity    = 1'b0;
  endtask

  function automatic bit [29:0] random_color();
    return {$urandom} & 30'h3fff_ffff;
  endfunction

  function automatic bit [15:0] random_tolerance();
    return $urandom;
  endfunction

  // Measure the copy after a core reset
  // Call this when rst_n rises. It counts clk edges up to the copy.
  task automatic wait_copy(input string label);
    int cycles = 0;
    int start_count = update_count;
    do begin
      core_step();
      cycles++;
    end while (!cfg_update && cycles < 200);
    if (!cfg_update)
      fail($sformatf("%s: no copy after the core reset", label));
    else if (cycles > RELOAD_MAX)
      fail($sformatf("%s: copy %0d cycles after the core reset", label, cycles));
    if (cycles > reload_worst)
      reload_worst = cycles;

    // Expect exactly one copy
    repeat (40) core_step();
    if (update_count != start_count + 1)
      fail($sformatf("%s: %0d copies after the core reset", label, update_count - start_count));
  endtask

  task automatic expect_reload(input bit [29:0] color, input bit [15:0] tolerance, input string label);
    wait_copy(label);
    expect_core(color, tolerance, label);
  endtask

  // Poll the test state
  task automatic wait_bist(output bit [7:0] state);
    int polls = 0;
    do begin
      ring_read(7'h09, state);
      polls++;
    end while (state[1:0] == 2'd1 && polls < 400);
    if (state[1:0] == 2'd1)
      fail("test state stuck at running");
  endtask

  task automatic expect_failures(input bit [33:0] pattern, input string label);
    expect_read(7'h10, pattern[7:0], label);
    expect_read(7'h11, pattern[15:8], label);
    expect_read(7'h12, pattern[23:16], label);
    expect_read(7'h13, pattern[31:24], label);
    expect_read(7'h14, {6'd0, pattern[33:32]}, label);
  endtask

  // Tests
  int reload_worst = 0;

  task automatic test_power_up();
    $display("test power_up: both resets from a random state");
    ring_wait(4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    clear_model();
    allowed[46'd0] = 1'b1;
    expect_reload(30'd0, 16'd0, "power_up");
    settled = 1'b1;
    ring_restart();
    expect_shadow("power_up");
    expect_read(7'h09, 8'h00, "power_up");
    expect_failures(34'd0, "power_up");
  endtask

  task automatic test_first_byte();
    bit [7:0] value = $urandom;
    int       release_cycle;
    int       outputs = 0;
    int       first_output = 0;
    bit [7:0] got;
    $display("test first_byte: bytes around the end of the ring reset delay");
    ring_step();
    ring_rst_n = 1'b0;
    ring_wait(4);
    ring_rst_n = 1'b1;
    release_cycle = ring_cycle;

    // Offer two stray bytes, then a write packet from the first cycle taken
    fork
      begin
        ring_in_valid = 1'b1;
        ring_in_data  = 8'h00;
        ring_step();
        ring_in_data  = 8'h80;
        ring_step();
        ring_in_data  = 8'h00;
        ring_step();
        ring_in_data  = 8'h80;
        ring_step();
        ring_in_data  = value;
        ring_step();
        ring_in_valid = 1'b0;
      end
      begin
        repeat (10) begin
          ring_step();
          if (ring_out_valid) begin
            if (outputs == 0)
              first_output = ring_cycle;
            outputs++;
          end
        end
      end
    join
    if (outputs != 3)
      fail($sformatf("first_byte: %0d bytes forwarded, expected 3", outputs));
    if (first_output != release_cycle + 4)
      fail($sformatf("first_byte: first byte out in cycle %0d after the release", first_output - release_cycle));
    shadow_color     = held_color;
    shadow_tolerance = held_tolerance;
    shadow_color[7:0] = value;
    ring_read(7'h00, got);
    if (got != value)
      fail($sformatf("first_byte: write in the first cycle lost, reads %h", got));
    expect_shadow("first_byte");
  endtask

  task automatic test_access();
    bit [7:0] got;
    bit [7:0] value;
    bit [6:0] address;
    $display("test access: writes and reads with hop counts 0 and 1");
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      ring_access(8'd1, 1'b1, 7'(i), value, 0, got);
      expect_shadow("hop 1 write");
      ring_access(8'd1, 1'b0, 7'(i), 8'd0, 0, got);
      ring_write(7'(i), value);
    end
    expect_shadow("hop 0 writes");
    ring_access(8'd200, 1'b1, 7'h00, 8'h5a, 2, got);
    expect_shadow("hop 200 write");

    // Unknown addresses read 0 and ignore writes
    for (int i = 0; i < 12; i++) begin
      address = 7'($urandom_range(7'h15, 7'h7f));
      if (i < 4)
        address = (i == 0) ? 7'h07 : (i == 1) ? 7'h0a : (i == 2) ? 7'h0f : 7'h15;
      ring_write(address, 8'hff);
      expect_read(address, 8'h00, "unknown address");
    end

    // Status registers ignore writes
    ring_write(7'h09, 8'hff);
    for (int i = 7'h10; i <= 7'h14; i++)
      ring_write(7'(i), 8'hff);
    expect_failures(34'd0, "status after writes");
    expect_shadow("after unknown writes");
    expect_read(7'h09, 8'h00, "state after unknown writes");

    // Back to back packets with no gap
    for (int i = 0; i < 4; i++) begin
      ring_access(8'd0, 1'b1, 7'h04, 8'(i * 17), 0, got);
      shadow_tolerance[7:0] = 8'(i * 17);
      ring_access(8'd0, 1'b0, 7'h04, 8'd0, 0, got);
      if (got != 8'(i * 17))
        fail("back to back read after write");
    end
  endtask

  task automatic test_commit();
    bit [29:0] color;
    bit [15:0] tolerance;
    int        start_count;
    int        cycles;
    $display("test commit: crossing into the core clock");
    for (int i = 0; i < 6; i++) begin
      color     = random_color();
      tolerance = random_tolerance();
      write_config(color, tolerance);
      start_count = update_count;
      fork
        ring_write(7'h06, 8'h00);
        begin
          @(byte2_event);
          #(2 * ring_period_ps - 100);
          cycles = 0;
          do begin
            core_step();
            cycles++;
          end while (!cfg_update && cycles < 50);
        end
      join
      if (cycles != 3)
        fail($sformatf("commit reached the core in %0d clk edges", cycles));
      core_step();
      if (update_count != start_count + 1)
        fail($sformatf("commit gave %0d cfg_update pulses", update_count - start_count));
      expect_core(color, tolerance, "commit");
      expect_shadow("commit");
    end
  endtask

  task automatic test_core_reset_alone();
    bit [29:0] color;
    bit [15:0] tolerance;
    $display("test core_reset_alone: odd and even commit counts");
    for (int commits = 1; commits <= 4; commits++) begin
      for (int i = 0; i < commits; i++) begin
        color     = random_color();
        tolerance = random_tolerance();
        commit_config(color, tolerance);
      end
      ring_wait(2);
      core_reset_pulse(CORE_RESET_PS);
      expect_reload(held_color, held_tolerance, $sformatf("core reset after %0d commits", commits));
      expect_shadow("core reset alone");
    end

    // Program the ring while the core is held in reset
    for (int commits = 1; commits <= 2; commits++) begin
      rst_n = 1'b0;
      for (int i = 0; i < commits; i++)
        commit_config(random_color(), random_tolerance());
      ring_wait(3);
      rst_n = 1'b1;
      expect_reload(held_color, held_tolerance, $sformatf("core released after %0d commits", commits));
    end
  endtask

  task automatic test_ring_reset_alone();
    int start_count;
    $display("test ring_reset_alone: configuration kept");
    commit_config(random_color(), random_tolerance());
    ring_wait(2);
    write_config(random_color(), random_tolerance());
    start_count = update_count;
    ring_reset_pulse(4);
    ring_restart();
    ring_wait(20);
    if (update_count != start_count)
      fail("ring reset alone disturbed the core");
    expect_core(held_color, held_tolerance, "ring reset alone");
    expect_shadow("ring reset alone");
    expect_read(7'h09, 8'h00, "state after ring reset");
  endtask

  task automatic test_both_resets();
    int offset;
    int ring_first;
    $display("test both_resets: minimum overlap in every alignment");
    for (int step = 0; step < 16; step++) begin
      commit_config(random_color(), random_tolerance());
      ring_wait(2);

      // Overlap exactly four ring cycles, ring or core first
      offset     = $urandom_range(0, 9000);
      ring_first = step % 2;
      fork
        begin
          if (!ring_first)
            #(offset);
          ring_rst_n = 1'b0;
          #(ring_first ? 4 * ring_period_ps + offset : 4 * ring_period_ps + step * 1000);
          ring_rst_n = 1'b1;
        end
        begin
          if (ring_first)
            #(offset);
          rst_n = 1'b0;
          #(ring_first ? 4 * ring_period_ps + step * 1000 : 4 * ring_period_ps + offset);
          rst_n = 1'b1;
          wait_copy("both resets");
        end
      join
      clear_model();
      expect_core(30'd0, 16'd0, "both resets");
      ring_restart();
      expect_shadow("both resets");
    end
  endtask

  // Read back the held configuration after a ring reset
  task automatic classify_overlap(output bit cleared);
    bit [7:0] got [7];
    bit       kept = 1'b1;
    bit       zero = 1'b1;
    for (int i = 0; i < 7; i++) begin
      ring_read(7'(i), got[i]);
      if (got[i] != 8'd0)
        zero = 1'b0;
    end
    kept = got[0] == held_color[7:0] && got[1] == held_color[15:8] &&
           got[2] == held_color[23:16] && got[3] == {2'b00, held_color[29:24]} &&
           got[4] == held_tolerance[7:0] && got[5] == held_tolerance[15:8] &&
           got[6] == {7'd0, commit_parity};
    cleared = zero && !kept;
    if (!kept && !zero)
      fail("short overlap: held configuration neither kept nor cleared");
  endtask

  task automatic test_short_overlap();
    bit cleared;
    int cleared_count = 0;
    $display("test short_overlap: kept or cleared, never torn");
    for (int step = 0; step < 24; step++) begin
      commit_config(random_color(), random_tolerance());
      ring_wait(2);
      fork
        begin
          ring_rst_n = 1'b0;
          #(4 * ring_period_ps);
          ring_rst_n = 1'b1;
        end
        begin
          #(2 * ring_period_ps + step * 2500);
          rst_n = 1'b0;
          #(CORE_RESET_PS);
          rst_n = 1'b1;
          wait_copy("short overlap");
        end
      join
      ring_wait(2);
      classify_overlap(cleared);
      if (cleared) begin
        cleared_count++;
        clear_model();
      end
      expect_core(held_color, held_tolerance, "short overlap");
      shadow_color     = held_color;
      shadow_tolerance = held_tolerance;
      expect_shadow("short overlap");
    end
    $display("  %0d of 24 short overlaps cleared the configuration", cleared_count);
    if (cleared_count == 0 || cleared_count == 24)
      fail("short overlap: the sweep did not reach both outcomes");

    // Resets more than three ring cycles apart keep the configuration
    for (int step = 0; step < 8; step++) begin
      commit_config(random_color(), random_tolerance());
      ring_wait(2);
      #($urandom_range(0, 9999));
      if (step % 2) begin
        ring_rst_n = 1'b0;
        #(4 * ring_period_ps);
        ring_rst_n = 1'b1;
        #(3 * ring_period_ps + 100);
        core_reset_pulse(CORE_RESET_PS);
        wait_copy("ring then core reset");
      end else begin
        core_reset_pulse(CORE_RESET_PS);
        fork
          wait_copy("core then ring reset");
          begin
            #(3 * ring_period_ps + 100);
            ring_rst_n = 1'b0;
            #(4 * ring_period_ps);
            ring_rst_n = 1'b1;
          end
        join
      end
      ring_wait(6);
      classify_overlap(cleared);
      if (cleared)
        fail("resets three ring cycles apart cleared the configuration");
      expect_core(held_color, held_tolerance, "resets apart");
    end
  endtask

  task automatic test_core_reset_window();
    bit [29:0] color;
    bit [15:0] tolerance;
    $display("test core_reset_window: core reset in each cycle of the commit crossing");
    for (int offset = -6; offset <= 10; offset++) begin
      commit_config(random_color(), random_tolerance());
      ring_wait(2);
      color     = random_color();
      tolerance = random_tolerance();
      write_config(color, tolerance);
      fork
        ring_write(7'h06, 8'h01);
        begin
          @(byte2_event);
          #(2 * ring_period_ps + offset * CLK_PS + 300);
          core_reset_pulse(CORE_RESET_PS);
        end
      join
      expect_reload(color, tolerance, $sformatf("core reset at offset %0d", offset));
    end
  endtask

  task automatic test_ring_reset_window();
    bit [7:0]  unused;
    bit [29:0] color;
    bit [15:0] tolerance;
    bit [29:0] old_color;
    bit [15:0] old_tolerance;
    int        start_count;
    int        taken = 0;
    $display("test ring_reset_window: ring reset in each cycle of a commit");
    for (int offset = -3; offset <= 3; offset++) begin
      commit_config(random_color(), random_tolerance());
      ring_wait(2);
      old_color     = held_color;
      old_tolerance = held_tolerance;
      color         = random_color();
      tolerance     = random_tolerance();
      write_config(color, tolerance);
      start_count = update_count;
      allowed[{color, tolerance}] = 1'b1;

      // Send the commit by hand, since the reset cuts it
      fork
        begin
          ring_step();
          ring_in_valid = 1'b1;
          ring_in_data  = 8'h00;
          ring_step();
          ring_in_data  = 8'h86;
          ring_step();
          ring_in_data  = 8'h01;
          ring_step();
          ring_in_valid = 1'b0;
        end
        begin
          ring_wait(3 + offset);
          ring_rst_n = 1'b0;
          ring_wait(4);
          ring_rst_n = 1'b1;
        end
      join
      ring_wait(6);
      if ((update_count == start_count) != (offset <= 0))
        fail($sformatf("ring reset at offset %0d: commit %s", offset, (offset <= 0) ? "taken" : "lost"));
      if (update_count == start_count) begin
        held_color     = old_color;
        held_tolerance = old_tolerance;
      end else begin
        taken++;
        held_color     = color;
        held_tolerance = tolerance;
        commit_parity  = ~commit_parity;
        allowed[{color, tolerance}] = 1'b1;
        if (update_count != start_count + 1)
          fail("ring reset window: more than one copy");
      end
      expect_core(held_color, held_tolerance, $sformatf("ring reset at offset %0d", offset));
      ring_restart();
      expect_shadow($sformatf("ring reset at offset %0d", offset));
    end
    $display("  commit taken for %0d of 7 reset cycles", taken);
  endtask

  task automatic test_bist();
    bit [7:0] state;
    int       start_count;
    int       ignored = 0;
    bit [1:0] state_at_start;
    bit       request_at_start;
    int       finishing = 0;
    $display("test bist: request, acknowledge and status");
    for (int i = 0; i < 3; i++) begin
      hub_pattern = {$urandom, $urandom};
      if (i == 2)
        hub_pattern = 34'd0;
      hub_delay = $urandom_range(250, 400);
      start_count    = request_count;
      ring_write(7'h08, 8'h01);
      expect_read(7'h09, 8'h01, "bist running");

      // A second start while running is ignored
      ring_write(7'h08, 8'h01);
      wait_bist(state);
      if (state != {5'd0, |hub_pattern, 2'd2})
        fail($sformatf("bist state %h after the test", state));
      if (request_count != start_count + 1)
        fail($sformatf("%0d requests for one start", request_count - start_count));
      expect_failures(hub_pattern, "bist status");
    end

    // A start while the handshake finishes is ignored
    // The bench looks at the node state just before the start acts.
    for (int offset = 0; offset < 24; offset++) begin
      hub_pattern = {$urandom, $urandom};
      hub_delay   = 40;
      start_count = request_count;
      ring_write(7'h08, 8'h01);
      #(offset * 4000);
      fork
        ring_write(7'h08, 8'h01);
        begin
          @(byte2_event);
          #(2 * ring_period_ps - 300);
          state_at_start   = dut.u_node.bist_state;
          request_at_start = dut.u_node.test_request;
        end
      join
      wait_bist(state);
      ring_wait(20);
      wait_bist(state);
      if (state_at_start == 2'd1) begin
        ignored++;
        if (!request_at_start)
          finishing++;
        if (request_count != start_count + 1)
          fail($sformatf("start while running at offset %0d requested a test", offset));
      end else if (request_count != start_count + 2) begin
        fail($sformatf("start after done at offset %0d gave %0d requests", offset, request_count - start_count));
      end
    end
    $display("  %0d of 24 late starts ignored, %0d of them while finishing", ignored, finishing);
    if (finishing == 0 || ignored == 24)
      fail("late starts missed the finishing handshake");

    // A write with bit 0 clear starts nothing
    start_count = request_count;
    ring_write(7'h08, 8'hfe);
    ring_wait(20);
    if (request_count != start_count)
      fail("start write with bit 0 clear requested a test");
    expect_read(7'h09, {5'd0, |hub_pattern, 2'd2}, "state after a clear start bit");
  endtask

  task automatic test_bist_aborted();
    bit [7:0] state;
    int       start_count;
    int       lagging = 0;
    int       released = 0;
    time      release_time;
    $display("test bist_aborted: core reset while running");
    hub_pattern = 34'h3_0000_0001;
    hub_delay   = 3000;
    start_count      = request_count;
    ring_write(7'h08, 8'h01);
    ring_wait(12);
    core_reset_pulse(CORE_RESET_PS);
    expect_reload(held_color, held_tolerance, "bist aborted");
    ring_read(7'h09, state);
    if (state != 8'h03)
      fail($sformatf("state %h after a core reset while running", state));
    expect_failures(34'd0, "bist aborted");
    if (request_count != start_count + 1)
      fail("aborted test requested other than once");

    // A start while the core is held in reset is aborted at once
    start_count = request_count;
    rst_n  = 1'b0;
    ring_wait(4);
    ring_write(7'h08, 8'h01);
    ring_read(7'h09, state);
    if (state != 8'h03)
      fail($sformatf("state %h after a start during a core reset", state));
    rst_n = 1'b1;
    ring_wait(30);
    if (request_count != start_count)
      fail("start during a core reset reached the core");

    // A start near the core release is aborted unless the ring has seen
    // the release, and an aborted start never reaches the core
    for (int lead = 0; lead < 20; lead++) begin
      hub_delay   = 50;
      hub_pattern = {$urandom, $urandom};
      start_count = request_count;
      rst_n       = 1'b0;
      ring_wait(5);
      fork
        begin
          #(lead * 2500);
          rst_n        = 1'b1;
          release_time = $time;
          wait_copy("start after a core reset");
        end
        ring_write(7'h08, 8'h01);
      join
      wait_bist(state);
      ring_wait(30);
      if (state[1:0] == 2'd3) begin
        lagging++;
        if (release_time < byte2_time + 2 * ring_period_ps)
          released++;
        if (request_count != start_count)
          fail($sformatf("aborted start %0d ps after the release reached the core", lead * 2500));
      end else if (state[1:0] != 2'd2 || request_count != start_count + 1) begin
        fail($sformatf("start %0d ps after the release: state %h, %0d requests", lead * 2500, state,
                       request_count - start_count));
      end
    end
    $display("  %0d of 20 starts around the core release aborted, %0d of them after it", lagging, released);
    if (released == 0 || lagging == 20)
      fail("starts after a core reset missed the release");

    // The next start works
    hub_delay   = 100;
    hub_pattern = 34'h0_8000_0000;
    ring_write(7'h08, 8'h01);
    wait_bist(state);
    if (state != 8'h06)
      fail($sformatf("state %h after a test following an abort", state));
    expect_failures(hub_pattern, "after abort");
  endtask

  task automatic test_bist_reset_window();
    bit [7:0] state;
    int       done_count = 0;
    int       aborted_count = 0;
    $display("test bist_reset_window: core reset in each cycle after the done pulse");
    for (int offset = 0; offset <= 80; offset += 2) begin
      hub_pattern = {$urandom, $urandom} | 34'd1;
      hub_delay   = 60;
      fork
        ring_write(7'h08, 8'h01);
        begin
          @(done_event);
          #(offset * CLK_PS + 200);
          core_reset_pulse(CORE_RESET_PS);
          wait_copy("bist reset window");
        end
      join
      expect_core(held_color, held_tolerance, "bist reset window");
      wait_bist(state);
      if (state[1:0] == 2'd2) begin
        done_count++;
        if (!state[2])
          fail("bist reset window: any-fail bit clear");
        expect_failures(hub_pattern, $sformatf("bist reset window offset %0d", offset));
      end else if (state[1:0] == 2'd3) begin
        aborted_count++;
        expect_failures(34'd0, "bist reset window aborted");
      end else begin
        fail($sformatf("bist reset window: state %h", state));
      end
    end
    $display("  %0d done, %0d aborted", done_count, aborted_count);
    if (done_count == 0 || aborted_count == 0)
      fail("bist reset window: the sweep missed the acknowledge");
  endtask

  task automatic test_bist_ring_reset();
    bit [7:0]  state;
    bit [33:0] first;
    $display("test bist_ring_reset: ring reset while a test runs");
    first       = {$urandom, $urandom};
    hub_pattern = first;
    hub_delay   = 600;
    ring_write(7'h08, 8'h01);
    ring_wait(10);
    ring_reset_pulse(4);
    ring_restart();
    expect_read(7'h09, 8'h00, "state after ring reset");

    // The next start is answered by the test still running
    hub_pattern = ~first;
    ring_write(7'h08, 8'h01);
    wait_bist(state);
    if (state[1:0] != 2'd2)
      fail($sformatf("state %h after a ring reset during a test", state));
    expect_failures(first, "start answered by the running test");

    // Ring reset while finishing, then an immediate start
    for (int offset = 0; offset < 8; offset++) begin
      hub_pattern = {$urandom, $urandom};
      hub_delay   = 30;
      fork
        ring_write(7'h08, 8'h01);
        begin
          @(done_event);
          #(offset * ring_period_ps / 2);
          ring_rst_n = 1'b0;
          #(4 * ring_period_ps);
          ring_rst_n = 1'b1;
        end
      join
      ring_restart();
      hub_pattern = {$urandom, $urandom};
      ring_write(7'h08, 8'h01);
      wait_bist(state);
      if (state[1:0] != 2'd2)
        fail($sformatf("state %h after a start that followed a ring reset", state));
      expect_failures(hub_pattern, "start after a ring reset");
    end
  endtask

  // Run
  initial begin
    if (!$value$plusargs("ring_half_ps=%d", ring_half_ps))
      ring_half_ps = 5003;
    ring_period_ps = 2 * ring_half_ps;
    $display("aar_ring_tb: clk %0d ps, ring_clk %0d ps", CLK_PS, ring_period_ps);

    test_power_up();
    test_first_byte();
    test_access();
    test_commit();
    test_core_reset_alone();
    test_ring_reset_alone();
    test_both_resets();
    test_short_overlap();
    test_core_reset_window();
    test_ring_reset_window();
    test_bist();
    test_bist_aborted();
    test_bist_reset_window();
    test_bist_ring_reset();

    $display("FIGURE reload_cycles %0d", reload_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
