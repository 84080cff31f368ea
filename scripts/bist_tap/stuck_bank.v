// Gather bank with one stuck cell

`timescale 1ns/1ps

module bist_stuck_256x32 (
    output wire [31:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [31:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    // Hold word 3, bit 5 at 1 on every write, the same cell that +sram_fault sticks in every bank
    wire [31:0] write_data = (addr_in == 8'd3) ? (wd_in | 32'd32) : wd_in;

    fakeram7_256x32 u_mem (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (ce_in)
    );

endmodule
