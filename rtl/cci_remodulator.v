module cci_remodulator (
    input             clk,
    input             rst_n,
    input      [17:0] scaled_i,
    input      [17:0] scaled_q,
    input             ahead_active,
    input      [11:0] ahead_cos,
    input      [11:0] ahead_sin,
    output     [11:0] lms_cos,
    output     [11:0] lms_sin,
    output reg [17:0] replica,
    output reg        replica_active
);

    localparam WIDTH = 30;
    // uQ*sin enters inverted, and its two rows each need one added back
    localparam [WIDTH-1:0] ROUNDING_NEGATED = 1024 + 2;

    // carrier and active flag, carried from stage 0 to their stages
    reg [11*12-1:0] cos_delay;
    reg [11*12-1:0] sin_delay;
    reg [12:0]      active_delay;

    always @(posedge clk) begin
        cos_delay <= {cos_delay[10*12-1:0], ahead_cos};
        sin_delay <= {sin_delay[10*12-1:0], ahead_sin};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            active_delay <= 13'd0;
        else
            active_delay <= {active_delay[11:0], ahead_active};
    end

    assign lms_cos = cos_delay[7*12 +: 12];
    assign lms_sin = sin_delay[7*12 +: 12];

    wire [11:0] carrier_cos = cos_delay[10*12 +: 12];
    wire [11:0] carrier_sin = sin_delay[10*12 +: 12];

    // stage 11: each product to two rows
    wire [WIDTH-1:0] ic_sum;
    wire [WIDTH-1:0] ic_carry;
    wire [WIDTH-1:0] qs_sum;
    wire [WIDTH-1:0] qs_carry;

    cci_product_rows #(
        .A_WIDTH(18),
        .B_WIDTH(12),
        .WIDTH(WIDTH)
    ) u_scaled_i_cos (
        .a(scaled_i),
        .b(carrier_cos),
        .sum(ic_sum),
        .carry(ic_carry)
    );

    cci_product_rows #(
        .A_WIDTH(18),
        .B_WIDTH(12),
        .WIDTH(WIDTH)
    ) u_scaled_q_sin (
        .a(scaled_q),
        .b(carrier_sin),
        .sum(qs_sum),
        .carry(qs_carry)
    );

    reg [4*WIDTH-1:0] rows_11;

    always @(posedge clk)
        rows_11 <= {~qs_carry, ~qs_sum, ic_carry, ic_sum};

    // stage 12: difference to two rows
    wire [WIDTH-1:0] total_sum;
    wire [WIDTH-1:0] total_carry;

    cci_carry_save_tree #(
        .ROWS(5),
        .WIDTH(WIDTH)
    ) u_difference (
        .rows({ROUNDING_NEGATED, rows_11}),
        .sum(total_sum),
        .carry(total_carry)
    );

    reg [WIDTH-1:0] sum_12;
    reg [WIDTH-1:0] carry_12;

    always @(posedge clk) begin
        sum_12 <= total_sum;
        carry_12 <= total_carry;
    end

    // stage 13: carry-propagate add, round, saturate and mask
    wire [18:0] rounded;
    wire [10:0] unused_fraction;

    assign {rounded, unused_fraction} = sum_12 + carry_12;

    wire [17:0] limited = (rounded[18] == rounded[17]) ? rounded[17:0] : {rounded[18], {17{~rounded[18]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replica <= 18'd0;
            replica_active <= 1'b0;
        end else begin
            replica <= active_delay[12] ? limited : 18'd0;
            replica_active <= active_delay[12];
        end
    end

endmodule
