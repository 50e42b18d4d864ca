module cci_interpolator #(
    parameter TAPS = 4
) (
    input             clk,
    input             rst_n,
    input      [28:0] ahead_phase,
    input             ahead_wrap,
    input      [2:0]  ahead_class_low,
    input      [2:0]  ahead_class_high,
    input             next_valid,
    input      [2:0]  next_class_low,
    output reg        cancel_read_valid,
    output reg [2:0]  cancel_read_class,
    output reg [8:0]  cancel_read_word,
    input             cancel_read_grant,
    input      [31:0] read_data,
    output reg [15:0] template_i,
    output reg [15:0] template_q
);

    `include "cci_interp_coeffs.vh"

    localparam integer HALF = TAPS / 2;
    localparam integer PRELOAD = HALF + 2;
    localparam integer FETCH_AHEAD_WORDS = HALF + 1;
    localparam WIDTH = 29;
    localparam [2:0] TAP_COUNT = TAPS[2:0];
    localparam [29:0] PHASE_OFFSET = 30'd471859;
    localparam [10:0] FETCH_AHEAD = FETCH_AHEAD_WORDS[10:0];
    localparam [8:0] FIRST_FETCH = PRELOAD[8:0];
    localparam [2:0] PRELOAD_COUNT = PRELOAD[2:0];
    localparam [WIDTH-1:0] ROUNDING = 2048;

    integer slot;
    integer tap;
    integer coefficient;

    // stage 0: ahead signals
    reg [28:0] phase_0;
    reg        wrap_0;
    reg [2:0]  class_low_0;
    reg [2:0]  class_high_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_0 <= 29'd0;
            wrap_0 <= 1'b0;
            class_low_0 <= 3'd0;
            class_high_0 <= 3'd0;
        end else begin
            phase_0 <= ahead_phase;
            wrap_0 <= ahead_wrap;
            class_low_0 <= ahead_class_low;
            class_high_0 <= ahead_class_high;
        end
    end

    // stage 1: window position and fraction
    wire [9:0]  offset_position;
    wire [4:0]  offset_fraction;
    wire [14:0] unused_offset_low;

    assign {offset_position, offset_fraction, unused_offset_low} = {1'b0, phase_0} + PHASE_OFFSET;

    reg [9:0] position_1;
    reg       wrap_1;
    reg [2:0] class_low_1;
    reg [2:0] class_high_1;
    reg [4:0] fraction_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_1 <= 10'd0;
            wrap_1 <= 1'b0;
            class_low_1 <= 3'd0;
            class_high_1 <= 3'd0;
        end else begin
            position_1 <= offset_position;
            wrap_1 <= wrap_0;
            class_low_1 <= class_low_0;
            class_high_1 <= class_high_0;
        end
    end

    always @(posedge clk)
        fraction_1 <= offset_fraction;

    // stage 2: window step
    reg [9:0] position_2;
    reg       wrap_2;
    reg       step_2;
    reg [4:0] fraction_2;

    wire step = ~wrap_1 & (position_1 != position_2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_2 <= 10'd0;
            wrap_2 <= 1'b0;
            step_2 <= 1'b0;
        end else begin
            position_2 <= position_1;
            wrap_2 <= wrap_1;
            step_2 <= step;
        end
    end

    always @(posedge clk)
        fraction_2 <= fraction_1;

    // word fetch for the current line
    // the word after the window top is requested as soon as the window position allows it, so it arrives several cycles before the next step even when the updater holds the port.
    reg [8:0] fetch_word;
    reg       cancel_read_preload;
    reg       flight_1;
    reg       flight_1_preload;
    reg       flight_2;
    reg       flight_2_preload;

    wire [10:0] fetch_limit = {1'b0, position_1} + FETCH_AHEAD;
    wire fetch_open = ~wrap_1 & ~wrap_2 & (fetch_word <= 9'd507);
    wire want_current = fetch_open & ({2'b00, fetch_word} <= fetch_limit);
    wire [2:0] current_class = (fetch_word < 9'd254) ? class_low_1 : class_high_1;

    // preload of the next line's first words
    // preload reads are spaced ten cycles apart, so that the next line's macro carries at most one of them per frame.
    reg [2:0] preload_issued;
    reg [2:0] preload_filled;
    reg [3:0] preload_wait;

    wire want_preload = next_valid & (preload_issued < PRELOAD_COUNT) & (preload_wait == 4'd0) & ~(cancel_read_valid & cancel_read_preload);

    // read request
    wire grant = cancel_read_valid & cancel_read_grant;
    wire request_free = ~cancel_read_valid | cancel_read_grant;
    wire load_current = want_current & (request_free | cancel_read_preload);
    wire load_preload = ~load_current & want_preload & request_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_read_valid <= 1'b0;
            cancel_read_preload <= 1'b0;
            cancel_read_class <= 3'd0;
            cancel_read_word <= 9'd0;
            fetch_word <= 9'd508;
        end else if (wrap_2) begin
            cancel_read_valid <= 1'b0;
            fetch_word <= FIRST_FETCH;
        end else if (load_current) begin
            cancel_read_valid <= 1'b1;
            cancel_read_preload <= 1'b0;
            cancel_read_class <= current_class;
            cancel_read_word <= fetch_word;
            fetch_word <= fetch_word + 9'd1;
        end else if (load_preload) begin
            cancel_read_valid <= 1'b1;
            cancel_read_preload <= 1'b1;
            cancel_read_class <= next_class_low;
            cancel_read_word <= {6'd0, preload_issued};
        end else if (grant) begin
            cancel_read_valid <= 1'b0;
        end
    end

    wire preload_grant = grant & cancel_read_preload;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preload_issued <= 3'd0;
            preload_wait <= 4'd0;
        end else if (wrap_2) begin
            preload_issued <= 3'd0;
            preload_wait <= 4'd0;
        end else if (preload_grant) begin
            preload_issued <= preload_issued + 3'd1;
            preload_wait <= 4'd9;
        end else if (preload_wait != 4'd0) begin
            preload_wait <= preload_wait - 4'd1;
        end
    end

    // reads in flight, dropped at the wrap
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_1 <= 1'b0;
            flight_1_preload <= 1'b0;
            flight_2 <= 1'b0;
            flight_2_preload <= 1'b0;
        end else begin
            flight_1 <= grant & ~wrap_2;
            flight_1_preload <= cancel_read_preload;
            flight_2 <= flight_1 & ~wrap_2;
            flight_2_preload <= flight_1_preload;
        end
    end

    wire arrival_current = flight_2 & ~flight_2_preload & ~wrap_2;
    wire arrival_preload = flight_2 & flight_2_preload & ~wrap_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            preload_filled <= 3'd0;
        else if (wrap_2)
            preload_filled <= 3'd0;
        else if (arrival_preload)
            preload_filled <= preload_filled + 3'd1;
    end

    // stage 3: window, queue and coefficients
    reg [PRELOAD*32-1:0] preload;
    reg [31:0]           queue;
    reg [TAPS*32-1:0]    window;
    reg [TAPS*13-1:0]    coefficients_3;

    always @(posedge clk)
        for (slot = 0; slot < PRELOAD; slot = slot + 1)
            if (arrival_preload && preload_filled == slot[2:0])
                preload[slot*32 +: 32] <= read_data;

    always @(posedge clk) begin
        if (wrap_2)
            queue <= preload[(HALF + 1)*32 +: 32];
        else if (arrival_current)
            queue <= read_data;
    end

    // at the wrap the window starts at position 0, where the low taps repeat word 0
    // past word 507 no word is fetched and the queue keeps word 507, so further steps repeat it as the clamp requires.
    always @(posedge clk) begin
        if (wrap_2) begin
            for (tap = 0; tap < TAPS; tap = tap + 1)
                window[tap*32 +: 32] <= preload[((tap + 1 < HALF) ? 0 : tap + 1 - HALF)*32 +: 32];
        end else if (step_2) begin
            for (tap = 0; tap < TAPS - 1; tap = tap + 1)
                window[tap*32 +: 32] <= window[(tap + 1)*32 +: 32];
            window[(TAPS - 1)*32 +: 32] <= queue;
        end
    end

    always @(posedge clk)
        for (coefficient = 0; coefficient < TAPS; coefficient = coefficient + 1)
            coefficients_3[coefficient*13 +: 13] <= cci_interp_coeff(TAP_COUNT, coefficient[2:0], fraction_2);

    // stage 4: each product to two rows
    wire [TAPS*WIDTH-1:0] product_i_sum;
    wire [TAPS*WIDTH-1:0] product_i_carry;
    wire [TAPS*WIDTH-1:0] product_q_sum;
    wire [TAPS*WIDTH-1:0] product_q_carry;

    genvar t;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : product
            cci_product_rows #(
                .A_WIDTH(16),
                .B_WIDTH(13),
                .WIDTH(WIDTH)
            ) u_in_phase (
                .a(window[t*32+16 +: 16]),
                .b(coefficients_3[t*13 +: 13]),
                .sum(product_i_sum[t*WIDTH +: WIDTH]),
                .carry(product_i_carry[t*WIDTH +: WIDTH])
            );

            cci_product_rows #(
                .A_WIDTH(16),
                .B_WIDTH(13),
                .WIDTH(WIDTH)
            ) u_quadrature (
                .a(window[t*32 +: 16]),
                .b(coefficients_3[t*13 +: 13]),
                .sum(product_q_sum[t*WIDTH +: WIDTH]),
                .carry(product_q_carry[t*WIDTH +: WIDTH])
            );
        end
    endgenerate

    reg [2*TAPS*WIDTH-1:0] rows_i_4;
    reg [2*TAPS*WIDTH-1:0] rows_q_4;

    always @(posedge clk) begin
        rows_i_4 <= {product_i_carry, product_i_sum};
        rows_q_4 <= {product_q_carry, product_q_sum};
    end

    // stage 5: tap sum to two rows
    wire [WIDTH-1:0] total_i_sum;
    wire [WIDTH-1:0] total_i_carry;
    wire [WIDTH-1:0] total_q_sum;
    wire [WIDTH-1:0] total_q_carry;

    cci_carry_save_tree #(
        .ROWS(2 * TAPS + 1),
        .WIDTH(WIDTH)
    ) u_sum_i (
        .rows({ROUNDING, rows_i_4}),
        .sum(total_i_sum),
        .carry(total_i_carry)
    );

    cci_carry_save_tree #(
        .ROWS(2 * TAPS + 1),
        .WIDTH(WIDTH)
    ) u_sum_q (
        .rows({ROUNDING, rows_q_4}),
        .sum(total_q_sum),
        .carry(total_q_carry)
    );

    reg [WIDTH-1:0] sum_i_5;
    reg [WIDTH-1:0] carry_i_5;
    reg [WIDTH-1:0] sum_q_5;
    reg [WIDTH-1:0] carry_q_5;

    always @(posedge clk) begin
        sum_i_5 <= total_i_sum;
        carry_i_5 <= total_i_carry;
        sum_q_5 <= total_q_sum;
        carry_q_5 <= total_q_carry;
    end

    // stage 6: carry-propagate add, round and saturate
    wire [16:0] scaled_i;
    wire [16:0] scaled_q;
    wire [11:0] unused_fraction_i;
    wire [11:0] unused_fraction_q;

    assign {scaled_i, unused_fraction_i} = sum_i_5 + carry_i_5;
    assign {scaled_q, unused_fraction_q} = sum_q_5 + carry_q_5;

    always @(posedge clk) begin
        template_i <= (scaled_i[16] == scaled_i[15]) ? scaled_i[15:0] : {scaled_i[16], {15{~scaled_i[16]}}};
        template_q <= (scaled_q[16] == scaled_q[15]) ? scaled_q[15:0] : {scaled_q[16], {15{~scaled_q[16]}}};
    end

endmodule
