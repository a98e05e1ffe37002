// Solver testbench

`timescale 1ns / 1ps

module tb_cal_solver;

  localparam int ROWS = 511;
  localparam int WORDS = 4 * ROWS;
  localparam int ROM_WORDS = 3075;
  localparam int SLOTS = 16;
  localparam int HEADER = 19;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic theta_rst = 1'b1;

  logic command_valid = 1'b0;
  logic [1:0] command = '0;
  logic input_select = 1'b0;
  logic [1:0] shape = '0;
  logic [26:0] blocks = '0;
  logic [15:0] clipped = '0;
  logic [3:0] shift = 4'd5;
  logic busy;
  logic done;

  logic [8:0] sum_step;
  logic [1:0] sum_part;
  logic [63:0] sum_data = '0;

  logic [11:0] rom_address;
  logic [35:0] rom_data;
  logic [11:0] check_address = '0;
  logic [35:0] check_data;

  logic signed [31:0] theta [2][3];
  logic [9:0] qualified [2];
  logic [1:0] changed;
  logic [1:0] tilt_missing;
  logic [1:0] injection_missing;
  logic [1:0] saturated;

  cal_basis_rom rom (
    .clk(clk),
    .address_a(rom_address),
    .data_a(rom_data),
    .address_b(check_address),
    .data_b(check_data)
  );

  logic signed [31:0] theta_new [2][3];
  logic signed [31:0] no_track [3];
  logic               calibrate_commit = 1'b0, commit_input = 1'b0;
  logic signed [31:0] reference_theta [2][3];
  logic [1:0]         no_reference;

  cal_solver dut (
    .clk(clk),
    .rst(rst),
    .command_valid(command_valid),
    .command(command),
    .input_select(input_select),
    .shape(shape),
    .blocks(blocks),
    .clipped(clipped),
    .shift(shift),
    .busy(busy),
    .done(done),
    .sum_step(sum_step),
    .sum_part(sum_part),
    .sum_data(sum_data),
    .rom_address(rom_address),
    .rom_data(rom_data),
    .theta(theta),
    .theta_new(theta_new),
    .qualified(qualified),
    .changed(changed),
    .tilt_missing(tilt_missing),
    .injection_missing(injection_missing),
    .saturated(saturated)
  );

  // Keep theta in the store, as the top level does, and commit it as the
  // sequencer does with the bank request
  assign no_track = '{0, 0, 0};

  cal_theta store (
    .clk(clk),
    .rst(theta_rst),
    .solver_theta(theta_new),
    .calibrate_commit(calibrate_commit),
    .track_commit(1'b0),
    .commit_input(commit_input),
    .commit_bank(1'b0),
    .track_theta(no_track),
    .banks_known(1'b0),
    .active_bank(2'b00),
    .theta(theta),
    .reference_theta(reference_theta),
    .no_reference(no_reference)
  );

  always #10 clk = ~clk;

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] ADD = 2'd1;
  localparam logic [1:0] SOLVE = 2'd2;

  string label;
  string folder;
  string pairs;
  int rounds = 0;
  int reset_solve = 0;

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

  // Load a case once
  string case_name[SLOTS];
  longint expect_value[SLOTS][HEADER + 12];
  logic [63:0] sums[SLOTS][2][WORDS];
  logic [35:0] basis[ROM_WORDS];
  int slots = 0;

  task automatic load_case(input string name, output int slot);
    int fd;
    int count;
    longint item;
    logic [63:0] value;
    slot = -1;
    for (int s = 0; s < slots; s++)
      if (case_name[s] == name)
        slot = s;
    if (slot >= 0)
      return;
    slot = slots;
    slots++;
    case_name[slot] = name;

    fd = $fopen({folder, "/", name, "/expect.txt"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s/%s/expect.txt", folder, name);
    count = 0;
    while ($fscanf(fd, "%d", item) == 1 && count < HEADER + 12) begin
      expect_value[slot][count] = item;
      count++;
    end
    $fclose(fd);
    if (count != HEADER + 6 * expect_value[slot][0])
      $fatal(1, "%s/expect.txt holds %0d values", name, count);

    for (int n = 0; n < expect_value[slot][0]; n++) begin
      fd = $fopen($sformatf("%s/%s/sums%0d.hex", folder, name, n), "r");
      if (fd == 0)
        $fatal(1, "cannot open sums%0d.hex of %s", n, name);
      count = 0;
      while (count < WORDS && $fscanf(fd, "%h", value) == 1) begin
        sums[slot][n][count] = value;
        count++;
      end
      $fclose(fd);
      if (count != WORDS)
        $fatal(1, "sums%0d.hex of %s holds %0d words", n, name, count);
    end
  endtask

  // Look up expectation fields
  function automatic longint field(input int slot, input int index);
    return expect_value[slot][index];
  endfunction

  function automatic longint accumulation(input int slot, input int n, input int index);
    return expect_value[slot][HEADER + 6 * n + index];
  endfunction

  // Model the accumulator read port
  int serve_slot = 0;
  int serve_spectrum = 0;
  int read_index = -1;

  always @(posedge clk) begin
    read_index <= sum_step >= 9'd1 && sum_step <= 9'd511 ? (int'(sum_step) - 1) * 4 + int'(sum_part) : -1;
    sum_data <= read_index >= 0 ? sums[serve_slot][serve_spectrum][read_index] : 64'hdeadbeefdeadbeef;
  end

  // Count accepted commands and done pulses
  int done_count = 0;
  int done_errors = 0;
  int accepted = 0;
  bit done_last = 1'b0;
  int unknown_count = 0;

  // Match done to accepted commands, none outstanding after a reset
  always @(posedge clk) begin
    if (rst)
      accepted <= done_count;
    else if (command_valid && !busy)
      accepted <= accepted + 1;
    if (!rst && done) begin
      done_count <= done_count + 1;
      if (done_last || done_count >= accepted) begin
        if (done_errors < 4 && done_last)
          $display("  done at %t longer than one cycle", $realtime);
        else if (done_errors < 4)
          $display("  done at %t with no command outstanding", $realtime);
        done_errors++;
      end
    end
    done_last <= !rst && done;
    if (!rst && unknown({busy, done, changed, tilt_missing, injection_missing, saturated, qualified[0], qualified[1],
                         theta[0][0], theta[0][1], theta[0][2], theta[1][0], theta[1][1], theta[1][2]})) begin
      if (unknown_count < 4)
        $display("  unknown outputs at %t", $realtime);
      unknown_count++;
    end
  end

  // Icarus can return 1 from $isunknown inside a larger expression, so the reduction is used.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // Send one command when idle
  int cycles;

  task automatic send(input logic [1:0] code, input int select, input int slot, input int spectrum);
    int waited;
    @(negedge clk);
    waited = 0;
    while (busy !== 1'b0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (busy !== 1'b0) begin
      check(1'b0, $sformatf("busy %0d for 1000 cycles before command %0d", busy, code));
      report();
    end
    serve_slot = slot;
    serve_spectrum = spectrum;
    command_valid = 1'b1;
    command = code;
    input_select = select[0];
    if (code == ADD) begin
      shape = 2'(accumulation(slot, spectrum, 0));
      blocks = 27'(field(slot, 1));
      shift = 4'(field(slot, 2));
      clipped = 16'(accumulation(slot, spectrum, 1) > 65535 ? 65535 : accumulation(slot, spectrum, 1));
    end else begin
      shape = 2'($urandom);
      blocks = 27'($urandom);
      clipped = 16'($urandom);
    end
    @(negedge clk);
    command_valid = 1'b0;
    command = 2'($urandom);
    input_select = 1'($urandom);
    shape = 2'($urandom);
    blocks = 27'($urandom);
    clipped = 16'($urandom);
  endtask

  // Wait for done
  // A stray command while busy must be ignored.
  // End the test at the first command that never finishes
  task automatic wait_done(input logic [1:0] code, input int select, input int stray, output bit seen);
    int limit;
    limit = code == ADD ? 400000 : 50000;
    cycles = 1;
    seen = done === 1'b1;
    while (!seen && cycles < limit) begin
      if (stray != 0 && cycles == stray && busy === 1'b1) begin
        command_valid = 1'b1;
        command = code == SOLVE ? CLEAR : SOLVE;
        input_select = select[0];
        @(negedge clk);
        command_valid = 1'b0;
        cycles++;
        seen = done === 1'b1;
        continue;
      end
      @(negedge clk);
      cycles++;
      seen = done === 1'b1;
    end
    if (!seen) begin
      check(1'b0, $sformatf("no done %0d cycles after command %0d on input %0d", cycles, code, select));
      report();
    end
  endtask

  task automatic issue(input logic [1:0] code, input int select, input int slot, input int spectrum,
                       input int stray, output bit seen);
    send(code, select, slot, spectrum);
    wait_done(code, select, stray, seen);
  endtask

  function automatic longint sat32(input longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483647)
      return -64'sd2147483647;
    return value;
  endfunction

  // Track the expected theta
  longint model_theta[2][3];
  longint solved_model[2][3];
  int solve_cycles = 0;

  // Compare theta of both inputs
  // Take over a wrong theta once it is reported, so that later rounds are judged on their own fit.
  task automatic check_theta(input string what);
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < 3; p++) begin
        check(longint'(theta[i][p]) == model_theta[i][p],
              $sformatf("%s: theta[%0d][%0d] %0d, expected %0d", what, i, p, theta[i][p], model_theta[i][p]));
        model_theta[i][p] = longint'(theta[i][p]);
      end
  endtask

  // Clear, add and solve both inputs in sequencer order
  task automatic round(input int slot0, input int slot1, input string what, input int reset_at);
    int slot[2];
    int spectra[2];
    int count;
    bit seen;
    longint want;
    slot[0] = slot0;
    slot[1] = slot1;
    spectra[0] = int'(field(slot0, 0));
    spectra[1] = int'(field(slot1, 0));
    $display("  %s: input 0 %s, input 1 %s", what, case_name[slot0], case_name[slot1]);

    for (int i = 0; i < 2; i++) begin
      issue(CLEAR, i, slot[i], 0, 0, seen);
      check(seen, $sformatf("%s: clear %0d done", what, i));
      check(tilt_missing[i] === 1'b0 && injection_missing[i] === 1'b0 && saturated[i] === 1'b0,
            $sformatf("%s: flags of input %0d low after clear", what, i));
    end

    count = spectra[0] > spectra[1] ? spectra[0] : spectra[1];
    for (int n = 0; n < count; n++)
      for (int i = 0; i < 2; i++)
        if (n < spectra[i]) begin
          if (reset_at < 0 && n == 0 && i == 0) begin
            send(ADD, i, slot[i], n);
            repeat (-reset_at - 1) @(negedge clk);
            check(busy === 1'b1 && done_count < accepted, $sformatf("%s: add still running at the reset", what));
            control_reset(what);
            return;
          end
          issue(ADD, i, slot[i], n, 25, seen);
          check(seen, $sformatf("%s: add of spectrum %0d to input %0d done", what, n, i));
          $display("    add of spectrum %0d to input %0d: %0d cycles", n, i, cycles);
        end

    for (int i = 0; i < 2; i++) begin
      if (reset_at > 0 && i == 0) begin
        send(SOLVE, i, slot[i], 0);
        repeat (reset_at - 1) @(negedge clk);
        check(busy === 1'b1 && done_count < accepted, $sformatf("%s: solve still running at the reset", what));
        control_reset(what);
        return;
      end
      issue(SOLVE, i, slot[i], 0, 7, seen);
      check(seen, $sformatf("%s: solve of input %0d done", what, i));
      if (i == 0 && reset_at == 0)
        solve_cycles = cycles;
      $display("    solve of input %0d: %0d cycles", i, cycles);

      // Check the outcome of this input, with theta kept until the commit
      if (field(slot[i], 6) != 0) begin
        for (int p = 0; p < 3; p++) begin
          solved_model[i][p] = sat32(model_theta[i][p] - field(slot[i], 10 + p));
          check(longint'(theta_new[i][p]) == solved_model[i][p],
                $sformatf("%s: solved theta[%0d][%0d] %0d, expected %0d", what, i, p, theta_new[i][p],
                          solved_model[i][p]));
        end
      end
      check_theta($sformatf("%s, after the solve of input %0d", what, i));
      check(qualified[i] === 10'(field(slot[i], 4)),
            $sformatf("%s: qualified[%0d] %0d, expected %0d", what, i, qualified[i], field(slot[i], 4)));
      check(changed[i] === (field(slot[i], 6) != 0),
            $sformatf("%s: changed[%0d] %0d, expected %0d", what, i, changed[i], field(slot[i], 6)));
      check(injection_missing[i] === (field(slot[i], 7) != 0),
            $sformatf("%s: injection_missing[%0d] %0d, expected %0d", what, i, injection_missing[i], field(slot[i], 7)));
      check(tilt_missing[i] === (field(slot[i], 8) != 0),
            $sformatf("%s: tilt_missing[%0d] %0d, expected %0d", what, i, tilt_missing[i], field(slot[i], 8)));
      check(saturated[i] === (field(slot[i], 9) != 0),
            $sformatf("%s: saturated[%0d] %0d, expected %0d", what, i, saturated[i], field(slot[i], 9)));
    end

    // Commit each changed input, which makes its theta the reference too
    for (int i = 0; i < 2; i++)
      if (field(slot[i], 6) != 0) begin
        @(negedge clk);
        calibrate_commit = 1'b1;
        commit_input = 1'(i);
        @(negedge clk);
        calibrate_commit = 1'b0;
        for (int p = 0; p < 3; p++)
          model_theta[i][p] = solved_model[i][p];
      end
    check_theta($sformatf("%s, after the commits", what));
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < 3; p++)
        check(reference_theta[i][p] == theta[i][p],
              $sformatf("%s: reference[%0d][%0d] %0d, theta %0d", what, i, p, reference_theta[i][p], theta[i][p]));
  endtask

  // Reset the control domain
  task automatic control_reset(input string what);
    #3.1;
    rst = 1'b1;
    command_valid = 1'b0;
    $display("    control reset at %t", $realtime);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    check_theta($sformatf("%s, after the control reset", what));
    repeat (2) @(negedge clk);
    check(busy === 1'b0, $sformatf("%s: busy %0d after the control reset", what, busy));
  endtask

  // Compare the whole ROM through port b
  task automatic check_rom();
    int fd;
    int count;
    int errors;
    logic [35:0] value;
    fd = $fopen({folder, "/", case_name[0], "/basis.hex"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open basis.hex");
    count = 0;
    while (count < ROM_WORDS && $fscanf(fd, "%h", value) == 1) begin
      basis[count] = value;
      count++;
    end
    $fclose(fd);
    if (count != ROM_WORDS)
      $fatal(1, "basis.hex holds %0d words", count);
    errors = 0;
    for (int cycle = 0; cycle < ROM_WORDS + 2; cycle++) begin
      @(negedge clk);
      if (cycle >= 2 && check_data !== basis[cycle - 2]) begin
        if (errors < 4)
          $display("  ROM word %0d is 0x%09h, expected 0x%09h", cycle - 2, check_data, basis[cycle - 2]);
        errors++;
      end
      check_address = 12'(cycle < ROM_WORDS ? cycle : 0);
    end
    check(errors == 0, $sformatf("%0d ROM words differ from basis.hex", errors));
    if (errors == 0)
      $display("  basis ROM: all %0d words match", ROM_WORDS);
  endtask

  // Parse +pairs=a:b,c:d into rounds
  int round_slot[8][2];

  task automatic parse_pairs();
    string text;
    string name;
    int slot;
    int side;
    text = {pairs, ","};
    name = "";
    side = 0;
    for (int c = 0; c < text.len(); c++) begin
      if (text[c] == ":" || text[c] == ",") begin
        load_case(name, slot);
        round_slot[rounds][side] = slot;
        if (text[c] == ",") begin
          if (side != 1)
            $fatal(1, "round %0d of +pairs needs two cases", rounds);
          rounds++;
          side = 0;
        end else begin
          side = 1;
        end
        name = "";
      end else begin
        name = {name, text.substr(c, c)};
      end
    end
  endtask

  initial begin : control
    bit seen;
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors folder");
    if (!$value$plusargs("pairs=%s", pairs))
      $fatal(1, "no +pairs");
    if (!$value$plusargs("label=%s", label))
      label = "solver";
    void'($value$plusargs("reset_solve=%d", reset_solve));
    parse_pairs();
    $display("%s: %0d rounds, reset in mid-solve %0d", label, rounds, reset_solve);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    theta_rst = 1'b0;
    repeat (4) @(negedge clk);
    check(busy === 1'b0, "busy low after reset");
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < 3; p++)
        model_theta[i][p] = 0;
    check_theta("after reset");
    check_rom();

    for (int r = 0; r < rounds; r++) begin
      round(round_slot[r][0], round_slot[r][1], $sformatf("round %0d", r + 1), 0);

      // Reset in mid-add and at three points of the solve
      if (reset_solve != 0 && r == rounds - 1) begin
        round(round_slot[r][0], round_slot[r][1], $sformatf("round %0d, reset in mid-add", r + 1), -300);
        for (int part = 1; part <= 3; part++)
          round(round_slot[r][0], round_slot[r][1], $sformatf("round %0d, reset at %0d/4 of the solve", r + 1, part),
                solve_cycles * part / 4 > 0 ? solve_cycles * part / 4 : 1);
        round(round_slot[r][0], round_slot[r][1], $sformatf("round %0d after the resets", r + 1), 0);
      end
    end

    // Clear theta by the board reset
    @(negedge clk);
    theta_rst = 1'b1;
    repeat (2) @(negedge clk);
    theta_rst = 1'b0;
    @(negedge clk);
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < 3; p++)
        model_theta[i][p] = 0;
    check_theta("after theta_rst");

    repeat (20) @(negedge clk);
    report();
  end

  // Report the protocol counts
  task automatic report();
    check(done_errors == 0, $sformatf("%0d done pulses against the protocol", done_errors));
    check(done_count == accepted, $sformatf("%0d done pulses for %0d accepted commands", done_count, accepted));
    check(unknown_count == 0, $sformatf("%0d cycles with unknown outputs", unknown_count));
    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed != 0)
      $fatal(1, "%s failed", label);
    $finish;
  endtask

  initial begin
    #400ms;
    $fatal(1, "%s timed out", label);
  end

endmodule
