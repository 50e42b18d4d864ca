module cci_product_rows #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 13,
    parameter WIDTH = 29
) (
    input  [A_WIDTH-1:0] a,
    input  [B_WIDTH-1:0] b,
    output [WIDTH-1:0]   sum,
    output [WIDTH-1:0]   carry
);

    // baugh-wooley correction for the inverted sign products, reduced modulo 2^WIDTH
    localparam [63:0] CORRECTION = (64'd1 << (A_WIDTH - 1)) + (64'd1 << (B_WIDTH - 1)) - (64'd1 << (A_WIDTH + B_WIDTH - 1));

    localparam [A_WIDTH-1:0] SIGN_MASK = {1'b1, {(A_WIDTH - 1){1'b0}}};

    reg [(B_WIDTH+1)*WIDTH-1:0] rows;
    reg [A_WIDTH-1:0]           selected;
    reg [WIDTH-1:0]             extended;
    integer j;

    always @* begin
        for (j = 0; j < B_WIDTH; j = j + 1) begin
            selected = a & {A_WIDTH{b[j]}};
            extended = {{(WIDTH - A_WIDTH){1'b0}}, selected ^ ((j == B_WIDTH - 1) ? ~SIGN_MASK : SIGN_MASK)};
            rows[j*WIDTH +: WIDTH] = extended << j;
        end
        rows[B_WIDTH*WIDTH +: WIDTH] = CORRECTION[WIDTH-1:0];
    end

    cci_carry_save_tree #(
        .ROWS(B_WIDTH + 1),
        .WIDTH(WIDTH)
    ) u_tree (
        .rows(rows),
        .sum(sum),
        .carry(carry)
    );

endmodule
