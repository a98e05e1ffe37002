// Host register frames

// Frame of 48 bits at 25 MHz and 100 ns of high select, in control cycles
localparam int HOST_FRAME    = 101;
localparam int HOST_READ_AT  = 19;
localparam int HOST_SAMPLE   = 12;
localparam int HOST_WRITE_AT = 99;

// Present one access for a control cycle, as host_spi hands it over
task automatic pulse_access(input bit write, input logic [6:0] address, input logic [31:0] value);
    access_valid = 1'b1;
    access_write = write;
    access_address = address;
    access_data = value;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = 1'b0;
endtask

task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    repeat (HOST_WRITE_AT) @(negedge clk);
    pulse_access(1'b1, address, value);
    repeat (HOST_FRAME - HOST_WRITE_AT - 1) @(negedge clk);
endtask

task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    repeat (HOST_READ_AT) @(negedge clk);
    pulse_access(1'b0, address, 32'd0);
    repeat (HOST_SAMPLE - 1) @(negedge clk);
    value = read_data;
    repeat (HOST_FRAME - HOST_READ_AT - HOST_SAMPLE) @(negedge clk);
endtask
