// Cross-spectrum accumulator testbench

`timescale 1ns / 1ps

module tb_cal_accumulator #(
  // FIFO figures in accumulator edges and entries. COMMIT_REGISTERED is 0
  // for a commit pointer decoded without the output register.
  parameter bit COMMIT_REGISTERED = 1'b1,
  parameter int FIFO_DEPTH = 1024,
  parameter int MOST_WAITING = 513
);

  localparam int STEPS = 513;
  localparam int TAPS = 2 * STEPS;
  localparam int SPACING = 1152;
  localparam int ROWS = 511;
  localparam int WORDS = 4 * ROWS;
  localparam int ALIGN = 100;

  logic proc_clk = 1'b0;
  logic acc_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic proc_rst = 1'b1;
  logic acc_rst = 1'b1;
  logic ctrl_rst = 1'b1;

  logic tap_valid = 1'b0;
  logic tap_first = 1'b0;
  logic tap_half = 1'b0;
  logic [55:0] tap_data = '0;
  logic tap_clipped = 1'b0;

  logic alignment_lost = 1'b0;
  logic start = 1'b0;
  logic [26:0] blocks = '0;
  logic [3:0] shift = '0;
  logic window = 1'b0;
  logic clean_only = 1'b0;
  logic ready;
  logic busy;
  logic done;
  logic valid;
  logic [15:0] clipped;
  logic [15:0] skipped;
  logic [8:0] read_step = 9'd1;
  logic [1:0] read_sum = 2'd0;
  logic [63:0] read_data;

  cal_accumulator dut (
    .proc_clk(proc_clk),
    .proc_rst(proc_rst),
    .tap_valid(tap_valid),
    .tap_first(tap_first),
    .tap_half(tap_half),
    .tap_data(tap_data),
    .tap_clipped(tap_clipped),
    .alignment_lost(alignment_lost),
    .acc_clk(acc_clk),
    .acc_rst(acc_rst),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst(ctrl_rst),
    .start(start),
    .cancel(1'b0),
    .blocks(blocks),
    .shift(shift),
    .window(window),
    .clean_only(clean_only),
    .ready(ready),
    .busy(busy),
    .done(done),
    .valid(valid),
    .clipped(clipped),
    .skipped(skipped),
    .read_step(read_step),
    .read_sum(read_sum),
    .read_data(read_data)
  );

  // Drift the three clocks apart
  // Every 2 us each half period moves by 1 ps within +-3 ps, so the phases walk against each other.
  int proc_drift = 0;
  int acc_drift = 2;
  int ctrl_drift = -1;
  int proc_way = 1;
  int acc_way = -1;
  int ctrl_way = 1;

  initial begin
    #1.371;
    forever #(4.167 + 0.001 * proc_drift) proc_clk = ~proc_clk;
  end

  initial begin
    #4.903;
    forever #(6.25 + 0.001 * acc_drift) acc_clk = ~acc_clk;
  end

  initial begin
    #7.219;
    forever #(10.0 + 0.001 * ctrl_drift) ctrl_clk = ~ctrl_clk;
  end

  initial begin
    forever begin
      #2000;
      if (proc_drift + proc_way > 3 || proc_drift + proc_way < -3) proc_way = -proc_way;
      proc_drift += proc_way;
      if (acc_drift + acc_way > 3 || acc_drift + acc_way < -3) acc_way = -acc_way;
      acc_drift += acc_way;
      if (ctrl_drift + ctrl_way > 3 || ctrl_drift + ctrl_way < -3) ctrl_way = -ctrl_way;
      ctrl_drift += ctrl_way;
    end
  end

  // Hold options and expected values
  string folder;
  string label;
  string reset_domain;
  int cut = 0;
  int violate_static = 0;
  int abandon = 0;
  int clean = 0;
  string clips;

  int spectra;
  int case_blocks;
  int case_shift;
  int case_window;
  int expected_clipped[2];
  logic [55:0] taps[$];
  logic [63:0] sums[$];

  int passed = 0;
  int failed = 0;
  bit loaded = 1'b0;
  bit finished = 1'b0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAILED: %s", what);
    end
  endtask

  // Read the expectation file
  // Icarus fails on a queue declared inside an automatic task, so the queues are module items.
  longint expect_values[$];

  task automatic read_expect(input string name);
    int fd;
    longint item;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    while ($fscanf(fd, "%d", item) == 1)
      expect_values.push_back(item);
    $fclose(fd);
    spectra = int'(expect_values[0]);
    if (expect_values.size() != 19 + 6 * spectra)
      $fatal(1, "%s holds %0d values", name, expect_values.size());
    case_blocks = int'(expect_values[1]);
    case_shift = int'(expect_values[2]);
    case_window = int'(expect_values[3]);
    for (int n = 0; n < spectra && n < 2; n++)
      expected_clipped[n] = int'(expect_values[19 + 6 * n + 1]);
  endtask

  task automatic read_hex(input string name, input int target, input int count);
    int fd;
    int lines;
    logic [63:0] value;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    lines = 0;
    while ($fscanf(fd, "%h", value) == 1) begin
      if (target == 0)
        taps.push_back(value[55:0]);
      else
        sums.push_back(value);
      lines++;
    end
    $fclose(fd);
    if (lines != count)
      $fatal(1, "%s holds %0d lines, expected %0d", name, lines, count);
  endtask

  initial begin : setup
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors folder");
    if (!$value$plusargs("label=%s", label))
      label = "accumulator";
    if (!$value$plusargs("reset=%s", reset_domain))
      reset_domain = "none";
    void'($value$plusargs("cut=%d", cut));
    void'($value$plusargs("violate_static=%d", violate_static));
    void'($value$plusargs("abandon=%d", abandon));
    void'($value$plusargs("clean=%d", clean));
    if (!$value$plusargs("clips=%s", clips))
      clips = "every-third";
    read_expect({folder, "/expect.txt"});
    if (spectra < 1 || spectra > 2)
      $fatal(1, "%0d spectra", spectra);
    for (int n = 0; n < spectra; n++) begin
      read_hex($sformatf("%s/tap%0d.hex", folder, n), 0, case_blocks * TAPS);
      read_hex($sformatf("%s/sums%0d.hex", folder, n), 1, WORDS);
    end
    $display("%s: %0d spectra of %0d blocks, shift %0d, window %0d, reset %s, cut %0d, clean %0d, clips %s",
             label, spectra, case_blocks, case_shift, case_window, reset_domain, cut, clean, clips);
    loaded = 1'b1;
  end

  // Plan the tap stream
  // The next block to begin after plan_armed is the first taken one. Blocks that must not be
  // taken carry random values that clip, so a wrong block shows in the sums and the clipped count.
  // Each block's tap_clipped comes from +clips, counted from the first block after the start, and
  // is every third block otherwise. In clean mode a clipped block is never taken and the next
  // clean one is, and the clipped blocks between the first and the last taken block are counted.
  bit plan_armed = 1'b0;
  int plan_spectrum = 0;
  int plan_count = 0;
  int next_model = -1;
  bit skip_next = 1'b0;
  int cut_model = -1;
  int cut_taps = 0;
  int current_model = -1;
  int current_tap = 0;
  int blocks_begun = 0;
  int plan_block = -1;
  int expected_skipped = 0;
  int follow_errors = 0;
  int follow_checks = 0;
  bit outstanding = 1'b0;
  int resume_delay = 600;
  longint proc_cycle = 0;
  longint first_tap_cycle = 0;
  realtime delivered_at = 0;

  function automatic logic [55:0] noise();
    return 56'({$urandom, $urandom});
  endfunction

  task automatic idle_taps();
    tap_valid = 1'b0;
    tap_first = 1'b0;
    tap_half = 1'b0;
    tap_data = noise();
    tap_clipped = ^tap_data;
  endtask

  task automatic drive_block();
    bit carry;
    bit aborted;
    bit block_clipped;
    bit counted;
    int model;
    int length;
    int gap;

    // Choose what this block carries
    if (plan_armed) begin
      plan_armed = 1'b0;
      next_model = 0;
      skip_next = 1'b0;
      plan_block = 0;
    end
    if (plan_block >= 0 && clips != "every-third")
      block_clipped = clips[plan_block % clips.len()] == "1";
    else
      block_clipped = blocks_begun % 3 == 1;
    if (plan_block >= 0)
      plan_block++;
    counted = clean != 0 && block_clipped && next_model >= 1 && next_model < plan_count;
    if (counted)
      expected_skipped++;
    carry = next_model >= 0 && next_model < plan_count && !skip_next && !(clean != 0 && block_clipped);
    model = carry ? next_model : -1;
    length = TAPS;
    gap = SPACING - TAPS;
    if (carry && model == cut_model) begin
      length = cut_taps;
      gap = 400;
      cut_model = -1;
      model = -1;
      $display("  block cut short after %0d taps where model block %0d was due", length, next_model);
    end
    current_model = model;
    blocks_begun++;

    // Send the taps back to back
    aborted = 1'b0;
    for (int tap = 0; tap < length; tap++) begin
      if (proc_rst) begin
        aborted = 1'b1;
        break;
      end
      current_tap = tap;
      if (tap == 0)
        first_tap_cycle = proc_cycle;
      tap_valid = 1'b1;
      tap_first = tap == 0;
      tap_half = tap[0];
      tap_data = model >= 0 ? taps[(plan_spectrum * case_blocks + model) * TAPS + tap] : noise();
      tap_clipped = tap == 0 ? block_clipped : ^tap_data;
      @(negedge proc_clk);

      // Check that the skipped count follows within 2 us of the first tap
      if (tap == 250 && busy === 1'b1 && outstanding && !done) begin
        follow_checks++;
        if (skipped !== 16'(expected_skipped)) begin
          if (follow_errors < 4)
            $display("  skipped %0d at %t, %0d clipped blocks passed over so far", skipped, $realtime,
                     expected_skipped);
          follow_errors++;
        end
      end
    end
    idle_taps();
    current_model = -1;

    // Advance the plan
    if (aborted) begin
      next_model = -1;
    end else if (model >= 0) begin
      next_model++;
      skip_next = 1'b1;
      if (next_model == plan_count)
        delivered_at = $realtime;
    end else if (!carry) begin
      skip_next = 1'b0;
    end
    for (int cycle = 0; cycle < gap && !proc_rst; cycle++)
      @(negedge proc_clk);
  endtask

  initial begin : stream
    idle_taps();
    wait (loaded);
    repeat (20) @(negedge proc_clk);
    while (!finished) begin
      // Stop during a processing reset and restart some time after it
      if (proc_rst) begin
        wait (!proc_rst);
        for (int cycle = 0; cycle < resume_delay; cycle++)
          @(negedge proc_clk);
      end
      drive_block();
    end
  end

  // Track starts, done and valid
  int starts_accepted = 0;
  bit abandon_pending = 1'b0;
  bit busy_fell = 1'b0;
  int done_count = 0;
  int done_errors = 0;
  int valid_errors = 0;
  int ready_errors = 0;
  int unknown_count = 0;
  bit done_last = 1'b0;
  int acc_reset_cycles = 0;
  int valid_rule = 0;
  int since_start = 0;

  always @(posedge ctrl_clk) begin
    if (abandon_pending && !busy)
      busy_fell <= 1'b1;

    if (!ctrl_rst && start && ready) begin
      starts_accepted <= starts_accepted + 1;
      outstanding <= 1'b1;
      valid_rule <= 1;
      since_start <= 0;
    end else if (since_start < 1000) begin
      since_start <= since_start + 1;
    end

    // Match done to an accepted start whose blocks were all sent
    if (!ctrl_rst && done) begin
      done_count <= done_count + 1;
      if (!outstanding || next_model != plan_count || delivered_at == 0 || done_last) begin
        if (done_errors < 4) begin
          if (done_last)
            $display("  done at %t longer than one cycle", $realtime);
          else if (!outstanding)
            $display("  done at %t with no accumulation outstanding", $realtime);
          else
            $display("  done at %t before the taken blocks were all sent", $realtime);
        end
        done_errors++;
      end
      outstanding <= 1'b0;
      valid_rule <= 2;
    end
    done_last <= !ctrl_rst && done;

    // Check valid against start and done
    if (!ctrl_rst && ((valid_rule == 1 && since_start >= 2 && valid && !done)
                      || (valid_rule == 2 && !done_last && !done && !valid && !(start && ready)))) begin
      if (valid_errors < 4 && valid_rule == 1)
        $display("  valid %0d at %t between a start or reset and done", valid, $realtime);
      else if (valid_errors < 4)
        $display("  valid %0d at %t after done", valid, $realtime);
      valid_errors++;
    end

    // Check ready during an accumulator reset
    acc_reset_cycles <= acc_rst ? acc_reset_cycles + 1 : 0;
    if (!ctrl_rst && acc_rst && acc_reset_cycles >= 4 && ready) begin
      if (ready_errors < 4)
        $display("  ready high at %t with the accumulator domain in reset", $realtime);
      ready_errors++;
    end

    if (!ctrl_rst && (unknown({ready, busy, done, valid}) || (valid === 1'b1 && unknown({clipped, 64'd0}))
                      || unknown({skipped, 64'd0}))) begin
      if (unknown_count < 4)
        $display("  unknown control outputs at %t", $realtime);
      unknown_count++;
    end
  end

  // Icarus can return 1 from $isunknown inside a larger expression, so the reduction is used.
  function automatic bit unknown(input logic [79:0] value);
    return (^value) === 1'bx;
  endfunction

  // Check that the control outputs change only on control edges
  // The sequencer reads them without a synchronizer, so a reset of the
  // processing or accumulator domain must reach them through the control
  // clock. A control reset is left out, because it resets the sequencer too.
  realtime ctrl_edge_time = 0;
  int edge_errors = 0;

  always @(posedge ctrl_clk)
    ctrl_edge_time = $realtime;

  always @(ready or busy or done or valid or clipped or skipped)
    if (ctrl_rst === 1'b0 && $realtime != ctrl_edge_time) begin
      if (edge_errors < 4)
        $display("  control outputs changed at %t, between control edges", $realtime);
      edge_errors++;
    end

  // Check the static inputs while busy
  bit hold_settings = 1'b0;
  bit holding = 1'b0;
  bit holding_busy = 1'b0;
  logic [31:0] held;
  int static_errors = 0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst && start && ready) begin
      holding <= 1'b1;
      holding_busy <= 1'b0;
      held <= {blocks, shift, window, clean_only};
    end else if (holding) begin
      if (busy)
        holding_busy <= 1'b1;
      if ((holding_busy && !busy) || ctrl_rst)
        holding <= 1'b0;
      if ({blocks, shift, window, clean_only} != held) begin
        if (static_errors < 4)
          $display("  blocks, shift, window or clean_only changed at %t while busy", $realtime);
        static_errors++;
      end
    end
  end

  // Watch the FIFO on the accumulator clock
  // Each value is sampled on the falling edge after the rising edge that
  // set it, and edges are counted from the last accumulator reset.
  function automatic logic [10:0] gray_decode(input logic [10:0] gray);
    logic [10:0] value;
    for (int i = 0; i < 11; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  int acc_edge = 0;
  logic [10:0] first_stage [8];
  logic [10:0] stable_last = '0;
  logic [10:0] seen_last = '0;
  logic [10:0] read_last = '0;
  logic busy_last = 1'b0;
  int stable_edge [2048];
  int seen_edge [2048];
  bit in_sum_block = 1'b0;
  logic [10:0] block_end = '0;
  int block_first_edge = 0;
  int last_step_edge = -1000;
  int start_edge = -1000;
  int steps_in_run = 0;
  int waiting_blocks = 0;
  int whole_blocks = 0;
  int latency_errors = 0;
  int seen_latency_errors = 0;
  int length_errors = 0;
  int uncommitted_reads = 0;
  int idle_copy_errors = 0;
  int drop_errors = 0;
  int starts_watched = 0;
  int held_at_end = 0;
  int latency_low = 99;
  int latency_high = -1;

  always @(negedge acc_clk) begin : acc_watch
    logic [10:0] stable_now, seen_now, read_now, wanted;
    logic busy_now;
    stable_now = gray_decode(dut.commit_sync.dst_gray);
    seen_now = dut.commit_pointer_seen;
    read_now = dut.read_pointer;
    busy_now = dut.sums.busy;
    if (dut.acc_side_rst) begin
      acc_edge = 0;
      for (int i = 0; i < 2048; i++) begin
        stable_edge[i] = 0;
        seen_edge[i] = 0;
      end
      in_sum_block = 1'b0;
      last_step_edge = -1000;
      start_edge = -1000;
    end else begin
      acc_edge++;
      first_stage[acc_edge % 8] = gray_decode(dut.commit_sync.bits.meta);
      if (stable_now != stable_last)
        stable_edge[stable_now] = acc_edge;
      if (seen_now != seen_last)
        seen_edge[seen_now] = acc_edge;

      // Check the idle copy, the last one on the start edge
      if (acc_edge > 8 && !busy_last && read_now !== seen_last) begin
        if (idle_copy_errors < 4)
          $display("  read pointer %0d at %t while idle, commit pointer seen %0d", read_now, $realtime, seen_last);
        idle_copy_errors++;
      end
      if (busy_now && !busy_last && acc_edge > 8) begin
        wanted = first_stage[(acc_edge - 2 - COMMIT_REGISTERED) % 8];
        starts_watched++;
        start_edge = acc_edge;
        steps_in_run = 0;
        if (read_now !== wanted) begin
          if (drop_errors < 4)
            $display("  start at %t took read pointer %0d, first synchronizer stage held %0d %0d edges before",
                     $realtime, read_now, wanted, 2 + COMMIT_REGISTERED);
          drop_errors++;
        end
      end
      if (!busy_now && busy_last)
        held_at_end = int'(11'(seen_now - read_now));

      // Time each step against the commit it reads
      if (busy_last && read_now == read_last + 11'd1) begin
        steps_in_run++;
        if (11'(seen_last - read_last) == 0 || 11'(seen_last - read_last) > FIFO_DEPTH)
          uncommitted_reads++;
        if (!in_sum_block) begin
          in_sum_block = 1'b1;
          block_first_edge = acc_edge;
          block_end = read_last + 11'(ROWS);
          if (stable_edge[block_end] > last_step_edge && stable_edge[block_end] >= start_edge) begin
            waiting_blocks++;
            if (acc_edge - stable_edge[block_end] < latency_low)
              latency_low = acc_edge - stable_edge[block_end];
            if (acc_edge - stable_edge[block_end] > latency_high)
              latency_high = acc_edge - stable_edge[block_end];
            if (acc_edge - stable_edge[block_end] < 1 + COMMIT_REGISTERED
                || acc_edge - stable_edge[block_end] > 2 + COMMIT_REGISTERED) begin
              if (latency_errors < 4)
                $display("  block to pointer %0d: first step at %t, %0d edges after the second stage showed its commit",
                         block_end, $realtime, acc_edge - stable_edge[block_end]);
              latency_errors++;
            end
            if (acc_edge - seen_edge[block_end] < 1 || acc_edge - seen_edge[block_end] > 2) begin
              if (seen_latency_errors < 4)
                $display("  block to pointer %0d: first step at %t, %0d edges after commit_pointer_seen changed",
                         block_end, $realtime, acc_edge - seen_edge[block_end]);
              seen_latency_errors++;
            end
          end
        end
        if (read_now == block_end) begin
          in_sum_block = 1'b0;
          last_step_edge = acc_edge;
          whole_blocks++;
          if (acc_edge - block_first_edge != 2 * (ROWS - 1)) begin
            if (length_errors < 4)
              $display("  block to pointer %0d: %0d edges from the first to the last step", block_end,
                       acc_edge - block_first_edge);
            length_errors++;
          end
        end
      end else if (read_now != read_last) begin
        in_sum_block = 1'b0;
      end
    end
    stable_last = stable_now;
    seen_last = seen_now;
    read_last = read_now;
    busy_last = busy_now;
  end

  // Watch the FIFO and the block choice on the processing clock
  int most_held = 0;
  int most_waiting_taken = 0;
  int most_waiting_skipped = 0;
  int skipped_for_room = 0;
  longint taken_cycles[$];

  always @(negedge proc_clk) begin : proc_watch
    int held;
    proc_cycle++;
    if (!dut.proc_side_rst && !dut.acc_side_rst) begin
      held = int'(11'(dut.input_side.write_pointer - dut.read_pointer));
      if (held > most_held)
        most_held = held;
      if (dut.input_side.in_valid && dut.input_side.in_first && dut.input_side.active) begin
        held = int'(11'(dut.commit_pointer - dut.read_pointer));
        if (!dut.input_side.skip_next) begin
          if (!dut.input_side.room)
            skipped_for_room++;
          if (held > most_waiting_taken)
            most_waiting_taken = held;
        end else if (held > most_waiting_skipped) begin
          most_waiting_skipped = held;
        end
        if (dut.input_side.tap_taken)
          taken_cycles.push_back(proc_cycle);
      end
    end
  end

  // Check that the blocks of a whole accumulation were taken back to back
  // and summed. Every second block of the schedule carries 1026 taps, the
  // fastest rate of a calibration (53.44 M values/s).
  task automatic back_to_back(input string what);
    bit spaced;
    spaced = taken_cycles.size() >= case_blocks;
    for (int n = 1; n < case_blocks && n < taken_cycles.size(); n++)
      spaced &= taken_cycles[n] - taken_cycles[n-1] == 2 * SPACING;
    check(spaced && skipped_for_room == 0 && steps_in_run == ROWS * case_blocks,
          $sformatf("%s: %0d blocks taken every %0d cycles, %0d skipped for room, %0d steps summed", what,
                    taken_cycles.size(), 2 * SPACING, skipped_for_room, steps_in_run));
    $display("  %s: %0d blocks taken %0d cycles apart, %0.2f M values/s, %0d steps summed", what, taken_cycles.size(),
             taken_cycles.size() > 1 ? taken_cycles[1] - taken_cycles[0] : 0, 1.0e3 * TAPS / (8.334 * 2 * SPACING),
             steps_in_run);
  endtask

  // Scramble the settings while idle
  always @(negedge ctrl_clk) begin
    if (!hold_settings) begin
      blocks = 27'($urandom);
      shift = 4'($urandom);
      window = 1'($urandom);
      clean_only = ~clean_only;
    end
  end

  task automatic settings(input int spectrum);
    @(posedge ctrl_clk);
    hold_settings = 1'b1;
    blocks = 27'(case_blocks);
    shift = 4'(case_shift);
    window = case_window != 0;
    clean_only = clean != 0;
  endtask

  // Pulse start and arm the stream plan
  task automatic pulse_start(input int spectrum, output bit accepted);
    int earlier;
    earlier = starts_accepted;
    plan_spectrum = spectrum;
    plan_count = case_blocks;
    plan_armed = 1'b1;
    start = 1'b1;
    @(posedge ctrl_clk);
    #0.002;
    accepted = starts_accepted != earlier;
    @(negedge ctrl_clk);
    start = 1'b0;
    if (accepted) begin
      next_model = -1;
      delivered_at = 0;
      expected_skipped = 0;
      taken_cycles.delete();
    end else begin
      plan_armed = 1'b0;
    end
  endtask

  // Wait for ready or give up
  task automatic wait_ready();
    realtime limit;
    limit = $realtime + 200000;
    while (ready !== 1'b1 && $realtime < limit)
      @(posedge ctrl_clk);
    if (ready !== 1'b1) begin
      check(1'b0, $sformatf("ready low for 200 us up to %t", $realtime));
      report();
    end
  endtask

  // Start about 100 cycles into a block
  task automatic start_aligned(input int spectrum);
    bit accepted;
    int tries;
    settings(spectrum);
    tries = 0;
    accepted = 1'b0;
    while (!accepted) begin
      wait_ready();
      @(blocks_begun);
      repeat (ALIGN) @(negedge proc_clk);
      @(negedge ctrl_clk);
      if (ready !== 1'b1)
        continue;
      pulse_start(spectrum, accepted);
      tries++;
      if (tries > 4)
        $fatal(1, "%s: no start accepted", label);
    end
    $display("  accumulation of spectrum %0d started at %t", spectrum, $realtime);
  endtask

  task automatic wait_done(input int spectrum, output bit seen);
    realtime limit;
    seen = 1'b0;
    limit = $realtime + ((clean != 0 ? 4 : 2) * case_blocks + 8) * SPACING * 8.4 + 100000;
    while (!seen && $realtime < limit) begin
      @(posedge ctrl_clk);
      seen = !ctrl_rst && done === 1'b1;
    end
    if (!seen)
      $display("  no done for spectrum %0d by %t", spectrum, $realtime);
  endtask

  // Read back and compare every sum
  task automatic read_back(input int spectrum, input string what);
    int errors;
    int index;
    logic [63:0] want;
    errors = 0;
    for (int cycle = 0; cycle < WORDS + 2; cycle++) begin
      @(negedge ctrl_clk);
      if (cycle >= 2) begin
        index = cycle - 2;
        want = sums[spectrum * WORDS + index];
        if (read_data !== want) begin
          if (errors < 4)
            $display("  %s: step %0d sum %0d read 0x%016h, expected 0x%016h", what, index / 4 + 1, index % 4,
                     read_data, want);
          errors++;
        end
      end
      if (cycle < WORDS) begin
        read_step = 9'(cycle / 4 + 1);
        read_sum = 2'(cycle % 4);
      end else begin
        read_step = 9'($urandom);
        read_sum = 2'($urandom);
      end
    end
    check(errors == 0, $sformatf("%s: %0d of %0d sums differ", what, errors, WORDS));
    if (errors == 0)
      $display("  %s: all %0d sums match", what, WORDS);
    check(clipped === 16'(expected_clipped[spectrum] > 65535 ? 65535 : expected_clipped[spectrum]),
          $sformatf("%s: clipped %0d, expected %0d", what, clipped, expected_clipped[spectrum]));
    check(skipped === 16'(expected_skipped),
          $sformatf("%s: skipped %0d after the read-back, expected %0d", what, skipped, expected_skipped));
  endtask

  // Run one whole accumulation
  task automatic accumulate(input int spectrum, input string what);
    bit seen;
    if (cut != 0)
      plan_cut(spectrum);
    start_aligned(spectrum);
    if (violate_static != 0) begin
      wait (next_model == 1);
      @(negedge ctrl_clk);
      shift = shift + 4'd1;
    end
    wait_done(spectrum, seen);
    check(seen, $sformatf("%s: done seen", what));
    if (cut == 0 && clean == 0)
      back_to_back(what);
    if (clean != 0)
      check(skipped_for_room == 0 && steps_in_run == ROWS * case_blocks,
            $sformatf("%s: %0d blocks skipped for room, %0d steps summed", what, skipped_for_room, steps_in_run));
    @(negedge ctrl_clk);
    check(skipped === 16'(expected_skipped),
          $sformatf("%s: skipped %0d at done, expected %0d", what, skipped, expected_skipped));
    $display("  %s: skipped %0d, %0d clipped blocks passed over", what, skipped, expected_skipped);
    repeat (2) @(negedge ctrl_clk);
    check(valid === 1'b1 && busy === 1'b0, $sformatf("%s: valid %0d and busy %0d after done", what, valid, busy));
    if (seen)
      read_back(spectrum, what);
    hold_settings = 1'b0;
  endtask

  // Abandon an accumulation by alignment lost while the sums work through a
  // committed block, then start again in the first control cycle of ready
  task automatic abandon_case(input int spectrum);
    bit accepted;
    bit seen;
    logic [10:0] committed;
    int ready_cycles;
    start_aligned(spectrum);
    committed = dut.commit_pointer;
    wait (dut.commit_pointer != committed);
    repeat (200) @(negedge acc_clk);
    check(dut.sums.busy === 1'b1 && in_sum_block, "abandon: sums in a committed block at the loss");
    abandon_pending = 1'b1;
    busy_fell = 1'b0;
    outstanding = 1'b0;
    valid_rule = 1;
    since_start = 0;
    @(negedge proc_clk) alignment_lost = 1'b1;
    $display("  alignment lost at %t in model block %0d", $realtime, current_model);
    repeat (4) @(negedge proc_clk);
    alignment_lost = 1'b0;

    // Start in the first control cycle of ready, away from a first tap
    ready_cycles = 0;
    while (ready !== 1'b1) begin
      @(negedge ctrl_clk);
      ready_cycles++;
    end
    if (proc_cycle - first_tap_cycle > SPACING - 24) begin
      @(blocks_begun);
      repeat (ALIGN) @(negedge proc_clk);
      @(negedge ctrl_clk);
    end
    $display("  sums stopped with %0d entries held, start in the first control cycle of ready", held_at_end);
    check(busy_fell, "abandon: busy fell with no done");
    check(held_at_end > 0, $sformatf("abandon: %0d entries held in the FIFO when the sums stopped", held_at_end));
    pulse_start(spectrum, accepted);
    $display("  start %0s %0d control cycles after the loss", accepted ? "accepted" : "refused", ready_cycles);
    if (!accepted)
      start_aligned(spectrum);
    abandon_pending = 1'b0;
    wait_done(spectrum, seen);
    check(seen, "abandon: done of the new accumulation seen");
    repeat (2) @(negedge ctrl_clk);
    check(valid === 1'b1 && busy === 1'b0, $sformatf("abandon: valid %0d and busy %0d after done", valid, busy));
    if (seen)
      read_back(spectrum, "abandon, accumulation after it");
    hold_settings = 1'b0;
  endtask

  // Choose the taken block to cut
  task automatic plan_cut(input int spectrum);
    cut_model = spectrum == 0 ? 1 : 0;
    cut_taps = spectrum == 0 ? 600 : TAPS - 1;
  endtask

  // Reset one domain in mid-accumulation
  task automatic reset_case(input string domain, input int spectrum);
    bit accepted;
    bit seen;
    int errors_before;
    string what;
    what = $sformatf("%s reset", domain);

    start_aligned(spectrum);
    wait (current_model == 1 && current_tap >= 500);
    #3.3;
    abandon_pending = 1'b1;
    busy_fell = 1'b0;
    outstanding = 1'b0;
    valid_rule = 1;
    since_start = 0;
    $display("  %s domain reset asserted at %t in model block 1", domain, $realtime);

    case (domain)
      "proc": begin
        proc_rst = 1'b1;
        repeat (40) @(negedge proc_clk);
        proc_rst = 1'b0;
        #0.002;
      end
      "acc": begin
        acc_rst = 1'b1;
        repeat (40) @(negedge acc_clk);
        @(blocks_begun);
        repeat (ALIGN) @(negedge proc_clk);
        @(negedge acc_clk);
        acc_rst = 1'b0;
        #0.002;
      end
      default: begin
        ctrl_rst = 1'b1;
        start = 1'b0;
        repeat (20) @(negedge ctrl_clk);
        @(blocks_begun);
        repeat (ALIGN) @(negedge proc_clk);
        @(negedge ctrl_clk);
        ctrl_rst = 1'b0;
      end
    endcase
    $display("  %s domain reset released at %t, start in the first control cycle after it", domain, $realtime);

    // Start in the first control cycle after the release
    pulse_start(spectrum, accepted);
    if (accepted) begin
      $display("  start in the first cycle was accepted");
    end else begin
      $display("  start in the first cycle was refused, ready low");
      start_aligned(spectrum);
    end
    check(busy_fell, $sformatf("%s: busy fell before the next start", what));
    abandon_pending = 1'b0;
    check(proc_rst === 1'b0 && acc_rst === 1'b0 && ctrl_rst === 1'b0, $sformatf("%s: released", what));

    wait_done(spectrum, seen);
    check(seen, $sformatf("%s: done of the new accumulation seen", what));
    repeat (2) @(negedge ctrl_clk);
    check(valid === 1'b1 && busy === 1'b0, $sformatf("%s: valid %0d and busy %0d after done", what, valid, busy));
    if (seen)
      read_back(spectrum, $sformatf("%s, accumulation after it", what));
    hold_settings = 1'b0;
  endtask

  // Release the resets and run the accumulations
  initial begin : control
    wait (loaded);
    #113;
    @(negedge proc_clk) proc_rst = 1'b0;
    #37;
    @(negedge acc_clk) acc_rst = 1'b0;
    #71;
    @(negedge ctrl_clk) ctrl_rst = 1'b0;

    repeat (1000) begin
      if (ready === 1'b1)
        break;
      @(posedge ctrl_clk);
    end
    check(ready === 1'b1 && busy === 1'b0 && valid === 1'b0,
          $sformatf("ready %0d, busy %0d, valid %0d after the resets", ready, busy, valid));

    if (reset_domain != "none") begin
      reset_case(reset_domain, 0);
    end else if (abandon != 0) begin
      abandon_case(0);
    end else begin
      for (int n = 0; n < spectra; n++)
        accumulate(n, $sformatf("spectrum %0d", n));
    end

    repeat (200) @(negedge ctrl_clk);
    report();
  end

  // Report the protocol counts
  task automatic report();
    finished = 1'b1;
    check(done_errors == 0, $sformatf("%0d done pulses against the protocol", done_errors));
    check(valid_errors == 0, $sformatf("%0d cycles of valid against the protocol", valid_errors));
    check(ready_errors == 0, $sformatf("%0d cycles of ready with the accumulator domain in reset", ready_errors));
    check(static_errors == 0, $sformatf("%0d cycles with a static input changed while busy", static_errors));
    check(unknown_count == 0, $sformatf("%0d cycles with unknown control outputs", unknown_count));
    check(edge_errors == 0, $sformatf("%0d changes of the control outputs between control edges", edge_errors));
    check(follow_errors == 0, $sformatf("skipped count: %0d of %0d checks 2 us after a first tap behind the count",
                                        follow_errors, follow_checks));
    $display("  skipped count followed in %0d checks", follow_checks);
    $display("  %0d starts accepted, %0d done pulses", starts_accepted, done_count);

    // FIFO cycle behaviour
    $display("  FIFO: first step %0d to %0d edges after the second stage shows the commit in %0d waiting blocks",
             latency_low, latency_high, waiting_blocks);
    $display("  FIFO: at most %0d entries held, %0d waiting at a first tap that may be taken, %0d after a taken block",
             most_held, most_waiting_taken, most_waiting_skipped);
    check(waiting_blocks > 0 && latency_errors == 0,
          $sformatf("FIFO: first step %0d to %0d edges after the second stage shows the commit, in %0d waiting blocks",
                    latency_low, latency_high, waiting_blocks));
    check(seen_latency_errors == 0, $sformatf("FIFO: %0d first steps not 1 or 2 edges after commit_pointer_seen",
                                              seen_latency_errors));
    check(whole_blocks > 0 && length_errors == 0,
          $sformatf("FIFO: %0d of %0d blocks not 1020 edges from first to last step", length_errors, whole_blocks));
    check(uncommitted_reads == 0, $sformatf("FIFO: %0d steps read an entry not committed", uncommitted_reads));
    check(starts_watched > 0 && idle_copy_errors == 0 && drop_errors == 0,
          $sformatf("FIFO: %0d starts, %0d idle cycles without the copy, %0d starts not on the first stage %0d edges before",
                    starts_watched, idle_copy_errors, drop_errors, 2 + COMMIT_REGISTERED));
    check(most_held <= FIFO_DEPTH, $sformatf("FIFO: at most %0d entries held, %0d allowed", most_held, FIFO_DEPTH));
    check(most_waiting_taken <= MOST_WAITING,
          $sformatf("FIFO: at most %0d entries waiting at the first tap of a block taken (%0d after a taken block)",
                    most_waiting_taken, most_waiting_skipped));
    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0)
      $fatal(1, "%s failed", label);
    $finish;
  endtask

  initial begin
    #20ms;
    $fatal(1, "%s timed out", label);
  end

endmodule
