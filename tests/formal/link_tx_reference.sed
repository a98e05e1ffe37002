# Release the gearing of the reference one cycle after the link reset, as
# the copies beside each gearing cell now do

/^    \/\/ Send each lane lowest bit first$/i\
    logic reference_gear_rst;\
\
    always_ff @(posedge clk or posedge link_rst)\
        if (link_rst)\
            reference_gear_rst <= 1'b1;\
        else\
            reference_gear_rst <= 1'b0;\

s/\.RST  (link_rst)/.RST  (reference_gear_rst)/
