module cci_line_sequencer #(
    parameter LOOKAHEAD = 16,
    parameter [19:0] LINE_INC_DEFAULT = 20'h1999A,
    parameter [28:0] LINE_LEN_DEFAULT = 29'h1FC72464
) (
    input clk,
    input rst_n,

    input cfg_cancel_enable,
    input [19:0] cfg_line_inc,
    input [28:0] cfg_line_len,
    input [3:0] cfg_use_passes,

    input timing_ready,
    input timing_good,
    input timing_bad,
    input [8:0] sync_count,
    input signed [14:0] timing_correction,
    input [31:0] pass_counts,

    output reg [28:0] ahead_phase,
    output reg ahead_wrap,
    output reg ahead_frame_start,
    output ahead_active,
    output reg [2:0] ahead_class_low,
    output reg [2:0] ahead_class_high,
    output reg [2:0] next_class_low,
    output reg [2:0] next_class_high,
    output next_valid,
    output shadow_load,
    output reg increment_load,
    output reg clear_chroma_passes,
    output reg loop_measured,
    output reg loop_levels_valid,
    output reg level_update,
    output level_first,

    output reg line_locked,
    output reg line_split,
    output reg line_writable,
    output reg line_timing_ok,

    output reg sample_frame_start,
    output reg sample_frame_end,
    output reg [8:0] sample_frame_word,

    output reg status_locked,
    output reg status_timing_ok,
    output reg status_vertical_found,
    output reg status_field_2,
    output reg [2:0] status_line_class,
    output reg status_chroma_phase,
    output reg [9:0] status_line_number,
    output reg [15:0] status_line_counter,
    output reg lock_lost_event
);

    // every register steps at the edge that captures sample 0, so the reset
    // state describes the cycle before it
    localparam [28:0] PHASE_RESET = LINE_INC_DEFAULT * (LOOKAHEAD - 1);
    localparam integer SUB_VALUE = (LOOKAHEAD - 1) % 10;
    localparam integer WORD_VALUE = (LOOKAHEAD - 1) / 10;
    localparam [3:0] SUB_RESET = SUB_VALUE[3:0];
    localparam [8:0] WORD_RESET = WORD_VALUE[8:0];
    localparam FRAME_START_RESET = SUB_VALUE == 0;
    localparam [LOOKAHEAD-2:0] START_DELAY_RESET = {1'b1, {(LOOKAHEAD-2){1'b0}}};
    localparam [8:0] PHASE_NEXT_WORDS = 9'd490;

    // line-phase NCO
    reg signed [21:0] increment;
    reg signed [31:0] wrap_step;
    reg wrap_soon;
    reg start_soon;
    reg line_start;
    reg [3:0] frame_sub;
    reg [8:0] frame_word;

    wire signed [31:0] phase_value = $signed({3'b000, ahead_phase});
    wire signed [31:0] double_phase = $signed({2'b00, ahead_phase, 1'b0});
    wire signed [31:0] step_value = {{10{increment[21]}}, increment};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [31:0] phase_sum = phase_value + step_value;
    wire signed [31:0] phase_over = phase_value + wrap_step;
    /* verilator lint_on UNUSEDSIGNAL */
    wire wrap_next = !phase_over[31];
    wire [28:0] phase_next = wrap_next ? phase_over[28:0] : phase_sum[28:0];

    // wraps two and three samples ahead and the line start
    // each test is made a cycle early from the phase one step back, which
    // holds because the increment and the length stay constant from sample
    // w + 2 of a line to its end, and the wrap cycle itself is masked
    // the length less the multiples of the increment loads with the
    // increment, so that each test is a single compare against the phase
    reg signed [31:0] second_limit;
    reg signed [31:0] third_limit;
    reg signed [31:0] start_at_wrap_limit;
    reg signed [31:0] start_early_limit;
    reg second_due;
    reg third_due;
    reg start_at_wrap_due;
    reg start_early_due;

    wire second_due_next = phase_value >= second_limit;
    wire third_due_next = phase_value >= third_limit;
    wire start_at_wrap_due_next = double_phase <= start_at_wrap_limit;
    wire start_early_due_next = double_phase > start_early_limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_due <= 1'b0;
            third_due <= 1'b0;
            start_at_wrap_due <= 1'b0;
            start_early_due <= 1'b0;
        end else begin
            second_due <= second_due_next;
            third_due <= third_due_next;
            start_at_wrap_due <= start_at_wrap_due_next;
            start_early_due <= start_early_due_next;
        end
    end

    // the line start is the sample nearest phase 0 (w if 2 P[w] <= inc, else
    // w - 1), decided two samples ahead so that the frame counters load from flops
    wire wrap_second = second_due && !ahead_wrap;
    wire wrap_third = third_due && !ahead_wrap;
    wire soon_next = !wrap_next && wrap_second;
    wire start_soon_next = soon_next ? start_at_wrap_due : !wrap_next && wrap_third && start_early_due;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_phase <= PHASE_RESET;
            ahead_wrap <= 1'b0;
            wrap_soon <= 1'b0;
            start_soon <= 1'b0;
            line_start <= 1'b0;
        end else begin
            ahead_phase <= phase_next;
            ahead_wrap <= wrap_next;
            wrap_soon <= soon_next;
            start_soon <= start_soon_next;
            line_start <= start_soon;
        end
    end

    // frame grid, ahead
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_sub <= SUB_RESET;
            frame_word <= WORD_RESET;
            ahead_frame_start <= FRAME_START_RESET;
        end else if (start_soon) begin
            frame_sub <= 4'd0;
            frame_word <= 9'd0;
            ahead_frame_start <= 1'b1;
        end else if (frame_sub == 4'd9) begin
            frame_sub <= 4'd0;
            if (frame_word != 9'd508) begin
                frame_word <= frame_word + 9'd1;
            end
            ahead_frame_start <= frame_word < 9'd507;
        end else begin
            frame_sub <= frame_sub + 4'd1;
            ahead_frame_start <= 1'b0;
        end
    end

    // increments for the next line
    // the shadows change a cycle after the wrap, and the new increment governs
    // the steps out of sample w + 2
    localparam signed [31:0] INC_RESET_VALUE = {12'd0, LINE_INC_DEFAULT};
    localparam signed [31:0] LEN_RESET_VALUE = {3'd0, LINE_LEN_DEFAULT};
    localparam signed [31:0] WRAP_STEP_RESET = INC_RESET_VALUE - LEN_RESET_VALUE;
    localparam signed [31:0] SECOND_LIMIT_RESET = LEN_RESET_VALUE - 3 * INC_RESET_VALUE;
    localparam signed [31:0] THIRD_LIMIT_RESET = LEN_RESET_VALUE - 4 * INC_RESET_VALUE;
    localparam signed [31:0] START_AT_WRAP_LIMIT_RESET = 2 * LEN_RESET_VALUE - 5 * INC_RESET_VALUE;
    localparam signed [31:0] START_EARLY_LIMIT_RESET = 2 * LEN_RESET_VALUE - 7 * INC_RESET_VALUE;

    wire [21:0] increment_sum = {2'b00, cfg_line_inc} + {{7{timing_correction[14]}}, timing_correction};
    wire signed [31:0] increment_new = {{10{increment_sum[21]}}, increment_sum};
    wire signed [31:0] length_new = $signed({3'b000, cfg_line_len});
    wire signed [31:0] double_length_new = $signed({2'b00, cfg_line_len, 1'b0});
    wire signed [31:0] double_increment_new = increment_new <<< 1;
    wire signed [31:0] quad_increment_new = increment_new <<< 2;
    wire signed [31:0] octo_increment_new = increment_new <<< 3;

    // floor of the increment
    // the floored values come from the length alone and are picked last, so the
    // floor's test runs beside the limit adders instead of ahead of them
    localparam signed [31:0] INC_FLOOR = 32'sd65536;

    wire increment_floored = increment_sum[21] || increment_sum[20:16] == 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment_load <= 1'b0;
        end else begin
            increment_load <= ahead_wrap;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment <= $signed({2'b00, LINE_INC_DEFAULT});
            wrap_step <= WRAP_STEP_RESET;
        end else if (increment_load) begin
            increment <= increment_floored ? INC_FLOOR[21:0] : $signed(increment_sum);
            wrap_step <= increment_floored ? INC_FLOOR - length_new : increment_new - length_new;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_limit <= SECOND_LIMIT_RESET;
        end else if (increment_load) begin
            second_limit <= increment_floored ? length_new - 3 * INC_FLOOR : length_new - double_increment_new - increment_new;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            third_limit <= THIRD_LIMIT_RESET;
        end else if (increment_load) begin
            third_limit <= increment_floored ? length_new - 4 * INC_FLOOR : length_new - quad_increment_new;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_at_wrap_limit <= START_AT_WRAP_LIMIT_RESET;
        end else if (increment_load) begin
            start_at_wrap_limit <= increment_floored ? double_length_new - 5 * INC_FLOOR : double_length_new - quad_increment_new - increment_new;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_early_limit <= START_EARLY_LIMIT_RESET;
        end else if (increment_load) begin
            start_early_limit <= increment_floored ? double_length_new - 7 * INC_FLOOR : double_length_new - octo_increment_new + increment_new;
        end
    end

    assign shadow_load = ahead_wrap;

    // measurement of the frame line
    // the next line's state freezes at a deadline, the first sample at
    // DEADLINE_WORDS or three samples before the wrap, and a measurement
    // counts only if word 479 ended MEASURE_MARGIN samples earlier
    // the measurement ages for the rest of that margin after it arrives, which
    // keeps the rule free of the look-ahead
    localparam [8:0] DEADLINE_WORDS = 9'd489;
    localparam MEASURE_MARGIN = 40;
    localparam TIMING_LATENCY = 10;
    localparam integer AGE_VALUE = MEASURE_MARGIN - LOOKAHEAD - 1 - TIMING_LATENCY;
    localparam [5:0] MEASURE_AGE = AGE_VALUE[5:0];
    localparam [5:0] GUARD_CYCLES = 6'd63;

    reg measure_valid;
    reg measure_good;
    reg measure_bad;
    reg [8:0] measure_count;
    reg [5:0] measure_age;
    reg [5:0] guard;
    reg [3:0] levels;

    wire measure_arrives = timing_ready && guard == 6'd0 && !ahead_wrap;
    wire measure_ripe = measure_valid && measure_age >= MEASURE_AGE;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure_valid <= 1'b0;
            measure_good <= 1'b0;
            measure_bad <= 1'b0;
            measure_count <= 9'd0;
            measure_age <= 6'd0;
            guard <= 6'd0;
        end else begin
            if (ahead_wrap) begin
                guard <= GUARD_CYCLES;
            end else if (guard != 6'd0) begin
                guard <= guard - 6'd1;
            end
            if (ahead_wrap) begin
                measure_valid <= 1'b0;
            end else if (measure_arrives) begin
                measure_valid <= 1'b1;
                measure_good <= timing_good;
                measure_bad <= timing_bad;
                measure_count <= sync_count;
            end
            if (measure_arrives) begin
                measure_age <= 6'd0;
            end else if (measure_age != 6'd63) begin
                measure_age <= measure_age + 6'd1;
            end
        end
    end

    // slicer levels
    // a measurement that counts updates the levels a cycle after its deadline,
    // and the count that the loop sees already includes it
    wire levels_ready = levels == 4'd8 || (levels == 4'd7 && measure_ripe);

    // freeze at the deadline
    reg frozen;
    reg frozen_measured;
    reg frozen_levels;

    wire deadline = !frozen && (ahead_phase[28:20] >= DEADLINE_WORDS || wrap_third);
    wire line_measured = frozen ? frozen_measured : measure_ripe;
    wire line_levels = frozen ? frozen_levels : levels_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frozen <= 1'b0;
            frozen_measured <= 1'b0;
            frozen_levels <= 1'b0;
        end else if (ahead_wrap) begin
            frozen <= 1'b0;
        end else if (deadline) begin
            frozen <= 1'b1;
            frozen_measured <= measure_ripe;
            frozen_levels <= levels_ready;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_update <= 1'b0;
            levels <= 4'd0;
        end else begin
            level_update <= deadline && measure_ripe;
            if (level_update && levels != 4'd8) begin
                levels <= levels + 4'd1;
            end
        end
    end

    assign level_first = levels == 4'd0;

    // a line without a measurement counts as one without a sync edge
    wire line_good = line_measured && measure_good;
    wire line_bad = !line_measured || measure_bad;
    wire [8:0] line_count = line_measured ? measure_count : 9'd0;
    wire line_broad = line_count > 9'd320;

    // state of the current line
    reg [3:0] good_run;
    reg [2:0] bad_run;
    reg [3:0] settle_run;
    reg vertical_found;
    reg [9:0] line_number;
    reg chroma_phase;
    reg line_active;
    reg previous_broad;
    reg [8:0] previous_count;

    // next line, first stage: runs, vertical search and line number
    reg [3:0] good_run_next;
    reg [2:0] bad_run_next;
    reg timing_ok_next;
    reg [3:0] settle_run_next;
    reg vertical_found_next;
    reg [9:0] line_number_next;

    wire number_broad = line_number == 10'd4 || line_number == 10'd5 || line_number == 10'd6 || line_number == 10'd267 || line_number == 10'd268;

    always @* begin
        if (line_good) begin
            good_run_next = good_run == 4'd8 ? 4'd8 : good_run + 4'd1;
            bad_run_next = 3'd0;
        end else if (line_bad) begin
            good_run_next = 4'd0;
            bad_run_next = bad_run == 3'd4 ? 3'd4 : bad_run + 3'd1;
        end else begin
            good_run_next = 4'd0;
            bad_run_next = 3'd0;
        end
        if (good_run_next == 4'd8) begin
            timing_ok_next = 1'b1;
        end else if (bad_run_next == 3'd4) begin
            timing_ok_next = 1'b0;
        end else begin
            timing_ok_next = line_timing_ok;
        end
        if (!timing_ok_next) begin
            settle_run_next = 4'd0;
        end else if (settle_run == 4'd8) begin
            settle_run_next = 4'd8;
        end else begin
            settle_run_next = settle_run + 4'd1;
        end
    end

    always @* begin
        if (!timing_ok_next) begin
            vertical_found_next = 1'b0;
            line_number_next = 10'd0;
        end else if (!vertical_found) begin
            vertical_found_next = line_broad && !previous_broad;
            if (!vertical_found_next) begin
                line_number_next = 10'd0;
            end else if (previous_count > 9'd128) begin
                line_number_next = 10'd268;
            end else begin
                line_number_next = 10'd5;
            end
        end else if (line_broad != number_broad) begin
            vertical_found_next = 1'b0;
            line_number_next = 10'd0;
        end else begin
            vertical_found_next = 1'b1;
            line_number_next = line_number == 10'd525 ? 10'd1 : line_number + 10'd1;
        end
    end

    // both stages follow their inputs every cycle and settle two cycles after
    // the deadline
    reg next_timing_ok;
    reg next_vertical_found;
    reg [9:0] next_line_number;
    reg next_locked;
    reg [3:0] next_good_run;
    reg [2:0] next_bad_run;
    reg [3:0] next_settle_run;
    reg next_broad;
    reg [8:0] next_count;
    reg next_measured;
    reg next_levels_valid;
    reg next_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_timing_ok <= 1'b0;
            next_vertical_found <= 1'b0;
            next_line_number <= 10'd0;
            next_locked <= 1'b0;
            next_good_run <= 4'd0;
            next_bad_run <= 3'd0;
            next_settle_run <= 4'd0;
            next_broad <= 1'b0;
            next_count <= 9'd0;
            next_measured <= 1'b0;
            next_levels_valid <= 1'b0;
            next_good <= 1'b0;
        end else begin
            next_timing_ok <= timing_ok_next;
            next_vertical_found <= vertical_found_next;
            next_line_number <= line_number_next;
            next_locked <= timing_ok_next && vertical_found_next && settle_run_next == 4'd8;
            next_good_run <= good_run_next;
            next_bad_run <= bad_run_next;
            next_settle_run <= settle_run_next;
            next_broad <= line_broad;
            next_count <= line_count;
            next_measured <= line_measured;
            next_levels_valid <= line_levels;
            next_good <= line_good;
        end
    end

    // second stage: classes and usability
    wire chroma_phase_next = !chroma_phase;
    wire [2:0] active_class = {2'b00, chroma_phase_next};
    wire [2:0] blanking_class = {2'b01, chroma_phase_next};
    reg split_next;
    reg [2:0] class_low_next;
    reg [2:0] class_high_next;

    always @* begin
        split_next = 1'b0;
        class_low_next = 3'd0;
        class_high_next = 3'd0;
        if (!next_locked) begin
            class_low_next = 3'd0;
        end else if (next_line_number <= 10'd3) begin
            class_low_next = 3'd4;
        end else if (next_line_number <= 10'd6) begin
            class_low_next = 3'd6;
        end else if (next_line_number <= 10'd9) begin
            class_low_next = 3'd4;
        end else if (next_line_number <= 10'd21) begin
            class_low_next = blanking_class;
        end else if (next_line_number <= 10'd262) begin
            class_low_next = active_class;
        end else if (next_line_number == 10'd263) begin
            split_next = 1'b1;
            class_low_next = active_class;
            class_high_next = 3'd5;
        end else if (next_line_number <= 10'd265) begin
            class_low_next = 3'd5;
        end else if (next_line_number == 10'd266) begin
            split_next = 1'b1;
            class_low_next = 3'd5;
            class_high_next = 3'd7;
        end else if (next_line_number <= 10'd268) begin
            class_low_next = 3'd7;
        end else if (next_line_number == 10'd269) begin
            split_next = 1'b1;
            class_low_next = 3'd7;
            class_high_next = 3'd5;
        end else if (next_line_number <= 10'd271) begin
            class_low_next = 3'd5;
        end else if (next_line_number == 10'd272) begin
            split_next = 1'b1;
            class_low_next = 3'd5;
            class_high_next = blanking_class;
        end else if (next_line_number <= 10'd284) begin
            class_low_next = blanking_class;
        end else begin
            class_low_next = active_class;
        end
        if (!split_next) begin
            class_high_next = class_low_next;
        end
    end

    // chroma-phase passes are cleared when lock rises, so those templates are
    // unusable on the first locked line
    wire lock_rises = next_locked && !line_locked;
    wire [3:0] passes_needed = cfg_use_passes == 4'd0 ? 4'd1 : cfg_use_passes;
    wire [3:0] passes_low = pass_counts[{class_low_next, 2'b00} +: 4];
    wire [3:0] passes_high = pass_counts[{class_high_next, 2'b00} +: 4];
    wire usable_low = passes_low >= passes_needed && !(lock_rises && !class_low_next[2]);
    wire usable_high = passes_high >= passes_needed && !(lock_rises && !class_high_next[2]);

    reg next_split;
    reg next_active;
    reg final_timing_ok;
    reg final_vertical_found;
    reg [9:0] final_line_number;
    reg final_locked;
    reg [3:0] final_good_run;
    reg [2:0] final_bad_run;
    reg [3:0] final_settle_run;
    reg final_broad;
    reg [8:0] final_count;
    reg final_measured;
    reg final_levels_valid;
    reg final_good;
    reg [1:0] next_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_split <= 1'b0;
            next_class_low <= 3'd0;
            next_class_high <= 3'd0;
            next_active <= 1'b0;
            final_timing_ok <= 1'b0;
            final_vertical_found <= 1'b0;
            final_line_number <= 10'd0;
            final_locked <= 1'b0;
            final_good_run <= 4'd0;
            final_bad_run <= 3'd0;
            final_settle_run <= 4'd0;
            final_broad <= 1'b0;
            final_count <= 9'd0;
            final_measured <= 1'b0;
            final_levels_valid <= 1'b0;
            final_good <= 1'b0;
            next_stage <= 2'd0;
        end else begin
            next_split <= split_next;
            next_class_low <= class_low_next;
            next_class_high <= class_high_next;
            next_active <= next_locked && usable_low && usable_high;
            final_timing_ok <= next_timing_ok;
            final_vertical_found <= next_vertical_found;
            final_line_number <= next_line_number;
            final_locked <= next_locked;
            final_good_run <= next_good_run;
            final_bad_run <= next_bad_run;
            final_settle_run <= next_settle_run;
            final_broad <= next_broad;
            final_count <= next_count;
            final_measured <= next_measured;
            final_levels_valid <= next_levels_valid;
            final_good <= next_good;
            next_stage <= {next_stage[0], frozen || deadline};
        end
    end

    wire next_settled = next_stage[1];
    wire phase_reached = ahead_phase[28:20] >= PHASE_NEXT_WORDS;

    assign next_valid = next_settled && (phase_reached || ahead_wrap);

    // line change
    // the current-line registers switch a cycle early so that they describe
    // sample w in the wrap cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_timing_ok <= 1'b0;
            vertical_found <= 1'b0;
            line_number <= 10'd0;
            line_locked <= 1'b0;
            line_split <= 1'b0;
            ahead_class_low <= 3'd0;
            ahead_class_high <= 3'd0;
            line_active <= 1'b0;
            chroma_phase <= 1'b0;
            good_run <= 4'd0;
            bad_run <= 3'd0;
            settle_run <= 4'd0;
            previous_broad <= 1'b0;
            previous_count <= 9'd0;
            clear_chroma_passes <= 1'b0;
            loop_measured <= 1'b0;
            loop_levels_valid <= 1'b0;
        end else begin
            clear_chroma_passes <= wrap_soon && final_locked && !line_locked;
            if (wrap_soon) begin
                line_timing_ok <= final_timing_ok;
                vertical_found <= final_vertical_found;
                line_number <= final_line_number;
                line_locked <= final_locked;
                line_split <= next_split;
                ahead_class_low <= next_class_low;
                ahead_class_high <= next_class_high;
                line_active <= next_active;
                chroma_phase <= chroma_phase_next;
                good_run <= final_good_run;
                bad_run <= final_bad_run;
                settle_run <= final_settle_run;
                previous_broad <= final_broad;
                previous_count <= final_count;
                loop_measured <= final_measured;
                loop_levels_valid <= final_levels_valid;
            end
        end
    end

    assign ahead_active = line_active && cfg_cancel_enable;

    // write bound
    // a line that follows a good line still writes nothing when its increment is
    // below INC_WRITE_MIN, because frames stay ten samples long while the
    // canceller's reads follow the phase, so on a slower line the updater would
    // rewrite words before the canceller has read them
    // the compare is made from the increment register a cycle after it loads,
    // well before the updater takes the flag at word 0
    localparam signed [21:0] INC_WRITE_MIN = 22'sd104333;

    reg increment_settled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment_settled <= 1'b0;
            line_writable <= 1'b0;
        end else begin
            increment_settled <= increment_load;
            if (wrap_soon) begin
                line_writable <= final_good;
            end else if (increment_settled && increment < INC_WRITE_MIN) begin
                line_writable <= 1'b0;
            end
        end
    end

    // delay to the capture register
    // bit i describes sample t + LOOKAHEAD - 1 - i, and the wrap of sample 0
    // is left out because the status already resets to line 0
    reg [LOOKAHEAD-2:0] start_delay;
    reg [LOOKAHEAD-2:0] wrap_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= START_DELAY_RESET;
            wrap_delay <= {(LOOKAHEAD-1){1'b0}};
        end else begin
            start_delay <= {start_delay[LOOKAHEAD-3:0], line_start};
            wrap_delay <= {wrap_delay[LOOKAHEAD-3:0], ahead_wrap};
        end
    end

    wire start_following = start_delay[LOOKAHEAD-2];
    wire wrap_following = wrap_delay[LOOKAHEAD-2];

    // frame grid, sample domain
    reg [3:0] sample_sub;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_sub <= 4'd0;
            sample_frame_word <= 9'd508;
            sample_frame_start <= 1'b0;
            sample_frame_end <= 1'b0;
        end else if (start_following) begin
            sample_sub <= 4'd0;
            sample_frame_word <= 9'd0;
            sample_frame_start <= 1'b1;
            sample_frame_end <= 1'b0;
        end else if (sample_sub == 4'd9) begin
            sample_sub <= 4'd0;
            if (sample_frame_word != 9'd508) begin
                sample_frame_word <= sample_frame_word + 9'd1;
            end
            sample_frame_start <= sample_frame_word < 9'd507;
            sample_frame_end <= 1'b0;
        end else begin
            sample_sub <= sample_sub + 4'd1;
            sample_frame_start <= 1'b0;
            sample_frame_end <= sample_sub == 4'd8 && sample_frame_word <= 9'd507;
        end
    end

    // status of the line at the capture register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_locked <= 1'b0;
            status_timing_ok <= 1'b0;
            status_vertical_found <= 1'b0;
            status_field_2 <= 1'b0;
            status_line_class <= 3'd0;
            status_chroma_phase <= 1'b0;
            status_line_number <= 10'd0;
            status_line_counter <= 16'd0;
            lock_lost_event <= 1'b0;
        end else begin
            lock_lost_event <= wrap_following && status_locked && !line_locked;
            if (wrap_following) begin
                status_locked <= line_locked;
                status_timing_ok <= line_timing_ok;
                status_vertical_found <= vertical_found;
                status_field_2 <= line_number >= 10'd263;
                status_line_class <= ahead_class_low;
                status_chroma_phase <= chroma_phase;
                status_line_number <= line_number;
                status_line_counter <= status_line_counter + 16'd1;
            end
        end
    end

endmodule
