module cci_envelope (
    input clk,
    input signed [15:0] in_i,
    input signed [15:0] in_q,
    output reg [15:0] envelope
);

    reg [15:0] magnitude_i;
    reg [15:0] magnitude_q;

    wire [15:0] absolute_i = in_i[15] ? 16'd0 - in_i : in_i;
    wire [15:0] absolute_q = in_q[15] ? 16'd0 - in_q : in_q;

    wire i_larger = magnitude_i >= magnitude_q;
    wire [15:0] larger = i_larger ? magnitude_i : magnitude_q;
    wire [15:0] smaller = i_larger ? magnitude_q : magnitude_i;

    // magnitudes
    always @(posedge clk) begin
        magnitude_i <= absolute_i;
        magnitude_q <= absolute_q;
    end

    // max plus half min
    always @(posedge clk) begin
        envelope <= larger + (smaller >> 1);
    end

endmodule
