module cci_sync_slicer (
    input clk,
    input rst_n,

    input dec_valid,
    input [8:0] dec_word,
    input signed [15:0] dec_i,
    input signed [15:0] dec_q,

    input level_update,
    input level_first,

    output reg envelope_valid,
    output reg [8:0] envelope_word,
    output [15:0] envelope,

    output reg measure_done,
    output reg edge_found,
    output reg [10:0] edge_position,
    output reg [8:0] sync_count,

    output [31:0] status_levels
);

    // envelope
    reg magnitude_valid;
    reg [8:0] magnitude_word;

    cci_envelope u_envelope (
        .clk(clk),
        .in_i(dec_i),
        .in_q(dec_q),
        .envelope(envelope)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            magnitude_word <= 9'd0;
            envelope_valid <= 1'b0;
            envelope_word <= 9'd0;
        end else begin
            magnitude_valid <= dec_valid;
            magnitude_word <= dec_word;
            envelope_valid <= magnitude_valid;
            envelope_word <= magnitude_word;
        end
    end

    // levels
    reg [15:0] tip;
    reg [15:0] blank;
    reg [15:0] threshold;
    reg [15:0] line_threshold;

    // measurement over words 0 to 479
    reg [15:0] peak;
    reg [18:0] back_porch_sum;
    reg [15:0] previous_envelope;

    wire measured = envelope_valid && envelope_word <= 9'd479;
    wire first_word = envelope_word == 9'd0;
    wire [15:0] compare_threshold = first_word ? threshold : line_threshold;
    wire above = envelope > compare_threshold;
    wire previous_below = previous_envelope <= line_threshold;
    wire in_back_porch = envelope_word >= 9'd71 && envelope_word <= 9'd78;
    wire [8:0] edge_word = envelope_word - 9'd1;
    wire [17:0] crossing_sum = {2'b00, envelope} + {2'b00, previous_envelope};
    wire [17:0] crossing_twice = {1'b0, line_threshold, 1'b0};
    wire crossing_early = crossing_twice < crossing_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_threshold <= 16'd0;
            peak <= 16'd0;
            sync_count <= 9'd0;
            back_porch_sum <= 19'd0;
            previous_envelope <= 16'd0;
            edge_found <= 1'b0;
            edge_position <= 11'd0;
        end else if (measured) begin
            previous_envelope <= envelope;
            if (first_word) begin
                line_threshold <= threshold;
                peak <= envelope;
                sync_count <= {8'd0, above};
                back_porch_sum <= 19'd0;
                edge_found <= 1'b0;
            end else begin
                if (envelope > peak) begin
                    peak <= envelope;
                end
                if (above) begin
                    sync_count <= sync_count + 9'd1;
                end
                if (in_back_porch) begin
                    back_porch_sum <= back_porch_sum + {3'b000, envelope};
                end
                if (!edge_found && previous_below && above) begin
                    edge_found <= 1'b1;
                    edge_position <= {edge_word, crossing_early ? 2'd1 : 2'd3};
                end
            end
        end
    end

    // level update
    // the sequencer asks for it at the line's deadline, only when the
    // measurement counts, and the measured values hold until the next word 0
    reg update_threshold;

    wire [15:0] porch_level = back_porch_sum[18:3];

    // the levels move towards their targets and stay within 16 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [17:0] tip_step = ($signed({2'b00, peak}) - $signed({2'b00, tip})) >>> 2;
    wire signed [17:0] blank_step = ($signed({2'b00, porch_level}) - $signed({2'b00, blank})) >>> 2;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure_done <= 1'b0;
            update_threshold <= 1'b0;
            tip <= 16'd0;
            blank <= 16'd0;
            threshold <= 16'd0;
        end else begin
            measure_done <= measured && envelope_word == 9'd479;
            update_threshold <= level_update;
            if (level_update) begin
                if (level_first) begin
                    tip <= peak;
                end else begin
                    tip <= tip + tip_step[15:0];
                end
                if (sync_count <= 9'd128) begin
                    blank <= blank + blank_step[15:0];
                end
            end
            if (update_threshold) begin
                threshold <= tip - (tip >> 3) - (tip >> 4);
            end
        end
    end

    assign status_levels = {blank, tip};

endmodule
