module cci_downconverter (
    input clk,
    input rst_n,

    input signed [9:0] capture_data,
    input capture_ovr,
    input signed [11:0] sample_cos,
    input signed [11:0] sample_minus_sin,
    input frame_start,
    input frame_end,
    input [8:0] frame_word,

    output reg dec_valid,
    output reg [8:0] dec_word,
    output reg signed [15:0] dec_i,
    output reg signed [15:0] dec_q,
    output reg dec_ovr
);

    // products as two rows
    // the sample is split into a signed upper and an unsigned lower half, and
    // the rows are added in the next stage
    wire signed [4:0] data_high = capture_data[9:5];
    wire signed [5:0] data_low = {1'b0, capture_data[4:0]};

    reg signed [15:0] row_high_i;
    reg signed [16:0] row_low_i;
    reg signed [15:0] row_high_q;
    reg signed [16:0] row_low_q;

    always @(posedge clk) begin
        row_high_i <= data_high * sample_cos;
        row_low_i <= data_low * sample_cos;
        row_high_q <= data_high * sample_minus_sin;
        row_low_q <= data_low * sample_minus_sin;
    end

    // start of the sample stream
    // the delay lines hold real history from cycle 10, and earlier entries
    // count as the zeros before sample 0
    reg started;
    reg rows_valid;
    reg [3:0] settle;

    wire history_valid = settle == 4'd10;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            rows_valid <= 1'b0;
            settle <= 4'd0;
        end else begin
            started <= 1'b1;
            rows_valid <= started;
            if (!history_valid) begin
                settle <= settle + 4'd1;
            end
        end
    end

    // mixer products
    reg signed [20:0] product_i;
    reg signed [20:0] product_q;

    wire signed [20:0] sum_rows_i = {row_high_i, 5'd0} + {{4{row_low_i[16]}}, row_low_i};
    wire signed [20:0] sum_rows_q = {row_high_q, 5'd0} + {{4{row_low_q[16]}}, row_low_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= 21'sd0;
            product_q <= 21'sd0;
        end else if (rows_valid) begin
            product_i <= sum_rows_i;
            product_q <= sum_rows_q;
        end else begin
            product_i <= 21'sd0;
            product_q <= 21'sd0;
        end
    end

    // first ten-sample running sum
    reg signed [20:0] product_delay_i [0:9];
    reg signed [20:0] product_delay_q [0:9];
    reg signed [24:0] first_sum_i;
    reg signed [24:0] first_sum_q;

    wire signed [20:0] product_leaving_i = history_valid ? product_delay_i[9] : 21'sd0;
    wire signed [20:0] product_leaving_q = history_valid ? product_delay_q[9] : 21'sd0;

    integer j;

    always @(posedge clk) begin
        product_delay_i[0] <= product_i;
        product_delay_q[0] <= product_q;
        for (j = 1; j < 10; j = j + 1) begin
            product_delay_i[j] <= product_delay_i[j-1];
            product_delay_q[j] <= product_delay_q[j-1];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_sum_i <= 25'sd0;
            first_sum_q <= 25'sd0;
        end else begin
            first_sum_i <= first_sum_i + {{4{product_i[20]}}, product_i} - {{4{product_leaving_i[20]}}, product_leaving_i};
            first_sum_q <= first_sum_q + {{4{product_q[20]}}, product_q} - {{4{product_leaving_q[20]}}, product_leaving_q};
        end
    end

    // second ten-sample running sum
    reg signed [24:0] first_delay_i [0:9];
    reg signed [24:0] first_delay_q [0:9];
    reg signed [27:0] second_sum_i;
    reg signed [27:0] second_sum_q;

    wire signed [24:0] first_leaving_i = history_valid ? first_delay_i[9] : 25'sd0;
    wire signed [24:0] first_leaving_q = history_valid ? first_delay_q[9] : 25'sd0;

    always @(posedge clk) begin
        first_delay_i[0] <= first_sum_i;
        first_delay_q[0] <= first_sum_q;
        for (j = 1; j < 10; j = j + 1) begin
            first_delay_i[j] <= first_delay_i[j-1];
            first_delay_q[j] <= first_delay_q[j-1];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_sum_i <= 28'sd0;
            second_sum_q <= 28'sd0;
        end else begin
            second_sum_i <= second_sum_i + {{3{first_sum_i[24]}}, first_sum_i} - {{3{first_leaving_i[24]}}, first_leaving_i};
            second_sum_q <= second_sum_q + {{3{first_sum_q[24]}}, first_sum_q} - {{3{first_leaving_q[24]}}, first_leaving_q};
        end
    end

    // frame grid, delayed to the second sum
    // word and overrange are held from the frame's last sample, so only the
    // flags are delayed
    reg [3:0] start_delay;
    reg [3:0] end_delay;
    reg frame_ovr;
    reg [8:0] held_word;
    reg held_ovr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 4'd0;
            end_delay <= 4'd0;
            frame_ovr <= 1'b0;
            held_word <= 9'd0;
            held_ovr <= 1'b0;
        end else begin
            start_delay <= {start_delay[2:0], frame_start};
            end_delay <= {end_delay[2:0], frame_end};
            frame_ovr <= frame_start ? capture_ovr : frame_ovr || capture_ovr;
            if (frame_end) begin
                held_word <= frame_word;
                held_ovr <= frame_ovr || capture_ovr;
            end
        end
    end

    // third sum over the frame
    reg signed [31:0] frame_sum_i;
    reg signed [31:0] frame_sum_q;
    reg sum_end;

    wire signed [31:0] base_i = start_delay[3] ? 32'sd0 : frame_sum_i;
    wire signed [31:0] base_q = start_delay[3] ? 32'sd0 : frame_sum_q;

    always @(posedge clk) begin
        frame_sum_i <= base_i + {{4{second_sum_i[27]}}, second_sum_i};
        frame_sum_q <= base_q + {{4{second_sum_q[27]}}, second_sum_q};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_end <= 1'b0;
        end else begin
            sum_end <= end_delay[3];
        end
    end

    // round and saturate
    wire signed [31:0] rounded_i = (frame_sum_i + 32'sd8192) >>> 14;
    wire signed [31:0] rounded_q = (frame_sum_q + 32'sd8192) >>> 14;

    function signed [15:0] saturate;
        input signed [31:0] value;
        begin
            if (value > 32'sd32767) begin
                saturate = 16'sh7fff;
            end else if (value < -32'sd32768) begin
                saturate = 16'sh8000;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_word <= 9'd0;
            dec_ovr <= 1'b0;
        end else begin
            dec_valid <= sum_end;
            if (sum_end) begin
                dec_word <= held_word;
                dec_ovr <= held_ovr;
            end
        end
    end

    always @(posedge clk) begin
        if (sum_end) begin
            dec_i <= saturate(rounded_i);
            dec_q <= saturate(rounded_q);
        end
    end

endmodule
