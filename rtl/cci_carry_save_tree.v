module cci_carry_save_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input      [ROWS*WIDTH-1:0] rows,
    output reg [WIDTH-1:0]      sum,
    output reg [WIDTH-1:0]      carry
);

    function integer rows_after;
        input integer count;
        begin
            rows_after = (count / 3) * 2 + count % 3;
        end
    endfunction

    function integer rows_at;
        input integer level;
        integer k;
        begin
            rows_at = ROWS;
            for (k = 0; k < level; k = k + 1)
                rows_at = rows_after(rows_at);
        end
    endfunction

    function integer level_count;
        input integer count;
        integer k;
        integer remaining;
        begin
            level_count = 0;
            remaining = count;
            for (k = 0; k < 64; k = k + 1) begin
                if (remaining > 2) begin
                    remaining = rows_after(remaining);
                    level_count = level_count + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    // one procedure for the whole tree, so that an event simulator evaluates it once per input change
    reg [WIDTH-1:0] current [0:ROWS-1];
    reg [WIDTH-1:0] reduced [0:ROWS-1];
    reg [WIDTH-1:0] x;
    reg [WIDTH-1:0] y;
    reg [WIDTH-1:0] z;
    integer level;
    integer group;
    integer spare;
    integer index;

    always @* begin
        for (index = 0; index < ROWS; index = index + 1)
            current[index] = rows[index*WIDTH +: WIDTH];
        for (level = 0; level < LEVELS; level = level + 1) begin
            for (index = 0; index < ROWS; index = index + 1)
                reduced[index] = {WIDTH{1'b0}};
            for (group = 0; group < rows_at(level) / 3; group = group + 1) begin
                x = current[3 * group];
                y = current[3 * group + 1];
                z = current[3 * group + 2];
                reduced[2 * group] = x ^ y ^ z;
                reduced[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            end
            for (spare = 0; spare < rows_at(level) % 3; spare = spare + 1)
                reduced[2 * (rows_at(level) / 3) + spare] = current[3 * (rows_at(level) / 3) + spare];
            for (index = 0; index < ROWS; index = index + 1)
                current[index] = reduced[index];
        end
        sum = current[0];
        carry = current[1];
    end

endmodule
