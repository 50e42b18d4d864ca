module cci_lms_update (
    input         clk,
    input         rst_n,
    input         ahead_update,
    input  [5:0]  ahead_mu,
    input  [15:0] template_i,
    input  [15:0] template_q,
    input  [11:0] carrier_cos,
    input  [11:0] carrier_sin,
    input  [18:0] residual,
    output        commit,
    output [24:0] delta_i,
    output [24:0] delta_q
);

    localparam WIDTH = 37;
    localparam [WIDTH-1:0] ROUNDING = 1024;

    // update sequence
    // age 0 is the cycle in which the update sample's template value sits in the gain input register, age 7 the cycle of its residual, and age 62 commits the step so that it reaches the replica of the sample 64 later.
    reg [7:0]  approach;
    reg [62:1] age;

    wire arrival = approach[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            approach <= 8'd0;
            age <= 62'd0;
        end else begin
            approach <= {approach[6:0], ahead_update};
            age <= {age[61:1], arrival};
        end
    end

    assign commit = age[62];

    // step scheduling
    // the shared multiplier takes a new update every nine cycles, so an update that arrives sooner (the last frame of a cut line and the next line's first) waits in the held operands and starts later, still well before its commit.
    reg [13:1] phase;
    reg        waiting;

    wire engine_busy = |phase[8:1];
    wire phase_0 = (arrival | waiting) & ~engine_busy;
    wire start_waiting = waiting & ~engine_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 13'd0;
            waiting <= 1'b0;
        end else begin
            phase <= {phase[12:1], phase_0};
            waiting <= (waiting | arrival) & ~phase_0 | (waiting & arrival);
        end
    end

    // operands
    reg [5:0]  mu_held;
    reg [5:0]  mu_waiting;
    reg [15:0] template_i_waiting;
    reg [15:0] template_q_waiting;
    reg [11:0] cos_waiting;
    reg [11:0] sin_waiting;
    reg [18:0] residual_held;
    reg [5:0]  mu_operand;
    reg [5:0]  mu_step;
    reg [15:0] operand_i;
    reg [15:0] operand_q;
    reg [11:0] operand_cos;
    reg [11:0] operand_sin;
    reg [11:0] operand_sin_negative;
    reg [18:0] error;
    reg [17:0] projection_i;

    wire [5:0]  mu_next = start_waiting ? mu_waiting : mu_held;
    wire [15:0] template_i_next = start_waiting ? template_i_waiting : template_i;
    wire [15:0] template_q_next = start_waiting ? template_q_waiting : template_q;
    wire [11:0] cos_next = start_waiting ? cos_waiting : carrier_cos;
    wire [11:0] sin_next = start_waiting ? sin_waiting : carrier_sin;

    // mu_held is shared by the two updates of a short gap, which is safe because both samples lie before the shadow load at the wrap and so take the same MU.
    always @(posedge clk) begin
        if (ahead_update)
            mu_held <= ahead_mu;
        if (arrival) begin
            mu_waiting <= mu_held;
            template_i_waiting <= template_i;
            template_q_waiting <= template_q;
            cos_waiting <= carrier_cos;
            sin_waiting <= carrier_sin;
        end
        if (age[7])
            residual_held <= residual;
        if (phase_0) begin
            mu_operand <= mu_next;
            operand_i <= template_i_next;
            operand_q <= template_q_next;
            operand_cos <= cos_next;
            operand_sin <= sin_next;
            operand_sin_negative <= 12'd0 - sin_next;
        end
        if (phase[7]) begin
            mu_step <= mu_operand;
            error <= age[7] ? residual : residual_held;
        end
    end

    // shared multiplier
    // phases 1 to 4 select the products of a = tI*cos - tQ*sin and b = tI*sin + tQ*cos, phases 8 and 9 those of the
    // residual by a and b. The selected operands are registered, so each product reaches the rows register one
    // phase after its selection and the result register two phases after it; the select logic and the product
    // rows then take a clock period each (run r05 missed setup by 0.668 ns on the path through both).
    reg [WIDTH-1:0] result;

    wire [17:0] projection_q = result[28:11];
    wire use_error = phase[8] | phase[9];
    wire use_in_phase = phase[1] | phase[3];
    wire [15:0] template_operand = use_in_phase ? operand_i : operand_q;
    wire [18:0] multiplicand = use_error ? error : {{3{template_operand[15]}}, template_operand};

    reg [11:0] carrier_operand;

    always @* begin
        if (phase[2])
            carrier_operand = operand_sin_negative;
        else if (phase[3])
            carrier_operand = operand_sin;
        else
            carrier_operand = operand_cos;
    end

    wire [17:0] multiplier = phase[8] ? projection_i : (phase[9] ? projection_q : {{6{carrier_operand[11]}}, carrier_operand});

    reg [18:0] multiplicand_held;
    reg [17:0] multiplier_held;

    always @(posedge clk) begin
        multiplicand_held <= multiplicand;
        multiplier_held <= multiplier;
    end

    wire [WIDTH-1:0] product_sum;
    wire [WIDTH-1:0] product_carry;

    cci_product_rows #(
        .A_WIDTH(19),
        .B_WIDTH(18),
        .WIDTH(WIDTH)
    ) u_product (
        .a(multiplicand_held),
        .b(multiplier_held),
        .sum(product_sum),
        .carry(product_carry)
    );

    reg [WIDTH-1:0] rows_sum;
    reg [WIDTH-1:0] rows_carry;

    always @(posedge clk) begin
        rows_sum <= product_sum;
        rows_carry <= product_carry;
    end

    // accumulate and round
    wire [WIDTH-1:0] step_rounding = (mu_step == 6'd0) ? {WIDTH{1'b0}} : ({{(WIDTH-1){1'b0}}, 1'b1} << (mu_step - 6'd1));
    wire accumulate = phase[4] | phase[6];
    wire rounding_step = phase[10] | phase[11];
    wire load_result = phase[3] | phase[4] | phase[5] | phase[6] | phase[10] | phase[11];

    reg [WIDTH-1:0] addend;

    always @* begin
        if (accumulate)
            addend = result;
        else if (rounding_step)
            addend = step_rounding;
        else
            addend = ROUNDING;
    end

    wire [WIDTH-1:0] total_sum;
    wire [WIDTH-1:0] total_carry;

    cci_carry_save_tree #(
        .ROWS(3),
        .WIDTH(WIDTH)
    ) u_accumulate (
        .rows({addend, rows_carry, rows_sum}),
        .sum(total_sum),
        .carry(total_carry)
    );

    always @(posedge clk) begin
        if (load_result)
            result <= total_sum + total_carry;
        if (phase[5])
            projection_i <= result[28:11];
    end

    // shift by mu and clamp to the reach of a 24-bit accumulator
    // a step beyond +-2^24 saturates the accumulator exactly as the clamped value does, so 25 bits are stored per step.
    wire signed [WIDTH-1:0] signed_result = result;
    wire signed [WIDTH-1:0] shifted = signed_result >>> mu_step;
    wire in_range = (shifted[36:24] == {13{shifted[24]}});
    wire [24:0] clamped = in_range ? shifted[24:0] : {shifted[36], {24{~shifted[36]}}};
    wire [24:0] step_value = (mu_step >= 6'd36) ? 25'd0 : clamped;

    reg [24:0] delta_i_step;
    reg [24:0] delta_q_step;

    always @(posedge clk) begin
        if (phase[11])
            delta_i_step <= step_value;
        if (phase[12])
            delta_q_step <= step_value;
    end

    // steps wait here until their commit
    // six entries cover the 49 cycles from a step to its commit, with one short gap between updates at a line start
    reg [299:0] pending;
    reg [2:0]   write_index;
    reg [2:0]   read_index;
    reg [2:0]   following_index;

    wire [2:0] due_index = commit ? following_index : read_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            following_index <= 3'd1;
        end else begin
            if (phase[13])
                write_index <= (write_index == 3'd5) ? 3'd0 : write_index + 3'd1;
            if (commit) begin
                read_index <= following_index;
                following_index <= (following_index == 3'd5) ? 3'd0 : following_index + 3'd1;
            end
        end
    end

    integer entry;

    always @(posedge clk)
        for (entry = 0; entry < 6; entry = entry + 1)
            if (phase[13] && write_index == entry[2:0])
                pending[entry*50 +: 50] <= {delta_i_step, delta_q_step};

    // the entry due next is read a cycle ahead, so the commit starts from a register. A commit takes the copy of
    // the following entry at once, because a one-sample frame's update and the next line's first update can commit
    // in consecutive cycles. Each entry is written at least 39 cycles before its commit, so the copy is current.
    reg [24:0] delta_i_due;
    reg [24:0] delta_q_due;

    always @(posedge clk) begin
        delta_i_due <= pending[due_index*50+25 +: 25];
        delta_q_due <= pending[due_index*50 +: 25];
    end

    assign delta_i = delta_i_due;
    assign delta_q = delta_q_due;

endmodule
