module cci_sram_512x32 (
    input         clk,
    input         select,
    input         write_enable,
    input  [8:0]  address,
    input  [31:0] write_data,
    output [31:0] read_data
);

    wire [31:0] unused_port_1_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0(clk),
        .csb0(~select),
        .web0(~write_enable),
        .wmask0(4'hF),
        .addr0(address),
        .din0(write_data),
        .dout0(read_data),
        .clk1(clk),
        .csb1(1'b1),
        .addr1(9'd0),
        .dout1(unused_port_1_data)
    );

endmodule
