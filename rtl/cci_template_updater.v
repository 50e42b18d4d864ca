module cci_template_updater (
    input clk,
    input rst_n,

    input cfg_update_enable,
    input [3:0] cfg_leak,

    input line_locked,
    input line_split,
    input line_writable,
    input [2:0] line_class,
    input clear_chroma_passes,

    input dec_valid,
    input [8:0] dec_word,
    input signed [15:0] dec_i,
    input signed [15:0] dec_q,
    input dec_ovr,

    output reg upd_read_valid,
    output reg [2:0] upd_read_class,
    output reg [8:0] upd_read_word,
    input [31:0] upd_read_data,

    output reg upd_write_valid,
    output [2:0] upd_write_class,
    output [8:0] upd_write_word,
    output reg [31:0] upd_write_data,

    output template_ovr_count,
    output [31:0] pass_counts,

    output reg fine_enable,
    output reg template_read_valid,
    output [8:0] template_read_word,
    output reg [31:0] template_read_value
);

    // line settings, taken at word 0
    // the pass count read here already holds every earlier line's pass
    reg line_write;
    reg [2:0] write_class;
    reg [3:0] leak;
    reg first_pass;

    wire line_first = dec_valid && dec_word == 9'd0;
    wire write_decision = line_locked && line_writable && !line_split && cfg_update_enable;
    wire [3:0] class_passes = pass_counts[{line_class, 2'b00} +: 4];
    wire write_now = line_first ? write_decision : line_write;
    wire [2:0] class_now = line_first ? line_class : write_class;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_write <= 1'b0;
            write_class <= 3'd0;
            leak <= 4'd0;
            first_pass <= 1'b0;
            fine_enable <= 1'b0;
        end else if (line_first) begin
            line_write <= write_decision;
            write_class <= line_class;
            leak <= cfg_leak;
            first_pass <= class_passes == 4'd0;
            fine_enable <= write_decision && class_passes != 4'd0;
        end
    end

    // read request
    // one word arrives every ten cycles, so the sample and its flags are held
    // until the write and the write address is the read address
    reg read_ovr;
    reg signed [15:0] sample_i;
    reg signed [15:0] sample_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_read_valid <= 1'b0;
            upd_read_class <= 3'd0;
            upd_read_word <= 9'd0;
            read_ovr <= 1'b0;
        end else begin
            upd_read_valid <= dec_valid && write_now;
            if (dec_valid) begin
                upd_read_class <= class_now;
                upd_read_word <= dec_word;
                read_ovr <= dec_ovr;
            end
        end
    end

    always @(posedge clk) begin
        if (dec_valid) begin
            sample_i <= dec_i;
            sample_q <= dec_q;
        end
    end

    // read, modify, write
    // word k is read at offset 1 and written at offset 6 of its ten-cycle frame
    reg read_wait;
    reg read_arrives;
    reg step_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= 1'b0;
            read_arrives <= 1'b0;
            template_read_valid <= 1'b0;
            step_ready <= 1'b0;
            upd_write_valid <= 1'b0;
        end else begin
            read_wait <= upd_read_valid;
            read_arrives <= read_wait;
            template_read_valid <= read_arrives;
            step_ready <= template_read_valid;
            upd_write_valid <= step_ready;
        end
    end

    assign upd_write_class = upd_read_class;
    assign upd_write_word = upd_read_word;
    assign template_read_word = upd_read_word;

    reg signed [17:0] step_i;
    reg signed [17:0] step_q;

    wire signed [15:0] template_i = template_read_value[31:16];
    wire signed [15:0] template_q = template_read_value[15:0];
    wire signed [17:0] rounding = leak == 4'd0 ? 18'sd0 : $signed(18'd1 << (leak - 4'd1));
    wire signed [17:0] biased_i = {{2{sample_i[15]}}, sample_i} - {{2{template_i[15]}}, template_i} + rounding;
    wire signed [17:0] biased_q = {{2{sample_q[15]}}, sample_q} - {{2{template_q[15]}}, template_q} + rounding;
    wire take_sample = first_pass || leak == 4'd0;

    // the leaky average never leaves the range of its two inputs
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [17:0] shifted_i = step_i >>> leak;
    wire signed [17:0] shifted_q = step_q >>> leak;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [15:0] updated_i = take_sample ? sample_i : template_i + shifted_i[15:0];
    wire signed [15:0] updated_q = take_sample ? sample_q : template_q + shifted_q[15:0];

    always @(posedge clk) begin
        if (read_arrives) begin
            template_read_value <= upd_read_data;
        end
        step_i <= biased_i;
        step_q <= biased_q;
        upd_write_data <= {updated_i, updated_q};
    end

    // write strobe and overrange
    // upd_write_valid feeds the store, the pass count and the overrange count,
    // so a gate on it reaches all three
    assign template_ovr_count = upd_write_valid && read_ovr;

    // pass count
    wire pass_complete = upd_write_valid && upd_write_word == 9'd507;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : pass_field
            reg [3:0] passes;
            wire cleared = clear_chroma_passes && c < 4;
            wire counted = pass_complete && upd_write_class == c && passes != 4'd15;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    passes <= 4'd0;
                end else if (cleared) begin
                    passes <= 4'd0;
                end else if (counted) begin
                    passes <= passes + 4'd1;
                end
            end

            assign pass_counts[4*c+3:4*c] = passes;
        end
    endgenerate

endmodule
