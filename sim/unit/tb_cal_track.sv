// Tracking solver testbench

`timescale 1ns / 1ps

module tb_cal_track;

  localparam int ROWS = 511;
  localparam int WORDS = 4 * ROWS;
  localparam int FIELDS = 22;
  localparam int CASES = 64;
  localparam int WAIT_LIMIT = 600000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic start = 1'b0;
  logic abort = 1'b0;
  logic [26:0] blocks = '0;
  logic [2:0] update_shift = '0;
  logic [14:0] window_bits = '0;
  logic [14:0] step_bits = '0;
  logic saturated = 1'b0;
  logic signed [31:0] theta [3];
  logic signed [31:0] reference [3];
  logic busy;
  logic done;

  logic [8:0] sum_step;
  logic [1:0] sum_part;
  logic [63:0] sum_data = '0;

  logic [11:0] rom_address;
  logic [35:0] rom_data;
  logic [35:0] unused_data;

  logic signed [31:0] result [3];
  logic changed;
  logic [8:0] pairs;
  logic few;
  logic [2:0] held;
  logic rejected;
  logic clamped;
  logic at_window;
  logic correlated;

  cal_basis_rom rom (
    .clk(clk),
    .address_a(rom_address),
    .data_a(rom_data),
    .address_b(12'd0),
    .data_b(unused_data)
  );

  cal_track dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .abort(abort),
    .blocks(blocks),
    .update_shift(update_shift),
    .window_bits(window_bits),
    .step_bits(step_bits),
    .saturated(saturated),
    .theta(theta),
    .reference(reference),
    .busy(busy),
    .done(done),
    .sum_step(sum_step),
    .sum_part(sum_part),
    .sum_data(sum_data),
    .rom_address(rom_address),
    .rom_data(rom_data),
    .result(result),
    .changed(changed),
    .pairs(pairs),
    .few(few),
    .held(held),
    .rejected(rejected),
    .clamped(clamped),
    .at_window(at_window),
    .correlated(correlated)
  );

  always #10 clk = ~clk;

  string label;
  string folder;
  string interrupt;
  int cycle_limit = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAILED: %s", what);
    end
  endtask

  // Load one case
  longint expect_value[FIELDS];
  logic [63:0] sums[WORDS];
  string case_name;

  task automatic load_case(input string name);
    int fd;
    int count;
    longint item;
    logic [63:0] value;
    case_name = name;
    fd = $fopen({folder, "/", name, "/expect.txt"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/%s/expect.txt", folder, name);
    count = 0;
    while (count < FIELDS && $fscanf(fd, "%d", item) == 1) begin
      expect_value[count] = item;
      count++;
    end
    $fclose(fd);
    if (count != FIELDS)
      $fatal(1, "%s/expect.txt holds %0d values", name, count);

    fd = $fopen({folder, "/", name, "/sums.hex"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/sums.hex", name);
    count = 0;
    while (count < WORDS && $fscanf(fd, "%h", value) == 1) begin
      sums[count] = value;
      count++;
    end
    $fclose(fd);
    if (count != WORDS)
      $fatal(1, "%s/sums.hex holds %0d words", name, count);
  endtask

  // Model the accumulator read port, two cycles from step and part to data as in cal_acc_sum_ram
  int read_index = -1;

  always @(posedge clk) begin
    read_index <= sum_step >= 9'd1 && sum_step <= 9'd511 ? (int'(sum_step) - 1) * 4 + int'(sum_part) : -1;
    sum_data <= read_index >= 0 ? sums[read_index] : 64'hdeadbeefdeadbeef;
  end

  // Icarus can return 1 from $isunknown inside a larger expression, so the reduction is used.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic logic [127:0] outputs_word();
    return {result[0], result[1], result[2], changed, pairs, few, held, rejected, clamped, at_window, correlated};
  endfunction

  // Match done pulses to accepted starts, and hold the outputs from done to the next start
  int accepted = 0;
  int done_count = 0;
  int outstanding = 0;
  int protocol_errors = 0;
  int hold_errors = 0;
  int unknown_count = 0;
  bit done_last = 1'b0;
  bit holding = 1'b0;
  logic [127:0] held_outputs;

  task automatic protocol_error(input string what);
    if (protocol_errors < 6)
      $display("  %s at %t", what, $realtime);
    protocol_errors++;
  endtask

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      outstanding <= 0;
      holding <= 1'b0;
      done_last <= 1'b0;
    end else begin
      if (unknown({busy, done}))
        protocol_error("busy or done unknown");
      if (holding && outputs_word() !== held_outputs) begin
        if (hold_errors < 4)
          $display("  outputs moved after done at %t", $realtime);
        hold_errors++;
      end
      if (abort && busy === 1'b1) begin
        outstanding <= 0;
      end else if (start && busy === 1'b0) begin
        accepted <= accepted + 1;
        outstanding <= outstanding + 1;
        holding <= 1'b0;
      end
      if (done === 1'b1) begin
        done_count <= done_count + 1;
        if (done_last)
          protocol_error("done longer than one cycle");
        else if (outstanding == 0)
          protocol_error("done with no start outstanding");
        else
          outstanding <= 0;
        if (unknown(outputs_word()))
          protocol_error("unknown outputs at done");
        holding <= 1'b1;
        held_outputs <= outputs_word();
      end
      done_last <= done === 1'b1;
    end
  end

  // Drive the inputs of the loaded case, or random values while the outputs only hold
  task automatic drive_case();
    blocks = 27'(expect_value[0]);
    update_shift = 3'(expect_value[1]);
    window_bits = 15'(expect_value[2]);
    step_bits = 15'(expect_value[3]);
    saturated = expect_value[4] != 0;
    for (int p = 0; p < 3; p++) begin
      theta[p] = 32'(expect_value[5 + p]);
      reference[p] = 32'(expect_value[8 + p]);
    end
  endtask

  task automatic scribble();
    blocks = 27'($urandom);
    update_shift = 3'($urandom);
    window_bits = 15'($urandom);
    step_bits = 15'($urandom);
    saturated = 1'($urandom);
    for (int p = 0; p < 3; p++) begin
      theta[p] = $urandom;
      reference[p] = $urandom;
    end
  endtask

  // Pulse start on this negative edge or the next
  task automatic pulse_start(input bit now);
    if (!now)
      @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Wait for done, pulsing start again at cycle stray of the run, which must be ignored
  task automatic wait_done(input int stray, output bit seen, output int cycles);
    cycles = 1;
    seen = 1'b0;
    while (!seen && cycles < WAIT_LIMIT) begin
      if (cycles == stray && busy === 1'b1)
        start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles++;
      seen = done === 1'b1;
    end
  endtask

  // Compare every output with the case at done
  task automatic compare(input string what);
    string text;
    for (int p = 0; p < 3; p++)
      check(longint'(result[p]) == expect_value[11 + p],
            $sformatf("%s: result[%0d] %0d, expected %0d", what, p, result[p], expect_value[11 + p]));
    check(changed === (expect_value[14] != 0), $sformatf("%s: changed %0d, expected %0d", what, changed, expect_value[14]));
    check(pairs === 9'(expect_value[15]), $sformatf("%s: pairs %0d, expected %0d", what, pairs, expect_value[15]));
    check(few === (expect_value[16] != 0), $sformatf("%s: few %0d, expected %0d", what, few, expect_value[16]));
    check(held === 3'(expect_value[17]), $sformatf("%s: held %03b, expected %03b", what, held, 3'(expect_value[17])));
    check(rejected === (expect_value[18] != 0), $sformatf("%s: rejected %0d, expected %0d", what, rejected, expect_value[18]));
    check(clamped === (expect_value[19] != 0), $sformatf("%s: clamped %0d, expected %0d", what, clamped, expect_value[19]));
    check(at_window === (expect_value[20] != 0),
          $sformatf("%s: at_window %0d, expected %0d", what, at_window, expect_value[20]));
    check(correlated === (expect_value[21] != 0),
          $sformatf("%s: correlated %0d, expected %0d", what, correlated, expect_value[21]));
  endtask

  // Run one update of the loaded case and check it
  int most_cycles = 0;
  int longest_pairs = 0;

  task automatic update(input string what, input int stray, input bit now, output int cycles);
    bit seen;
    int failures_before;
    int gap;
    int settle;
    string rate;
    string verdict;
    drive_case();
    failures_before = failed;
    pulse_start(now);
    wait_done(stray, seen, cycles);
    check(seen, $sformatf("%s: done within %0d cycles", what, WAIT_LIMIT));
    if (!seen) begin
      report();
    end
    compare(what);
    if (cycle_limit > 0)
      check(cycles <= cycle_limit, $sformatf("%s: %0d cycles, above the limit of %0d", what, cycles, cycle_limit));
    if (cycles > most_cycles) begin
      most_cycles = cycles;
      longest_pairs = int'(expect_value[15]);
    end
    rate = "";
    if (expect_value[15] > 0)
      rate = $sformatf(" (%0d cycles per pair)", cycles / int'(expect_value[15]));
    verdict = failed == failures_before ? "" : ", FAILED";
    $display("  %s: %0d cycles, %0d pairs%s, result %0d %0d %0d, held %03b%s", what, cycles, pairs, rate,
             result[0], result[1], result[2], held, verdict);

    // Change every input once busy has fallen, while the outputs must hold, then wait a random gap
    @(negedge clk);
    settle = 0;
    while (busy !== 1'b0 && settle < 16) begin
      @(negedge clk);
      settle++;
    end
    check(busy === 1'b0, $sformatf("%s: busy %0d 16 cycles after done", what, busy));
    scribble();
    gap = 2 + $urandom_range(30);
    repeat (gap) @(negedge clk);
    compare({what, ", held until the next start"});
  endtask

  // Stop an update part of the way through by abort or by a control reset
  // With wait_out the bench first waits past the end of the update for a done that must not come,
  // otherwise it starts again in the first cycle after the abort or the reset.
  task automatic interrupted(input string how, input int at, input int clean_cycles, input bit wait_out);
    string what;
    string next;
    int waited;
    int done_before;
    int cycles;
    what = $sformatf("%s, %s at cycle %0d", case_name, how, at);
    drive_case();
    pulse_start(1'b0);
    repeat (at - 1) @(negedge clk);
    check(busy === 1'b1, $sformatf("%s: busy before the %s", what, how));
    done_before = done_count;
    if (how == "abort") begin
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      check(busy === 1'b0, $sformatf("%s: busy %0d in the cycle after abort", what, busy));
    end else begin
      #3.1;
      rst = 1'b1;
      #1;
      check(busy === 1'b0 && done === 1'b0, $sformatf("%s: busy %0d, done %0d in reset", what, busy, done));
      repeat (3) @(negedge clk);
      check(busy === 1'b0 && done === 1'b0, $sformatf("%s: busy %0d, done %0d in reset", what, busy, done));
      rst = 1'b0;
    end

    // Wait out the rest of the update and more, with no done
    waited = 0;
    while (wait_out && waited < clean_cycles - at + 200) begin
      @(negedge clk);
      waited++;
      if (done === 1'b1 || busy !== 1'b0)
        break;
    end
    check(done_count == done_before && done !== 1'b1 && busy === 1'b0,
          $sformatf("%s: busy %0d, %0d done pulses after the %s", what, busy, done_count - done_before, how));

    // Start again in the first cycle after the abort or the reset, and expect the whole update
    next = "start in the first cycle after it";
    if (wait_out)
      next = "later start";
    update({what, ", ", next}, 0, !wait_out, cycles);
    check(done_count == done_before + 1, $sformatf("%s: %0d done pulses for one start", what, done_count - done_before));
    check(cycles == clean_cycles, $sformatf("%s: next update took %0d cycles, the clean one %0d", what, cycles, clean_cycles));
  endtask

  // Split +cases=a,b,c
  string names[CASES];
  int count = 0;

  task automatic parse_cases(input string text);
    string name;
    text = {text, ","};
    name = "";
    for (int c = 0; c < text.len(); c++) begin
      if (text[c] == ",") begin
        if (name.len() > 0) begin
          names[count] = name;
          count++;
        end
        name = "";
      end else begin
        name = {name, text.substr(c, c)};
      end
    end
  endtask

  initial begin : control
    string list;
    int clean;
    int cycles;
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors folder");
    if (!$value$plusargs("cases=%s", list))
      $fatal(1, "no +cases");
    if (!$value$plusargs("label=%s", label))
      label = "track";
    if (!$value$plusargs("interrupt=%s", interrupt))
      interrupt = "none";
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    parse_cases(list);
    $display("%s: %0d cases, interrupt %s, cycle limit %0d", label, count, interrupt, cycle_limit);
    for (int p = 0; p < 3; p++) begin
      theta[p] = '0;
      reference[p] = '0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check(busy === 1'b0 && done === 1'b0, $sformatf("busy %0d, done %0d after reset", busy, done));

    // Run the first case clean, then with a start while busy, which must not change the update
    load_case(names[0]);
    update(names[0], 0, 1'b0, clean);
    update({names[0], ", start while busy"}, clean / 2, 1'b0, cycles);
    check(cycles == clean, $sformatf("%s: %0d cycles with a start while busy, %0d without", names[0], cycles, clean));

    // Stop it by abort or by a control reset at a quarter, half and three quarters, and near its end
    if (interrupt == "abort" || interrupt == "reset") begin
      for (int part = 1; part <= 3; part++)
        interrupted(interrupt, clean * part / 4 > 2 ? clean * part / 4 : 2, clean, part != 2);
      interrupted(interrupt, clean > 12 ? clean - 10 : 2, clean, 1'b0);
    end

    // Pulse abort while idle, which must leave the outputs as they are
    if (interrupt == "abort") begin
      @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      repeat (4) @(negedge clk);
      compare({names[0], ", abort while idle"});
    end

    for (int n = 1; n < count; n++) begin
      load_case(names[n]);
      update(names[n], 3 + $urandom_range(40), 1'b0, cycles);
    end
    report();
  end

  // Report the protocol counts
  task automatic report();
    check(protocol_errors == 0, $sformatf("%0d cycles against the start and done protocol", protocol_errors));
    check(hold_errors == 0, $sformatf("%0d cycles with outputs moved between done and the next start", hold_errors));
    check(outstanding == 0 && done_count > 0, $sformatf("%0d done pulses, %0d starts outstanding", done_count, outstanding));
    $display("%s: longest update %0d cycles with %0d pairs", label, most_cycles, longest_pairs);
    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0)
      $fatal(1, "%s failed", label);
    $finish;
  endtask

  initial begin
    #10s;
    $fatal(1, "%s timed out", label);
  end

endmodule
