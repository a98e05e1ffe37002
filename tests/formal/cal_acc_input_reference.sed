# Give the reference the clip and block count inputs, which it ignores
s/^    input  logic \[55:0\] tap_data,$/    input  logic [55:0] tap_data,\n    input  logic        tap_clipped,/
s/^    input  logic        window,$/    input  logic        window,\n    input  logic [26:0] blocks,/
