module cci_gain_lms #(
    parameter [31:0] GAIN_DEFAULT = 32'h00004189
) (
    input             clk,
    input             rst_n,
    input      [15:0] template_i,
    input      [15:0] template_q,
    input             ahead_frame_start,
    input             ahead_active,
    input             cfg_lms_enable,
    input      [5:0]  cfg_mu,
    input             gain_load,
    input      [31:0] gain_value,
    input      [11:0] lms_cos,
    input      [11:0] lms_sin,
    input      [18:0] residual,
    output reg [17:0] scaled_i,
    output reg [17:0] scaled_q,
    output     [31:0] gain_in_use
);

    localparam WIDTH = 33;
    localparam [WIDTH-1:0] ROUNDING = 8192;
    // tQ*GQ enters inverted, and its two rows each need one added back
    localparam [WIDTH-1:0] ROUNDING_NEGATED = 8192 + 2;

    // stage 7: template transport
    reg [15:0] template_i_7;
    reg [15:0] template_q_7;

    always @(posedge clk) begin
        template_i_7 <= template_i;
        template_q_7 <= template_q;
    end

    // lms step
    wire        commit;
    wire [24:0] delta_i;
    wire [24:0] delta_q;

    cci_lms_update u_lms (
        .clk(clk),
        .rst_n(rst_n),
        .ahead_update(ahead_frame_start & ahead_active & cfg_lms_enable),
        .ahead_mu(cfg_mu),
        .template_i(template_i_7),
        .template_q(template_q_7),
        .carrier_cos(lms_cos),
        .carrier_sin(lms_sin),
        .residual(residual),
        .commit(commit),
        .delta_i(delta_i),
        .delta_q(delta_q)
    );

    // gain accumulators
    // a host load is taken in the cycle that describes the sample after the wrap and is delayed so that it reaches the replica of that sample.
    reg [5:0] load_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_delay <= 6'd0;
        else
            load_delay <= {load_delay[4:0], gain_load};
    end

    wire load = load_delay[5];

    reg [23:0] gain_i_acc;
    reg [23:0] gain_q_acc;

    wire [25:0] stepped_i = {{2{gain_i_acc[23]}}, gain_i_acc} + {delta_i[24], delta_i};
    wire [25:0] stepped_q = {{2{gain_q_acc[23]}}, gain_q_acc} - {delta_q[24], delta_q};
    wire [23:0] limited_i = (stepped_i[25:23] == {3{stepped_i[23]}}) ? stepped_i[23:0] : {stepped_i[25], {23{~stepped_i[25]}}};
    wire [23:0] limited_q = (stepped_q[25:23] == {3{stepped_q[23]}}) ? stepped_q[23:0] : {stepped_q[25], {23{~stepped_q[25]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_i_acc <= {GAIN_DEFAULT[15:0], 8'd0};
            gain_q_acc <= {GAIN_DEFAULT[31:16], 8'd0};
        end else if (load) begin
            gain_i_acc <= {gain_value[15:0], 8'd0};
            gain_q_acc <= {gain_value[31:16], 8'd0};
        end else if (commit) begin
            gain_i_acc <= limited_i;
            gain_q_acc <= limited_q;
        end
    end

    // gain in use, one register beside the multipliers
    reg [15:0] gain_i;
    reg [15:0] gain_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_i <= GAIN_DEFAULT[15:0];
            gain_q <= GAIN_DEFAULT[31:16];
        end else begin
            gain_i <= gain_i_acc[23:8];
            gain_q <= gain_q_acc[23:8];
        end
    end

    assign gain_in_use = {gain_q, gain_i};

    // stage 8: each product to two rows
    wire [WIDTH-1:0] ii_sum;
    wire [WIDTH-1:0] ii_carry;
    wire [WIDTH-1:0] qq_sum;
    wire [WIDTH-1:0] qq_carry;
    wire [WIDTH-1:0] iq_sum;
    wire [WIDTH-1:0] iq_carry;
    wire [WIDTH-1:0] qi_sum;
    wire [WIDTH-1:0] qi_carry;

    cci_product_rows #(
        .A_WIDTH(16),
        .B_WIDTH(16),
        .WIDTH(WIDTH)
    ) u_template_i_gain_i (
        .a(template_i_7),
        .b(gain_i),
        .sum(ii_sum),
        .carry(ii_carry)
    );

    cci_product_rows #(
        .A_WIDTH(16),
        .B_WIDTH(16),
        .WIDTH(WIDTH)
    ) u_template_q_gain_q (
        .a(template_q_7),
        .b(gain_q),
        .sum(qq_sum),
        .carry(qq_carry)
    );

    cci_product_rows #(
        .A_WIDTH(16),
        .B_WIDTH(16),
        .WIDTH(WIDTH)
    ) u_template_i_gain_q (
        .a(template_i_7),
        .b(gain_q),
        .sum(iq_sum),
        .carry(iq_carry)
    );

    cci_product_rows #(
        .A_WIDTH(16),
        .B_WIDTH(16),
        .WIDTH(WIDTH)
    ) u_template_q_gain_i (
        .a(template_q_7),
        .b(gain_i),
        .sum(qi_sum),
        .carry(qi_carry)
    );

    reg [4*WIDTH-1:0] rows_i_8;
    reg [4*WIDTH-1:0] rows_q_8;

    always @(posedge clk) begin
        rows_i_8 <= {~qq_carry, ~qq_sum, ii_carry, ii_sum};
        rows_q_8 <= {qi_carry, qi_sum, iq_carry, iq_sum};
    end

    // stage 9: pair sum to two rows
    wire [WIDTH-1:0] total_i_sum;
    wire [WIDTH-1:0] total_i_carry;
    wire [WIDTH-1:0] total_q_sum;
    wire [WIDTH-1:0] total_q_carry;

    cci_carry_save_tree #(
        .ROWS(5),
        .WIDTH(WIDTH)
    ) u_sum_i (
        .rows({ROUNDING_NEGATED, rows_i_8}),
        .sum(total_i_sum),
        .carry(total_i_carry)
    );

    cci_carry_save_tree #(
        .ROWS(5),
        .WIDTH(WIDTH)
    ) u_sum_q (
        .rows({ROUNDING, rows_q_8}),
        .sum(total_q_sum),
        .carry(total_q_carry)
    );

    reg [WIDTH-1:0] sum_i_9;
    reg [WIDTH-1:0] carry_i_9;
    reg [WIDTH-1:0] sum_q_9;
    reg [WIDTH-1:0] carry_q_9;

    always @(posedge clk) begin
        sum_i_9 <= total_i_sum;
        carry_i_9 <= total_i_carry;
        sum_q_9 <= total_q_sum;
        carry_q_9 <= total_q_carry;
    end

    // stage 10: carry-propagate add, round and saturate
    wire [18:0] rounded_i;
    wire [18:0] rounded_q;
    wire [13:0] unused_fraction_i;
    wire [13:0] unused_fraction_q;

    assign {rounded_i, unused_fraction_i} = sum_i_9 + carry_i_9;
    assign {rounded_q, unused_fraction_q} = sum_q_9 + carry_q_9;

    always @(posedge clk) begin
        scaled_i <= (rounded_i[18] == rounded_i[17]) ? rounded_i[17:0] : {rounded_i[18], {17{~rounded_i[18]}}};
        scaled_q <= (rounded_q[18] == rounded_q[17]) ? rounded_q[17:0] : {rounded_q[18], {17{~rounded_q[18]}}};
    end

endmodule
