// Front end and converter pair of one input
`timescale 1ps/1ps

module front_end_model #(
    parameter int SIDE  = 0,
    parameter int DEPTH = 1 << 21
) (
    // Calibration pins and bench controls
    input  logic        inject,
    input  logic        shape,
    input  bit          ignore_inject,
    input  bit          shaping,
    input  bit          live,

    // Converter pins and bench controls, phase 0 first
    input  logic [1:0]  rst_n,
    input  int          mode [2],
    input  longint      data_start,
    input  real         offset_ps [2],
    output logic [1:0]  dco,
    output logic [7:0]  lane,
    output longint      sample [2],
    output real         sample_time [2]
);

    localparam int NORMAL = 0, NOISE = 1, FALLING = 2, RISING = 3, LIVE = 4;
    localparam int SOURCES = 5;

    // Entries are filled this many samples ahead of the converters, so a
    // change of the injection reaches the pins about 40 ns after cal_inject
    localparam int AHEAD = 4;

    for (genvar h = 0; h < 2; h++) begin : converters
        adc_model #(
            .SIDE        (SIDE),
            .HALF        (h),
            .DEPTH       (DEPTH),
            .WANDER_US   (30.0 + 7.0 * (2 * SIDE + h)),
            .WANDER_TURN (0.23 * (2 * SIDE + h))
        ) converter (
            .rst_n       (rst_n[h]),
            .mode        (mode[h]),
            .data_start  (data_start),
            .offset_ps   (offset_ps[h]),
            .dco         (dco[h]),
            .lane        (lane[4 * h +: 4]),
            .sample      (sample[h]),
            .sample_time (sample_time[h])
        );
    end

    // Source streams, packed {b, a} per composite pair
    logic [31:0] normal_words [DEPTH];
    logic [31:0] noise_words [DEPTH];
    logic [31:0] falling_words [DEPTH];
    logic [31:0] rising_words [DEPTH];
    logic [31:0] live_words [DEPTH];
    bit          present [SOURCES];
    string       folder;
    int          log_file;

    function automatic bit load(input string name, input int code);
        string path;
        int handle;
        path = $sformatf("%s/%s%0d.hex", folder, name, SIDE);
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        case (code)
            NORMAL:  $readmemh(path, normal_words);
            NOISE:   $readmemh(path, noise_words);
            FALLING: $readmemh(path, falling_words);
            RISING:  $readmemh(path, rising_words);
            default: $readmemh(path, live_words);
        endcase
        $display("  front end %0d: loaded %s", SIDE, path);
        return 1'b1;
    endfunction

    initial begin
        string out;
        if (!$value$plusargs("vectors=%s", folder))
            folder = ".";
        present[NORMAL]  = load("normal", NORMAL);
        present[NOISE]   = load("noise", NOISE);
        present[FALLING] = load("falling", FALLING);
        present[RISING]  = load("rising", RISING);
        present[LIVE]    = load("live", LIVE);
        if (!$value$plusargs("out=%s", out))
            out = ".";
        log_file = $fopen($sformatf("%s/frontend%0d.txt", out, SIDE), "w");
    end

    // Choose the source from the pins as they are now
    int missing = 0;

    function automatic int source_now();
        int code;
        if ((inject !== 1'b1 || ignore_inject) && live)
            code = LIVE;
        else if (inject !== 1'b1 || ignore_inject)
            code = NORMAL;
        else if (shaping)
            code = shape === 1'b1 ? RISING : FALLING;
        else
            code = NOISE;
        return code;
    endfunction

    function automatic logic [31:0] word_of(input int code, input longint entry);
        case (code)
            NORMAL:  return normal_words[entry];
            NOISE:   return noise_words[entry];
            FALLING: return falling_words[entry];
            RISING:  return rising_words[entry];
            default: return live_words[entry];
        endcase
    endfunction

    // Fill both converters' stimulus ahead of the phase-0 converter
    longint filled = 0;
    longint start_seen = -1;
    int     last_code = -1;
    logic   last_pin = 1'b0;

    always @(sample[0]) begin
        longint target;
        int code;

        // Wait for the bench to give the stream a start
        if (data_start > 0) begin
            if (data_start != start_seen) begin
                start_seen = data_start;
                filled = 0;
                last_code = -1;
                last_pin = 1'b0;
            end
            target = sample[0] - data_start + AHEAD;
            while (filled <= target && filled < DEPTH) begin
                code = source_now();
                if (!present[code]) begin
                    if (missing == 0)
                        $display("[%9.3f us] front end %0d: no stream for source %0d", $realtime / 1.0e6, SIDE, code);
                    missing++;
                end
                converters[0].converter.stimulus[filled] = word_of(code, filled);
                converters[1].converter.stimulus[filled] = word_of(code, filled);
                // Log each change of source or of the injection pin
                if (code != last_code || (inject === 1'b1) != last_pin) begin
                    $fdisplay(log_file, "%0d %0d %0d %0d", filled, code, inject === 1'b1, longint'($realtime));
                    $fflush(log_file);
                    last_code = code;
                    last_pin = inject === 1'b1;
                end
                filled++;
            end
        end
    end

endmodule
