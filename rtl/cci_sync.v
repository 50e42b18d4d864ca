module cci_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage_1;
    reg [WIDTH-1:0] stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= {WIDTH{1'b0}};
            stage_2 <= {WIDTH{1'b0}};
        end else begin
            stage_1 <= d;
            stage_2 <= stage_1;
        end
    end

    assign q = stage_2;

endmodule
