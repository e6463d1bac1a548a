// The 256 x 256 SRAM as a black box for the scan shift simulation
`timescale 1ns/1ps

// The read data stays unknown, so none of it may reach a chain while scan_en is high
module fakeram7_256x256 (
    output wire [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);
    assign rd_out = 'x;
endmodule
