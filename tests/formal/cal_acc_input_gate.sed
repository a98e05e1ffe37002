# Tie clean_only low and keep the skipped toggle inside, as calibration uses the unit
/^    input  logic        clean_only,$/d
/^    output logic        skip_toggle,$/d
s/^    localparam int          SCALE_LATENCY = 7;$/    logic clean_only, skip_toggle;\n    assign clean_only = 1'b0;\n\n&/
