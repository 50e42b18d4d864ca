module cci_carrier_nco #(
    parameter LOOKAHEAD = 16,
    parameter [31:0] CARRIER_INC_DEFAULT = 32'h92666666
) (
    input clk,
    input rst_n,

    input increment_load,
    input [31:0] cfg_carrier_inc,
    input [31:0] carrier_correction,

    output reg signed [11:0] ahead_cos,
    output reg signed [11:0] ahead_sin,
    output signed [11:0] sample_cos,
    output signed [11:0] sample_minus_sin
);

`include "cci_sine_table.vh"

    // the accumulator runs one sample ahead of the outputs to give the table
    // lookup its own cycle, so the new increment is added straight from the
    // shadow in the load cycle
    // reset values are those of the cycle before sample 0 is captured
    localparam [31:0] LEAD_RESET = CARRIER_INC_DEFAULT * LOOKAHEAD;
    localparam [31:0] AHEAD_RESET = CARRIER_INC_DEFAULT * (LOOKAHEAD - 1);
    localparam [9:0] AHEAD_INDEX = AHEAD_RESET[31:22];
    localparam [11:0] AHEAD_COS_RESET = cci_sine(AHEAD_INDEX + 10'd256);
    localparam [11:0] AHEAD_SIN_RESET = cci_sine(AHEAD_INDEX);

    reg [31:0] lead_phase;
    reg [31:0] increment;

    wire [9:0] lead_index = lead_phase[31:22];
    wire [31:0] addend_first = increment_load ? cfg_carrier_inc : increment;
    wire [31:0] addend_second = increment_load ? carrier_correction : 32'd0;
    wire [31:0] partial_sum = lead_phase ^ addend_first ^ addend_second;
    wire [30:0] partial_carry = (lead_phase[30:0] & addend_first[30:0]) | (lead_phase[30:0] & addend_second[30:0]) | (addend_first[30:0] & addend_second[30:0]);
    wire [31:0] lead_phase_next = partial_sum + {partial_carry, 1'b0};

    // phase accumulator
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_phase <= LEAD_RESET;
            increment <= CARRIER_INC_DEFAULT;
        end else begin
            lead_phase <= lead_phase_next;
            if (increment_load) begin
                increment <= cfg_carrier_inc + carrier_correction;
            end
        end
    end

    // sine and cosine
    wire signed [11:0] cos_lookup = cci_sine(lead_index + 10'd256);
    wire signed [11:0] sin_lookup = cci_sine(lead_index);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_cos <= AHEAD_COS_RESET;
            ahead_sin <= AHEAD_SIN_RESET;
        end else begin
            ahead_cos <= cos_lookup;
            ahead_sin <= sin_lookup;
        end
    end

    // delay to the capture register
    // tap i holds sample t + LOOKAHEAD - i and resets to sample LOOKAHEAD - 1 - i
    genvar i;
    generate
        for (i = 1; i <= LOOKAHEAD; i = i + 1) begin : tap
            localparam [31:0] TAP_PHASE = CARRIER_INC_DEFAULT * (LOOKAHEAD - 1 - i);
            localparam [9:0] TAP_INDEX = TAP_PHASE[31:22];
            localparam [11:0] COS_RESET = cci_sine(TAP_INDEX + 10'd256);
            localparam [11:0] MINUS_SIN_RESET = 12'd0 - cci_sine(TAP_INDEX);
            reg signed [11:0] cos_value;
            reg signed [11:0] minus_sin_value;
            if (i == 1) begin : first
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        cos_value <= COS_RESET;
                        minus_sin_value <= MINUS_SIN_RESET;
                    end else begin
                        cos_value <= ahead_cos;
                        minus_sin_value <= 12'sd0 - ahead_sin;
                    end
                end
            end else begin : later
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        cos_value <= COS_RESET;
                        minus_sin_value <= MINUS_SIN_RESET;
                    end else begin
                        cos_value <= tap[i-1].cos_value;
                        minus_sin_value <= tap[i-1].minus_sin_value;
                    end
                end
            end
        end
    endgenerate

    assign sample_cos = tap[LOOKAHEAD].cos_value;
    assign sample_minus_sin = tap[LOOKAHEAD].minus_sin_value;

endmodule
