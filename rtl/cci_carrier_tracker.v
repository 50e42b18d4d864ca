module cci_carrier_tracker (
    input clk,
    input rst_n,

    input cfg_carrier_loop_enable,
    input [4:0] cfg_ckp_shift,
    input [4:0] cfg_cki_shift,

    input dec_valid,
    input [8:0] dec_word,
    input signed [15:0] dec_i,
    input signed [15:0] dec_q,

    input line_timing_ok,
    input increment_load,
    input loop_measured,

    output [31:0] carrier_correction,
    output reg [31:0] status_carrier_error
);

    // sync tip sums over words 10 to 17
    reg signed [18:0] tip_sum_i;
    reg signed [18:0] tip_sum_q;
    reg tip_complete;

    wire tip_word = dec_valid && dec_word >= 9'd10 && dec_word <= 9'd17;
    wire signed [18:0] tip_base_i = dec_word == 9'd10 ? 19'sd0 : tip_sum_i;
    wire signed [18:0] tip_base_q = dec_word == 9'd10 ? 19'sd0 : tip_sum_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tip_sum_i <= 19'sd0;
            tip_sum_q <= 19'sd0;
            tip_complete <= 1'b0;
        end else begin
            tip_complete <= tip_word && dec_word == 9'd17;
            if (tip_word) begin
                tip_sum_i <= tip_base_i + {{3{dec_i[15]}}, dec_i};
                tip_sum_q <= tip_base_q + {{3{dec_q[15]}}, dec_q};
            end
        end
    end

    // loop arithmetic, once a line
    // a line without a measurement has no carrier error, so the integrator
    // holds and the held correction is used
    reg [1:0] step;
    reg signed [31:0] integral_next_shifted;
    reg signed [19:0] carrier_error;
    reg signed [31:0] integral;
    reg signed [31:0] integral_next;
    reg signed [19:0] proportional_scaled;
    reg [31:0] correction_update;
    reg [31:0] correction_hold;
    reg timing_ok_held;
    reg pending;

    wire signed [19:0] phase_error = tip_sum_i[18] ? -{tip_sum_q[18], tip_sum_q} : {tip_sum_q[18], tip_sum_q};
    wire signed [32:0] integral_sum = {integral[31], integral} + {{13{carrier_error[19]}}, carrier_error};
    wire signed [31:0] integral_saturated = integral_sum > 33'sd2147483647 ? 32'sh7fffffff :
                                            integral_sum < -33'sd2147483648 ? 32'sh80000000 : integral_sum[31:0];
    wire signed [31:0] integral_next_scaled = integral_next >>> cfg_cki_shift;
    wire signed [31:0] integral_scaled = integral >>> cfg_cki_shift;
    wire loop_update = pending && cfg_carrier_loop_enable && timing_ok_held && loop_measured;
    wire [31:0] reported_error = loop_measured ? {{12{carrier_error[19]}}, carrier_error} : 32'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 2'd0;
            carrier_error <= 20'sd0;
            integral <= 32'sd0;
            integral_next <= 32'sd0;
            proportional_scaled <= 20'sd0;
            integral_next_shifted <= 32'sd0;
            status_carrier_error <= 32'd0;
            correction_update <= 32'd0;
            correction_hold <= 32'd0;
            timing_ok_held <= 1'b0;
            pending <= 1'b0;
        end else begin
            correction_hold <= integral_scaled;
            if (tip_complete) begin
                step <= 2'd1;
                carrier_error <= phase_error;
                timing_ok_held <= line_timing_ok;
            end else if (step == 2'd1) begin
                step <= 2'd2;
                integral_next <= integral_saturated;
                proportional_scaled <= carrier_error >>> cfg_ckp_shift;
            end else if (step == 2'd2) begin
                step <= 2'd3;
                integral_next_shifted <= integral_next_scaled;
            end else if (step == 2'd3) begin
                step <= 2'd0;
                correction_update <= {{12{proportional_scaled[19]}}, proportional_scaled} + integral_next_shifted;
                pending <= 1'b1;
            end
            if (increment_load) begin
                pending <= 1'b0;
                status_carrier_error <= reported_error;
                if (loop_update) begin
                    integral <= integral_next;
                end
            end
        end
    end

    assign carrier_correction = loop_update ? correction_update : correction_hold;

endmodule
