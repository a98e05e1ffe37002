// Chain testbench

`timescale 1ns / 1ps

module tb_chain;

  localparam int PERIOD = 1152;
  localparam int HOP = 960;
  localparam int PAIRS = 1026;
  localparam int FLUSH_PERIODS = 6;

  logic clk = 1'b0;
  logic coef_clk = 1'b0;
  logic rst = 1'b1;
  logic [10:0] sched_count = '0;
  logic sched_run = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_word = '0;
  logic out_valid;
  logic [31:0] out_word;
  logic out_sat;
  logic out_frame;
  logic out_frame_sat;
  logic out_live;
  logic [23:0] out_index;
  logic out_bank;
  logic coef_we = 1'b0;
  logic coef_bank = 1'b0;
  logic [9:0] coef_addr = '0;
  logic [71:0] coef_wdata = '0;
  logic [1:0] bank_req = 2'b00;
  logic active_bank;
  logic tap_valid;
  logic tap_first;
  logic tap_half;
  logic [55:0] tap_data;
  logic tap_clipped;
  logic order_error;

  chain dut (.*);

  always #4.167 clk = ~clk;
  always #10 coef_clk = ~coef_clk;

  string folder;
  string label;
  string plan;
  int passes = 1;
  int offset = 0;
  int reset_pass = 0;
  int cut_first = 0;
  int cut_second = 0;
  int cut_cycles[2];

  logic [63:0] stimulus[$];
  logic [63:0] expected[$];
  logic [63:0] sat_expected[$];
  logic [63:0] tap_expected[$];
  logic [71:0] bank_words[2][1024];
  int clip_expected[$];

  int blocks;
  int pass_number = -1;
  longint cycle = 0;
  longint sync_cycle = 0;
  int first_live = 1;
  int received = 0;
  int tapped = 0;
  int tap_blocks = 0;
  bit tap_started = 1'b0;
  int frames_seen = 0;
  int frame_word = 0;
  int frame_clip = 0;
  int frame_errors = 0;
  int word_errors = 0;
  int tap_errors = 0;
  int bank_errors = 0;
  int start_errors = 0;
  int latency_errors = 0;
  longint latency = -1;
  int word_failures[];
  int passed = 0;
  int failed = 0;
  bit driving_done = 1'b0;
  bit idle_written = 1'b0;

  function automatic longint part(logic [63:0] word, int width, int index);
    logic [63:0] field;
    field = (word >> (width * index)) & ((64'd1 << width) - 1);
    if (field[width-1])
      return longint'(field) - (longint'(1) << width);
    return longint'(field);
  endfunction

  function automatic int bank_of(int block);
    return plan[block] == "1" ? 1 : 0;
  endfunction

  // Read a hex file into one of the queues
  // Icarus cannot pass a queue to a task, so the target is chosen by number.
  task automatic read_hex(input string name, input int target);
    int fd;
    logic [63:0] value;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    while ($fscanf(fd, "%h", value) == 1)
      case (target)
        0: stimulus.push_back(value);
        1: expected.push_back(value);
        2: sat_expected.push_back(value);
        default: tap_expected.push_back(value);
      endcase
    $fclose(fd);
  endtask

  task automatic read_flags(input string name);
    int fd;
    int flag;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    while ($fscanf(fd, "%d", flag) == 1)
      clip_expected.push_back(flag);
    $fclose(fd);
  endtask

  task automatic read_bank(input string name, input int bank);
    int fd;
    int count;
    logic [71:0] value;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    count = 0;
    while (count < 1024 && $fscanf(fd, "%h", value) == 1) begin
      bank_words[bank][count] = value;
      count++;
    end
    $fclose(fd);
    if (count != 1024)
      $fatal(1, "%s holds %0d words", name, count);
  endtask

  task automatic write_bank(input int bank);
    for (int address = 0; address < 1024; address++) begin
      @(negedge coef_clk);
      coef_we = 1'b1;
      coef_bank = bank[0];
      coef_addr = 10'(address);
      coef_wdata = bank_words[bank][address];
    end
    @(negedge coef_clk);
    coef_we = 1'b0;
  endtask

  // Load options and vectors
  initial begin : setup
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors folder");
    if (!$value$plusargs("banks=%s", plan))
      $fatal(1, "no +banks plan");
    if (!$value$plusargs("label=%s", label))
      label = "chain";
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("reset_pass=%d", reset_pass));
    void'($value$plusargs("cut0=%d", cut_first));
    void'($value$plusargs("cut1=%d", cut_second));
    cut_cycles[0] = cut_first;
    cut_cycles[1] = cut_second;

    read_hex({folder, "/in_words.hex"}, 0);
    read_hex({folder, "/out_words.hex"}, 1);
    read_hex({folder, "/out_sat.hex"}, 2);
    read_hex({folder, "/tap.hex"}, 3);
    read_bank({folder, "/bank0.hex"}, 0);
    read_bank({folder, "/bank1.hex"}, 1);
    read_flags({folder, "/clip_blocks.txt"});
    if (expected.size() == 0 || expected.size() % HOP != 0)
      $fatal(1, "out_words.hex holds %0d words, not whole blocks", expected.size());
    blocks = expected.size() / HOP;
    if (stimulus.size() < blocks * HOP + 32)
      $fatal(1, "in_words.hex holds %0d words, too few for %0d blocks", stimulus.size(), blocks);
    if (sat_expected.size() != blocks * HOP
        || tap_expected.size() != blocks * PAIRS)
      $fatal(1, "vector files differ in length");
    if (plan.len() != blocks)
      $fatal(1, "bank plan %s does not cover %0d blocks", plan, blocks);
    word_failures = new[blocks];
    $display("%s: %0d blocks, banks %s, %0d syncs", label, blocks, plan, passes);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Load the first bank before the sync and the other one during traffic
  initial begin : control
    wait (blocks > 0);
    write_bank(bank_of(0));
    bank_req = 2'b01 << bank_of(0);
    $display("  bank %0d written and requested", bank_of(0));
    write_bank(1 - bank_of(0));
    idle_written = 1'b1;
    $display("  bank %0d written during traffic", 1 - bank_of(0));
  end

  // Request each block's bank while the block before it is in the pair unit
  always @(posedge clk) begin
    if (!rst && pass_number >= 0 && tap_valid && tap_first && tap_blocks < blocks) begin
      if (active_bank != 1'(bank_of(tap_blocks))) begin
        if (bank_errors < 4)
          $display("  active_bank %0d in block %0d", active_bank, tap_blocks);
        bank_errors++;
      end
      if (tap_blocks + 1 < blocks) begin
        if (bank_of(tap_blocks + 1) != bank_of(0) && !idle_written)
          $fatal(1, "bank %0d not written in time", 1 - bank_of(0));
        bank_req <= 2'b01 << bank_of(tap_blocks + 1);
      end
      tap_blocks++;
    end
  end

  // Run the schedule from each sync and feed words on its input slots
  // A later sync jumps the count back to 0 from the middle of a period, as a sync from the
  // controller does, and the schedule keeps running after the last pass.
  task automatic run_period(input int period, input int length, input bit feed);
    int slot;
    int word_index;
    for (int c = 0; c < length; c++) begin
      sched_run = 1'b1;
      sched_count = 11'(c);
      slot = c % 6;
      word_index = HOP * period + 5 * (c / 6) + slot;
      in_valid = slot != 5;
      in_word = (feed && slot != 5 && word_index < stimulus.size()) ? 32'(stimulus[word_index]) : 32'd0;
      @(negedge clk);
    end
  endtask

  initial begin : drive
    wait (blocks > 0);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (bank_req != 2'b00);
    repeat (20 + offset) @(negedge clk);

    for (int pass = 0; pass < passes; pass++) begin
      pass_number = pass;
      received = 0;
      tapped = 0;
      tap_blocks = 0;
      tap_started = 1'b0;
      first_live = 1;
      frames_seen = 0;
      sync_cycle = cycle;
      $display("  sync %0d at cycle %0d", pass, sync_cycle);

      // Reset the processing domain in mid-traffic and sync in the first cycle after it ends
      if (reset_pass != 0 && pass == 0 && pass + 1 < passes) begin
        run_period(0, PERIOD, 1'b1);
        run_period(1, PERIOD, 1'b1);
        run_period(2, 500, 1'b1);
        #3 rst = 1'b1;
        $display("  processing reset in mid-traffic at cycle %0d", cycle);
        repeat (10) @(negedge clk);
        bank_req = 2'b01 << bank_of(0);
        rst = 1'b0;
        continue;
      end

      // Sync again in mid-stream, while clipped words are in the framing and the flag delay
      if (pass < 2 && cut_cycles[pass] > 0 && pass + 1 < passes) begin
        for (int period = 0; PERIOD * period < cut_cycles[pass]; period++)
          run_period(period, cut_cycles[pass] - PERIOD * period < PERIOD ? cut_cycles[pass] - PERIOD * period
                                                                        : PERIOD, 1'b1);
        $display("  sync %0d cut after %0d cycles at cycle %0d", pass, cut_cycles[pass], cycle);
        bank_req = 2'b01 << bank_of(0);
        continue;
      end

      for (int period = 0; period < blocks + FLUSH_PERIODS; period++)
        run_period(period, PERIOD, 1'b1);
      if (pass + 1 < passes) begin
        bank_req = 2'b01 << bank_of(0);
        run_period(0, 300 + 97 * pass + offset, 1'b0);
      end
    end
    driving_done = 1'b1;
    forever run_period(0, PERIOD, 1'b0);
  end

  // Check live output words, their frames and the latency
  always @(posedge clk) begin
    longint n;
    longint word_latency;
    if (!rst && pass_number >= 0 && out_frame && out_live && received < blocks * HOP) begin
      if (first_live != 0) begin
        n = longint'($signed(out_index)) >>> 1;
        $display("  first live frame index %0d (word %0d)", $signed(out_index), n);
        if (n != 0) begin
          $display("  first live frame should hold word 0, the first kept word of block 0");
          start_errors++;
        end
        received = int'(n);
        if (received < 0)
          received = 0;
        first_live = 0;
      end
      if (out_index !== 24'(2 * received)) begin
        if (frame_errors < 4)
          $display("  frame index %0d where word %0d is due", out_index, received);
        frame_errors++;
      end
      frame_clip = 0;
      for (int i = 0; i < 5; i++)
        if (received + i < blocks * HOP && sat_expected[received + i] != 0)
          frame_clip = 1;
      if (out_frame_sat !== 1'(frame_clip)) begin
        if (frame_errors < 4)
          $display("  frame clip flag %0d for words from %0d", out_frame_sat, received);
        frame_errors++;
      end
      frames_seen++;
    end
    if (!rst && pass_number >= 0 && out_valid && out_live && first_live == 0 && received < blocks * HOP) begin
      if (out_word !== 32'(expected[received]) || out_sat !== (sat_expected[received] != 0)) begin
        if (word_errors < 8)
          $display("  word %0d: got %08h clip %0d, expected %08h clip %0d", received, out_word,
                   out_sat, 32'(expected[received]), sat_expected[received] != 0);
        word_errors++;
        word_failures[received / HOP]++;
      end

      // Check that every word leaves a fixed number of cycles after it entered
      n = received;
      begin
        word_latency = cycle - (sync_cycle + PERIOD * (n / HOP) + 6 * ((n % HOP) / 5) + (n % HOP) % 5);
        if (latency < 0) begin
          latency = word_latency;
          $display("  latency %0d cycles from input word to output word", latency);
        end else if (word_latency != latency) begin
          if (latency_errors < 4)
            $display("  word %0d latency %0d, not %0d", n, word_latency, latency);
          latency_errors++;
        end
      end
      received++;
      if (received % HOP == 0)
        $display("  sync %0d block %0d: bank %0d, words %s", pass_number, received / HOP - 1,
                 bank_of(received / HOP - 1), word_failures[received / HOP - 1] == 0 ? "match" : "MISMATCH");
    end
  end

  // Check the accumulator tap
  always @(posedge clk) begin
    int element;
    // Skip the tail of the previous pass, which can leave the unit before the sync reaches it
    if (tap_valid && tap_first)
      tap_started = 1'b1;
    if (!rst && pass_number >= 0 && tap_valid && (tap_started || tap_first) && tapped < blocks * PAIRS) begin
      element = tapped % PAIRS;
      if (tap_first !== (element == 0) || tap_half !== element[0] || unknown(tap_data)
          || longint'($signed(tap_data[27:0])) != part(tap_expected[tapped], 28, 0)
          || longint'($signed(tap_data[55:28])) != part(tap_expected[tapped], 28, 1)) begin
        if (tap_errors < 4)
          $display("  tap mismatch at block %0d element %0d", tapped / PAIRS, element);
        tap_errors++;
      end
      tapped++;
    end
  end

  // Check the clip flag of every tap block against the model
  // Blocks are counted from the chain's own restart, and each flag must be
  // complete when the framing writes word 960 m + 991, 1224 cycles ahead of
  // the block's first tap.
  localparam int FLAG_LEAD = 1224;

  int clip_block = 0;
  int framing_writes = 0;
  longint complete_cycle[64];
  int clip_blocks_checked = 0;
  int clip_blocks_set = 0;
  int clip_errors = 0;
  int lead_errors = 0;

  always @(posedge clk) begin
    int block;
    if (rst || dut.flush) begin
      clip_block <= 0;
      framing_writes <= 0;
    end else begin
      if (dut.framing.in_valid && dut.framing.slot != 3'd5) begin
        if (framing_writes >= HOP + 31 && (framing_writes - HOP - 31) % HOP == 0) begin
          block = (framing_writes - HOP - 31) / HOP;
          if (block < 64)
            complete_cycle[block] <= cycle;
        end
        framing_writes <= framing_writes + 1;
      end
      if (tap_valid && tap_first) begin
        if (clip_block >= clip_expected.size() || clip_block >= 64) begin
          if (clip_errors < 4)
            $display("  no expected clip flag for tap block %0d", clip_block);
          clip_errors++;
        end else begin
          if (tap_clipped !== 1'(clip_expected[clip_block])) begin
            if (clip_errors < 8)
              $display("  tap block %0d: tap_clipped %0d, expected %0d", clip_block, tap_clipped,
                       clip_expected[clip_block]);
            clip_errors++;
          end
          if (framing_writes < HOP * clip_block + 992 || cycle - complete_cycle[clip_block] != FLAG_LEAD) begin
            if (lead_errors < 4)
              $display("  tap block %0d: first tap %0d cycles after word %0d was written, not %0d", clip_block,
                       cycle - complete_cycle[clip_block], HOP * clip_block + 991, FLAG_LEAD);
            lead_errors++;
          end
        end
        clip_blocks_checked++;
        if (tap_clipped === 1'b1)
          clip_blocks_set++;
        clip_block <= clip_block + 1;
      end
    end
  end

  // Flag unknown bits, which would hide from the comparisons
  // Icarus can return 1 from $isunknown inside a larger expression, so the reduction is used.
  int unknown_count = 0;

  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(posedge clk) begin
    if (!rst && pass_number >= 0
        && (unknown({out_valid, out_frame, out_live, tap_valid, order_error, active_bank})
            || (out_valid === 1'b1 && out_live === 1'b1 && unknown({out_word, out_sat}))
            || (out_frame === 1'b1 && out_live === 1'b1 && unknown({out_index, out_frame_sat}))
            || (tap_valid === 1'b1 && unknown({tap_first, tap_half, tap_data}))
            || (tap_valid === 1'b1 && tap_first === 1'b1 && unknown({127'd0, tap_clipped})))) begin
      if (unknown_count < 4)
        $display("  unknown output bits at cycle %0d", cycle);
      unknown_count++;
    end
  end

  // Check that words and clip flags show only in live frames, in reset too
  // The link gates both flags with the live header, so a stray flag never
  // reaches the pins and is caught only here.
  int flag_errors = 0;
  bit reset_taken = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_taken <= 1'b1;
    if (reset_taken
        && ((out_valid === 1'b1 && out_live !== 1'b1)
            || (out_sat === 1'b1 && !(out_valid === 1'b1 && out_live === 1'b1))
            || (out_frame_sat === 1'b1 && !(out_frame === 1'b1 && out_live === 1'b1)))) begin
      if (flag_errors < 4)
        $display("  flags outside a live frame at cycle %0d%s: valid %0d sat %0d frame %0d frame_sat %0d live %0d",
                 cycle, rst ? " in reset" : "", out_valid, out_sat, out_frame, out_frame_sat, out_live);
      flag_errors++;
    end
  end

  // Report
  initial begin : report
    wait (driving_done);
    repeat (10) @(posedge clk);
    if (received != blocks * HOP) begin
      $display("  %0d of %0d output words came out", received, blocks * HOP);
      failed++;
    end
    for (int m = 0; m < blocks; m++)
      if (word_failures[m] == 0) passed++;
      else failed++;
    if (frame_errors == 0 && frames_seen > 0) passed++;
    else begin
      $display("  %0d frame header errors in %0d frames", frame_errors, frames_seen);
      failed++;
    end
    if (tap_errors == 0 && tapped == blocks * PAIRS) passed++;
    else begin
      $display("  %0d tap errors in %0d taps", tap_errors, tapped);
      failed++;
    end
    if (bank_errors == 0) passed++;
    else failed++;
    if (start_errors == 0) passed++;
    else failed++;
    if (latency_errors == 0 && latency > 0) passed++;
    else failed++;
    if (flag_errors == 0) begin
      passed++;
    end else begin
      $display("  %0d cycles with flags outside a live frame", flag_errors);
      failed++;
    end
    if (unknown_count == 0) begin
      passed++;
    end else begin
      $display("  %0d cycles with unknown bits on the outputs", unknown_count);
      failed++;
    end
    $display("  clip flags: %0d tap blocks checked, %0d clipped, %0d wrong, %0d off the %0d-cycle lead",
             clip_blocks_checked, clip_blocks_set, clip_errors, lead_errors, FLAG_LEAD);
    if (clip_errors == 0 && clip_blocks_checked > 0) passed++;
    else failed++;
    if (lead_errors == 0 && clip_blocks_checked > 0) passed++;
    else failed++;
    if (order_error) begin
      $display("  order_error raised");
      failed++;
    end else begin
      passed++;
    end
    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0)
      $fatal(1, "%s failed", label);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "%s timed out", label);
  end

endmodule
