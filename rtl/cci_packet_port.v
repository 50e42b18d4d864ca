module cci_packet_port (
    input             adc_clk,
    input             adc_rst_n,
    input             msg_clk,
    input             adc_rst_pin_n,
    input             msg_rst_pin_n,
    input             test_mode,

    input       [7:0] msg_in_data,
    input             msg_in_valid,
    output            msg_in_ready,
    output reg  [7:0] msg_out_data,
    output reg        msg_out_valid,
    input             msg_out_ready,

    output reg        host_write,
    output reg  [7:0] host_address,
    output reg [31:0] host_write_data,
    input      [31:0] host_read_data,
    input             host_address_known,
    input             host_address_writable,
    output reg        frame_error_event,
    output            link_reset_event
);

    localparam [7:0] BYTE_START      = 8'hA5;
    localparam [7:0] COMMAND_WRITE   = 8'h57;
    localparam [7:0] COMMAND_READ    = 8'h52;
    localparam [7:0] ANSWER_WRITTEN  = 8'h77;
    localparam [7:0] ANSWER_READ     = 8'h72;
    localparam [7:0] ANSWER_REFUSED  = 8'h6E;
    localparam [7:0] CODE_CHECK      = 8'h01;
    localparam [7:0] CODE_COMMAND    = 8'h02;
    localparam [7:0] CODE_ADDRESS    = 8'h03;
    localparam [7:0] CODE_READ_ONLY  = 8'h04;

    localparam [2:0] STATE_HUNT      = 3'd0;
    localparam [2:0] STATE_COMMAND   = 3'd1;
    localparam [2:0] STATE_ADDRESS   = 3'd2;
    localparam [2:0] STATE_DATA      = 3'd3;
    localparam [2:0] STATE_CHECK     = 3'd4;
    localparam [2:0] STATE_WAIT      = 3'd5;
    localparam [2:0] STATE_ANSWER    = 3'd6;

    localparam [1:0] PHASE_START     = 2'd0;
    localparam [1:0] PHASE_BODY      = 2'd1;
    localparam [1:0] PHASE_CHECK     = 2'd2;

    // link resets
    // either pin clears both sides of both FIFOs at once, so neither side sees a pointer move under it
    wire link_rst_pin_n = adc_rst_pin_n & msg_rst_pin_n;
    // the adc side's link reset is also sampled as data by the parser's synchronizer
    /* verilator lint_off SYNCASYNCNET */
    wire adc_link_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire msg_link_rst_n;

    cci_reset_sync u_adc_link_reset (
        .clk       (adc_clk),
        .rst_n_in  (link_rst_pin_n),
        .test_mode (test_mode),
        .rst_n_out (adc_link_rst_n)
    );

    cci_reset_sync u_msg_link_reset (
        .clk       (msg_clk),
        .rst_n_in  (link_rst_pin_n),
        .test_mode (test_mode),
        .rst_n_out (msg_link_rst_n)
    );

    // the parser is cleared synchronously, two cycles after the link reset,
    // so that a register write in flight is never cut by an asynchronous clear
    wire parser_run;

    cci_sync u_parser_run_sync (
        .clk   (adc_clk),
        .rst_n (adc_rst_n),
        .d     (adc_link_rst_n),
        .q     (parser_run)
    );

    assign link_reset_event = ~parser_run;

    // the host side opens only once it has seen the parser running
    wire link_open;

    cci_sync u_link_open_sync (
        .clk   (msg_clk),
        .rst_n (msg_link_rst_n),
        .d     (parser_run),
        .q     (link_open)
    );

    // inbound FIFO
    wire       inbound_full;
    wire       inbound_empty;
    wire [7:0] inbound_data;
    wire       inbound_pop;

    assign msg_in_ready = link_open & ~inbound_full;

    cci_async_fifo u_inbound (
        .write_clk    (msg_clk),
        .write_rst_n  (msg_link_rst_n),
        .write_enable (msg_in_valid & msg_in_ready),
        .write_data   (msg_in_data),
        .write_full   (inbound_full),
        .read_clk     (adc_clk),
        .read_rst_n   (adc_link_rst_n),
        .read_enable  (inbound_pop),
        .read_data    (inbound_data),
        .read_empty   (inbound_empty)
    );

    // outbound FIFO
    wire       outbound_full;
    wire       outbound_empty;
    wire [7:0] outbound_data;
    wire       outbound_push;
    wire [7:0] outbound_byte;
    wire       outbound_pop = ~outbound_empty & (~msg_out_valid | msg_out_ready);

    cci_async_fifo u_outbound (
        .write_clk    (adc_clk),
        .write_rst_n  (adc_link_rst_n),
        .write_enable (outbound_push),
        .write_data   (outbound_byte),
        .write_full   (outbound_full),
        .read_clk     (msg_clk),
        .read_rst_n   (msg_link_rst_n),
        .read_enable  (outbound_pop),
        .read_data    (outbound_data),
        .read_empty   (outbound_empty)
    );

    // link output register
    always @(posedge msg_clk or negedge msg_link_rst_n) begin
        if (!msg_link_rst_n) begin
            msg_out_valid <= 1'b0;
            msg_out_data  <= 8'h00;
        end else if (outbound_pop) begin
            msg_out_valid <= 1'b1;
            msg_out_data  <= outbound_data;
        end else if (msg_out_ready) begin
            msg_out_valid <= 1'b0;
        end
    end

    // packet parser
    reg  [2:0]  state;
    reg  [2:0]  data_remaining;
    reg  [7:0]  command;
    reg  [7:0]  check;
    reg         check_good;
    reg         command_known;
    reg  [2:0]  settle;
    reg         execute;

    wire receiving = (state == STATE_HUNT) | (state == STATE_COMMAND) | (state == STATE_ADDRESS) |
                     (state == STATE_DATA) | (state == STATE_CHECK);

    assign inbound_pop = parser_run & receiving & ~inbound_empty;

    wire command_write = (command == COMMAND_WRITE);
    wire byte_is_write = (inbound_data == COMMAND_WRITE);
    wire byte_is_read  = (inbound_data == COMMAND_READ);
    wire write_allowed = command_known & check_good & command_write & host_address_known & host_address_writable;
    wire refused_frame = ~command_known | ~check_good;

    // answer builder
    reg  [47:0] answer_body;
    reg  [2:0]  answer_remaining;
    reg  [1:0]  answer_phase;
    reg  [7:0]  answer_check;

    assign outbound_byte = (answer_phase == PHASE_START) ? BYTE_START :
                           (answer_phase == PHASE_BODY)  ? answer_body[47:40] :
                           answer_check;

    assign outbound_push = (state == STATE_ANSWER) & ~outbound_full;

    // answer of the packet just carried out
    reg [47:0] answer_load;
    reg [2:0]  answer_length;

    always @(*) begin
        if (~command_known) begin
            answer_load   = {ANSWER_REFUSED, CODE_COMMAND, command, 24'h000000};
            answer_length = 3'd3;
        end else if (~check_good) begin
            answer_load   = {ANSWER_REFUSED, CODE_CHECK, command, 24'h000000};
            answer_length = 3'd3;
        end else if (~host_address_known) begin
            answer_load   = {ANSWER_REFUSED, CODE_ADDRESS, host_address, 24'h000000};
            answer_length = 3'd3;
        end else if (command_write & ~host_address_writable) begin
            answer_load   = {ANSWER_REFUSED, CODE_READ_ONLY, host_address, 24'h000000};
            answer_length = 3'd3;
        end else if (command_write) begin
            answer_load   = {ANSWER_WRITTEN, host_address, 32'h00000000};
            answer_length = 3'd2;
        end else begin
            answer_load   = {ANSWER_READ, host_address, host_read_data};
            answer_length = 3'd6;
        end
    end

    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            state             <= STATE_HUNT;
            data_remaining    <= 3'd0;
            command           <= 8'h00;
            check             <= 8'h00;
            check_good        <= 1'b0;
            command_known     <= 1'b0;
            host_address      <= 8'h00;
            host_write_data   <= 32'h00000000;
            settle            <= 3'b000;
            execute           <= 1'b0;
            host_write        <= 1'b0;
            frame_error_event <= 1'b0;
            answer_body       <= 48'h000000000000;
            answer_remaining  <= 3'd0;
            answer_phase      <= PHASE_START;
            answer_check      <= 8'h00;
        end else if (!parser_run) begin
            state             <= STATE_HUNT;
            settle            <= 3'b000;
            execute           <= 1'b0;
            host_write        <= 1'b0;
            frame_error_event <= 1'b0;
            answer_phase      <= PHASE_START;
        end else begin
            // a packet takes effect three cycles after its last byte, so that a link reset
            // which hit that byte has stopped the parser before anything is written
            settle            <= {settle[1:0], 1'b0};
            execute           <= settle[2];
            host_write        <= settle[2] & write_allowed;
            frame_error_event <= settle[2] & refused_frame;

            case (state)
                STATE_HUNT: begin
                    if (inbound_pop && inbound_data == BYTE_START) begin
                        state <= STATE_COMMAND;
                    end
                end

                STATE_COMMAND: begin
                    if (inbound_pop) begin
                        command    <= inbound_data;
                        check      <= inbound_data;
                        check_good <= 1'b1;
                        if (byte_is_write) begin
                            command_known  <= 1'b1;
                            data_remaining <= 3'd4;
                            state          <= STATE_ADDRESS;
                        end else if (byte_is_read) begin
                            command_known  <= 1'b1;
                            data_remaining <= 3'd0;
                            state          <= STATE_ADDRESS;
                        end else begin
                            command_known  <= 1'b0;
                            settle[0]      <= 1'b1;
                            state          <= STATE_WAIT;
                        end
                    end
                end

                STATE_ADDRESS: begin
                    if (inbound_pop) begin
                        host_address <= inbound_data;
                        check        <= check ^ inbound_data;
                        if (data_remaining == 3'd0) begin
                            state <= STATE_CHECK;
                        end else begin
                            state <= STATE_DATA;
                        end
                    end
                end

                STATE_DATA: begin
                    if (inbound_pop) begin
                        host_write_data <= {host_write_data[23:0], inbound_data};
                        check           <= check ^ inbound_data;
                        data_remaining  <= data_remaining - 3'd1;
                        if (data_remaining == 3'd1) begin
                            state <= STATE_CHECK;
                        end
                    end
                end

                STATE_CHECK: begin
                    if (inbound_pop) begin
                        check_good <= (inbound_data == check);
                        settle[0]  <= 1'b1;
                        state      <= STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    if (execute) begin
                        answer_body      <= answer_load;
                        answer_remaining <= answer_length;
                        answer_phase     <= PHASE_START;
                        answer_check     <= 8'h00;
                        state            <= STATE_ANSWER;
                    end
                end

                STATE_ANSWER: begin
                    if (outbound_push) begin
                        case (answer_phase)
                            PHASE_START: begin
                                answer_phase <= PHASE_BODY;
                            end
                            PHASE_BODY: begin
                                answer_check     <= answer_check ^ answer_body[47:40];
                                answer_body      <= {answer_body[39:0], 8'h00};
                                answer_remaining <= answer_remaining - 3'd1;
                                if (answer_remaining == 3'd1) begin
                                    answer_phase <= PHASE_CHECK;
                                end
                            end
                            default: begin
                                answer_phase <= PHASE_START;
                                state        <= STATE_HUNT;
                            end
                        endcase
                    end
                end

                default: begin
                    state <= STATE_HUNT;
                end
            endcase
        end
    end

endmodule
