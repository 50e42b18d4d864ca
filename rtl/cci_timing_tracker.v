module cci_timing_tracker (
    input clk,
    input rst_n,

    input cfg_timing_loop_enable,
    input [10:0] cfg_e0,
    input [3:0] cfg_fine_shift,
    input [7:0] cfg_kp,
    input [3:0] cfg_ki_shift,

    input envelope_valid,
    input [8:0] envelope_word,
    input [15:0] envelope,

    input fine_enable,
    input template_read_valid,
    input [8:0] template_read_word,
    input [31:0] template_read_value,

    input measure_done,
    input edge_found,
    input [10:0] edge_position,
    input [8:0] sync_count,

    input increment_load,
    input loop_measured,
    input loop_levels_valid,

    output reg timing_ready,
    output reg timing_good,
    output reg timing_bad,
    output signed [14:0] timing_correction,
    output reg [31:0] status_timing_error
);

    // template envelope
    reg template_valid_1;
    reg template_valid_2;
    reg [8:0] template_word_1;
    reg [8:0] template_word_2;
    wire [15:0] template_envelope;

    cci_envelope u_envelope (
        .clk(clk),
        .in_i(template_read_value[31:16]),
        .in_q(template_read_value[15:0]),
        .envelope(template_envelope)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_valid_1 <= 1'b0;
            template_valid_2 <= 1'b0;
            template_word_1 <= 9'd0;
            template_word_2 <= 9'd0;
        end else begin
            template_valid_1 <= template_read_valid;
            template_valid_2 <= template_valid_1;
            template_word_1 <= template_read_word;
            template_word_2 <= template_word_1;
        end
    end

    // fine error over words 2 to 9
    // each term is formed when the template word after it arrives
    reg [15:0] envelope_latest;
    reg [15:0] envelope_before;
    reg [15:0] template_latest;
    reg [15:0] template_before;
    reg term_valid;
    reg signed [16:0] term_difference;
    reg term_positive;
    reg term_negative;
    reg signed [19:0] fine_error;

    wire term_word = template_word_2 >= 9'd3 && template_word_2 <= 9'd10;
    wire line_begins = envelope_valid && envelope_word == 9'd0;
    wire signed [19:0] term_extended = {{3{term_difference[16]}}, term_difference};
    wire signed [19:0] term_value = term_positive ? term_extended :
                                    term_negative ? 20'sd0 - term_extended : 20'sd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            envelope_latest <= 16'd0;
            envelope_before <= 16'd0;
        end else if (envelope_valid) begin
            envelope_latest <= envelope;
            envelope_before <= envelope_latest;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_latest <= 16'd0;
            template_before <= 16'd0;
            term_valid <= 1'b0;
            term_difference <= 17'sd0;
            term_positive <= 1'b0;
            term_negative <= 1'b0;
            fine_error <= 20'sd0;
        end else begin
            term_valid <= template_valid_2 && term_word && fine_enable;
            if (template_valid_2) begin
                template_latest <= template_envelope;
                template_before <= template_latest;
                term_difference <= $signed({1'b0, envelope_before}) - $signed({1'b0, template_latest});
                term_positive <= template_envelope > template_before;
                term_negative <= template_envelope < template_before;
            end
            if (line_begins) begin
                fine_error <= 20'sd0;
            end else if (term_valid) begin
                fine_error <= fine_error + term_value;
            end
        end
    end

    // slow error and lock judgement
    // a line with sync-level words but no rising edge starts inside its sync
    // pulse, so it takes a fixed late error instead of none
    wire signed [13:0] edge_value = $signed({3'b000, edge_position});
    wire signed [13:0] edge_offset = edge_position > 11'd1016 ? 14'sd2034 : 14'sd0;
    wire signed [13:0] slow_raw = $signed({3'b000, cfg_e0}) - edge_value + edge_offset;
    wire signed [8:0] slow_clamped = slow_raw > 14'sd255 ? 9'sd255 :
                                     slow_raw < -14'sd256 ? -9'sd256 : slow_raw[8:0];
    wire sync_seen = sync_count >= 9'd8;
    wire signed [8:0] slow_missing = sync_seen ? 9'sd128 : 9'sd0;
    wire signed [8:0] slow_error = edge_found ? slow_clamped : slow_missing;
    wire slow_good = edge_found && slow_error >= -9'sd8 && slow_error <= 9'sd8;
    wire slow_bad = !edge_found || slow_error > 9'sd16 || slow_error < -9'sd16;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_ready <= 1'b0;
            timing_good <= 1'b0;
            timing_bad <= 1'b0;
        end else begin
            timing_ready <= measure_done;
            if (measure_done) begin
                timing_good <= slow_good;
                timing_bad <= slow_bad;
            end
        end
    end

    // loop arithmetic, once a line after the measurement
    // a line without a measurement has no error, so it leaves the integrator
    // alone and takes the held correction
    reg [3:0] step;
    reg signed [8:0] slow_held;
    reg integral_frozen;
    reg signed [19:0] fine_scaled;
    reg signed [9:0] error_total;
    reg signed [21:0] integral;
    reg signed [21:0] integral_sum;
    reg signed [17:0] product;
    reg signed [17:0] multiplicand;
    reg [7:0] multiplier;

    reg signed [9:0] edge_error;
    reg signed [21:0] edge_integral;
    reg signed [14:0] edge_correction;
    reg edge_held;
    reg [10:0] edge_position_held;
    reg signed [14:0] hold_correction;

    wire signed [20:0] error_sum = {{12{slow_held[8]}}, slow_held} + {fine_scaled[19], fine_scaled};
    wire signed [9:0] error_clamped = error_sum > 21'sd511 ? 10'sd511 :
                                      error_sum < -21'sd512 ? -10'sd512 : error_sum[9:0];
    wire signed [22:0] integral_wide = {integral[21], integral} + {{13{error_total[9]}}, error_total};
    wire signed [21:0] integral_saturated = integral_wide > 23'sd2097151 ? 22'sd2097151 :
                                            integral_wide < -23'sd2097152 ? -22'sd2097152 : integral_wide[21:0];
    wire signed [21:0] integral_scaled = integral_sum >>> cfg_ki_shift;
    wire signed [22:0] correction_wide = {{5{product[17]}}, product} + {integral_scaled[21], integral_scaled};
    wire signed [14:0] correction_saturated = correction_wide > 23'sd16383 ? 15'sd16383 :
                                              correction_wide < -23'sd16384 ? -15'sd16384 : correction_wide[14:0];
    wire signed [21:0] integral_held_scaled = integral >>> cfg_ki_shift;
    wire signed [14:0] hold_saturated = integral_held_scaled > 22'sd16383 ? 15'sd16383 :
                                        integral_held_scaled < -22'sd16384 ? -15'sd16384 : integral_held_scaled[14:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
            slow_held <= 9'sd0;
            integral_frozen <= 1'b0;
            fine_scaled <= 20'sd0;
            error_total <= 10'sd0;
            integral_sum <= 22'sd0;
            product <= 18'sd0;
            multiplicand <= 18'sd0;
            multiplier <= 8'd0;
            edge_error <= 10'sd0;
            edge_integral <= 22'sd0;
            edge_correction <= 15'sd0;
            edge_held <= 1'b0;
            edge_position_held <= 11'd0;
        end else begin
            if (measure_done) begin
                step <= 4'd1;
                slow_held <= slow_error;
                integral_frozen <= slow_error > 9'sd16 || slow_error < -9'sd16;
                fine_scaled <= edge_found ? fine_error >>> cfg_fine_shift : 20'sd0;
                edge_held <= edge_found;
                edge_position_held <= edge_position;
            end else if (step == 4'd1) begin
                step <= 4'd2;
                error_total <= error_clamped;
            end else if (step == 4'd2) begin
                step <= 4'd3;
                integral_sum <= integral_frozen ? integral : integral_saturated;
                product <= 18'sd0;
                multiplicand <= {{8{error_total[9]}}, error_total};
                multiplier <= cfg_kp;
            end else if (step >= 4'd3 && step <= 4'd10) begin
                step <= step + 4'd1;
                if (multiplier[0]) begin
                    product <= product + multiplicand;
                end
                multiplicand <= multiplicand <<< 1;
                multiplier <= multiplier >> 1;
            end else if (step == 4'd11) begin
                step <= 4'd0;
                edge_error <= error_total;
                edge_integral <= integral_sum;
                edge_correction <= correction_saturated;
            end
        end
    end

    // update at the wrap
    wire loop_update = cfg_timing_loop_enable && loop_levels_valid && loop_measured;
    wire reported_edge = loop_measured && edge_held;
    wire signed [9:0] reported_error = loop_measured ? edge_error : 10'sd0;

    assign timing_correction = loop_update ? edge_correction : hold_correction;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= 22'sd0;
            hold_correction <= 15'sd0;
            status_timing_error <= 32'hffff0000;
        end else begin
            hold_correction <= hold_saturated;
            if (increment_load) begin
                if (loop_update) begin
                    integral <= edge_integral;
                end
                status_timing_error <= {reported_edge ? {5'd0, edge_position_held} : 16'hffff, {6{reported_error[9]}}, reported_error};
            end
        end
    end

endmodule
