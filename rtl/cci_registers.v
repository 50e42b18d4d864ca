module cci_registers (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             host_write,
    input       [7:0] host_address,
    input      [31:0] host_write_data,
    output reg [31:0] host_read_data,
    output reg        host_address_known,
    output reg        host_address_writable,
    input             frame_error_event,
    input             link_reset_event,

    input             shadow_load,
    output            cfg_cancel_enable,
    output            cfg_lms_enable,
    output            cfg_update_enable,
    output            cfg_timing_loop_enable,
    output            cfg_carrier_loop_enable,
    output reg [31:0] cfg_carrier_inc,
    output reg [19:0] cfg_line_inc,
    output reg [28:0] cfg_line_len,
    output      [3:0] cfg_leak,
    output      [3:0] cfg_use_passes,
    output reg  [5:0] cfg_mu,
    output      [7:0] cfg_kp,
    output      [3:0] cfg_ki_shift,
    output      [3:0] cfg_fine_shift,
    output     [10:0] cfg_e0,
    output      [4:0] cfg_ckp_shift,
    output      [4:0] cfg_cki_shift,
    output reg        gain_load,
    output reg [31:0] gain_value,

    input             status_locked,
    input             status_timing_ok,
    input             status_vertical_found,
    input             status_field_2,
    input       [2:0] status_line_class,
    input             status_chroma_phase,
    input       [9:0] status_line_number,
    input      [15:0] status_line_counter,
    input      [31:0] status_passes,
    input      [31:0] status_timing_error,
    input      [31:0] status_carrier_error,
    input      [31:0] status_levels,
    input             lock_lost_event,
    input             raw_ovr_count,
    input             template_ovr_count,
    input      [31:0] gain_in_use
);

    localparam [7:0] ADDRESS_ID            = 8'h00;
    localparam [7:0] ADDRESS_CONTROL       = 8'h01;
    localparam [7:0] ADDRESS_CARRIER_INC   = 8'h02;
    localparam [7:0] ADDRESS_LINE_INC      = 8'h03;
    localparam [7:0] ADDRESS_LINE_LEN      = 8'h04;
    localparam [7:0] ADDRESS_TEMPLATE      = 8'h05;
    localparam [7:0] ADDRESS_LMS           = 8'h06;
    localparam [7:0] ADDRESS_TIMING        = 8'h07;
    localparam [7:0] ADDRESS_CARRIER       = 8'h08;
    localparam [7:0] ADDRESS_GAIN          = 8'h09;
    localparam [7:0] ADDRESS_STATUS        = 8'h10;
    localparam [7:0] ADDRESS_LINE          = 8'h11;
    localparam [7:0] ADDRESS_OVERRANGE     = 8'h12;
    localparam [7:0] ADDRESS_PASSES        = 8'h13;
    localparam [7:0] ADDRESS_TIMING_ERROR  = 8'h14;
    localparam [7:0] ADDRESS_CARRIER_ERROR = 8'h15;
    localparam [7:0] ADDRESS_LEVELS        = 8'h16;

    localparam [31:0] IDENTIFICATION       = 32'h5C1A00A0;
    localparam [4:0]  DEFAULT_CONTROL      = 5'h1F;
    localparam [31:0] DEFAULT_CARRIER_INC  = 32'h92666666;
    localparam [19:0] DEFAULT_LINE_INC     = 20'h1999A;
    localparam [28:0] DEFAULT_LINE_LEN     = 29'h1FC72464;
    localparam [7:0]  DEFAULT_TEMPLATE     = 8'h23;
    localparam [5:0]  DEFAULT_LMS          = 6'h10;
    localparam [26:0] DEFAULT_TIMING       = 27'h018B408;
    localparam [9:0]  DEFAULT_CARRIER      = 10'h0C1;
    localparam [31:0] DEFAULT_GAIN         = 32'h00004189;

    // address decode
    always @(*) begin
        case (host_address)
            ADDRESS_ID,
            ADDRESS_LINE,
            ADDRESS_PASSES,
            ADDRESS_TIMING_ERROR,
            ADDRESS_CARRIER_ERROR,
            ADDRESS_LEVELS: begin
                host_address_known    = 1'b1;
                host_address_writable = 1'b0;
            end
            ADDRESS_CONTROL,
            ADDRESS_CARRIER_INC,
            ADDRESS_LINE_INC,
            ADDRESS_LINE_LEN,
            ADDRESS_TEMPLATE,
            ADDRESS_LMS,
            ADDRESS_TIMING,
            ADDRESS_CARRIER,
            ADDRESS_GAIN,
            ADDRESS_STATUS,
            ADDRESS_OVERRANGE: begin
                host_address_known    = 1'b1;
                host_address_writable = 1'b1;
            end
            default: begin
                host_address_known    = 1'b0;
                host_address_writable = 1'b0;
            end
        endcase
    end

    wire write_control     = host_write & (host_address == ADDRESS_CONTROL);
    wire write_carrier_inc = host_write & (host_address == ADDRESS_CARRIER_INC);
    wire write_line_inc    = host_write & (host_address == ADDRESS_LINE_INC);
    wire write_line_len    = host_write & (host_address == ADDRESS_LINE_LEN);
    wire write_template    = host_write & (host_address == ADDRESS_TEMPLATE);
    wire write_lms         = host_write & (host_address == ADDRESS_LMS);
    wire write_timing      = host_write & (host_address == ADDRESS_TIMING);
    wire write_carrier     = host_write & (host_address == ADDRESS_CARRIER);
    wire write_gain        = host_write & (host_address == ADDRESS_GAIN);
    wire write_status      = host_write & (host_address == ADDRESS_STATUS);
    wire write_overrange   = host_write & (host_address == ADDRESS_OVERRANGE);

    // host copies of the steering registers
    // only a host write loads them, so each sits behind its own clock gate
    // the gates also open during reset, because a simulation that starts with the reset
    // already low sees no reset edge and would otherwise leave these registers unset
    wire reset_open = ~rst_n;
    wire control_clk;
    wire carrier_inc_clk;
    wire line_inc_clk;
    wire line_len_clk;
    wire template_clk;
    wire lms_clk;
    wire timing_clk;
    wire carrier_clk;
    wire gain_clk;

    cci_clock_gate u_control_gate     (.clk(clk), .enable(write_control | reset_open),     .scan_enable(scan_en), .gated_clk(control_clk));
    cci_clock_gate u_carrier_inc_gate (.clk(clk), .enable(write_carrier_inc | reset_open), .scan_enable(scan_en), .gated_clk(carrier_inc_clk));
    cci_clock_gate u_line_inc_gate    (.clk(clk), .enable(write_line_inc | reset_open),    .scan_enable(scan_en), .gated_clk(line_inc_clk));
    cci_clock_gate u_line_len_gate    (.clk(clk), .enable(write_line_len | reset_open),    .scan_enable(scan_en), .gated_clk(line_len_clk));
    cci_clock_gate u_template_gate    (.clk(clk), .enable(write_template | reset_open),    .scan_enable(scan_en), .gated_clk(template_clk));
    cci_clock_gate u_lms_gate         (.clk(clk), .enable(write_lms | reset_open),         .scan_enable(scan_en), .gated_clk(lms_clk));
    cci_clock_gate u_timing_gate      (.clk(clk), .enable(write_timing | reset_open),      .scan_enable(scan_en), .gated_clk(timing_clk));
    cci_clock_gate u_carrier_gate     (.clk(clk), .enable(write_carrier | reset_open),     .scan_enable(scan_en), .gated_clk(carrier_clk));
    cci_clock_gate u_gain_gate        (.clk(clk), .enable(write_gain | reset_open),        .scan_enable(scan_en), .gated_clk(gain_clk));

    reg  [4:0] host_control;
    reg [31:0] host_carrier_inc;
    reg [19:0] host_line_inc;
    reg [28:0] host_line_len;
    reg  [7:0] host_template;
    reg  [5:0] host_lms;
    reg [26:0] host_timing;
    reg  [9:0] host_carrier;
    reg [31:0] host_gain;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_control <= DEFAULT_CONTROL;
        end else begin
            host_control <= host_write_data[4:0];
        end
    end

    always @(posedge carrier_inc_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_carrier_inc <= DEFAULT_CARRIER_INC;
        end else begin
            host_carrier_inc <= host_write_data;
        end
    end

    always @(posedge line_inc_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_line_inc <= DEFAULT_LINE_INC;
        end else begin
            host_line_inc <= host_write_data[19:0];
        end
    end

    always @(posedge line_len_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_line_len <= DEFAULT_LINE_LEN;
        end else begin
            host_line_len <= host_write_data[28:0];
        end
    end

    always @(posedge template_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_template <= DEFAULT_TEMPLATE;
        end else begin
            host_template <= {host_write_data[11:8], host_write_data[3:0]};
        end
    end

    always @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_lms <= DEFAULT_LMS;
        end else begin
            host_lms <= host_write_data[5:0];
        end
    end

    always @(posedge timing_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_timing <= DEFAULT_TIMING;
        end else begin
            host_timing <= host_write_data[26:0];
        end
    end

    always @(posedge carrier_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_carrier <= DEFAULT_CARRIER;
        end else begin
            host_carrier <= {host_write_data[12:8], host_write_data[4:0]};
        end
    end

    always @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_gain <= DEFAULT_GAIN;
        end else begin
            host_gain <= host_write_data;
        end
    end

    // shadows
    // a host write in the cycle of the wrap is not bypassed and waits for the next wrap
    wire shadow_clk;

    cci_clock_gate u_shadow_gate (.clk(clk), .enable(shadow_load | reset_open), .scan_enable(scan_en), .gated_clk(shadow_clk));

    reg  [4:0] shadow_control;
    reg  [7:0] shadow_template;
    reg [26:0] shadow_timing;
    reg  [9:0] shadow_carrier;

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_control  <= DEFAULT_CONTROL;
            cfg_carrier_inc <= DEFAULT_CARRIER_INC;
            cfg_line_inc    <= DEFAULT_LINE_INC;
            cfg_line_len    <= DEFAULT_LINE_LEN;
            shadow_template <= DEFAULT_TEMPLATE;
            cfg_mu          <= DEFAULT_LMS;
            shadow_timing   <= DEFAULT_TIMING;
            shadow_carrier  <= DEFAULT_CARRIER;
            gain_value      <= DEFAULT_GAIN;
        end else begin
            shadow_control  <= host_control;
            cfg_carrier_inc <= host_carrier_inc;
            cfg_line_inc    <= host_line_inc;
            cfg_line_len    <= host_line_len;
            shadow_template <= host_template;
            cfg_mu          <= host_lms;
            shadow_timing   <= host_timing;
            shadow_carrier  <= host_carrier;
            gain_value      <= host_gain;
        end
    end

    assign cfg_cancel_enable       = shadow_control[0];
    assign cfg_lms_enable          = shadow_control[1];
    assign cfg_update_enable       = shadow_control[2];
    assign cfg_timing_loop_enable  = shadow_control[3];
    assign cfg_carrier_loop_enable = shadow_control[4];
    assign cfg_leak                = shadow_template[3:0];
    assign cfg_use_passes          = shadow_template[7:4];
    assign cfg_kp                  = shadow_timing[7:0];
    assign cfg_ki_shift            = shadow_timing[11:8];
    assign cfg_fine_shift          = shadow_timing[15:12];
    assign cfg_e0                  = shadow_timing[26:16];
    assign cfg_ckp_shift           = shadow_carrier[4:0];
    assign cfg_cki_shift           = shadow_carrier[9:5];

    // gain load
    reg gain_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_pending <= 1'b0;
            gain_load    <= 1'b0;
        end else begin
            gain_pending <= write_gain | (gain_pending & ~shadow_load);
            gain_load    <= shadow_load & gain_pending;
        end
    end

    // sticky status bits
    // an event in the cycle of a clearing write wins over the clear
    reg adc_reset_seen;
    reg link_reset_seen;
    reg frame_error;
    reg lock_lost;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_reset_seen  <= 1'b1;
            link_reset_seen <= 1'b1;
            frame_error     <= 1'b0;
            lock_lost       <= 1'b0;
        end else begin
            adc_reset_seen  <= adc_reset_seen & ~(write_status & host_write_data[8]);
            link_reset_seen <= link_reset_event | (link_reset_seen & ~(write_status & host_write_data[9]));
            frame_error     <= frame_error_event | (frame_error & ~(write_status & host_write_data[10]));
            lock_lost       <= lock_lost_event | (lock_lost & ~(write_status & host_write_data[11]));
        end
    end

    // overrange counters
    // a clearing write wins over a count in the same cycle
    reg [15:0] raw_overrange;
    reg [15:0] template_overrange;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_overrange      <= 16'h0000;
            template_overrange <= 16'h0000;
        end else if (write_overrange) begin
            raw_overrange      <= 16'h0000;
            template_overrange <= 16'h0000;
        end else begin
            if (raw_ovr_count && raw_overrange != 16'hFFFF) begin
                raw_overrange <= raw_overrange + 16'h0001;
            end
            if (template_ovr_count && template_overrange != 16'hFFFF) begin
                template_overrange <= template_overrange + 16'h0001;
            end
        end
    end

    // read mux
    wire [31:0] status_word = {20'h00000, lock_lost, frame_error, link_reset_seen, adc_reset_seen,
                               status_chroma_phase, status_line_class, status_field_2,
                               status_vertical_found, status_timing_ok, status_locked};

    always @(*) begin
        case (host_address)
            ADDRESS_ID:            host_read_data = IDENTIFICATION;
            ADDRESS_CONTROL:       host_read_data = {27'h0000000, host_control};
            ADDRESS_CARRIER_INC:   host_read_data = host_carrier_inc;
            ADDRESS_LINE_INC:      host_read_data = {12'h000, host_line_inc};
            ADDRESS_LINE_LEN:      host_read_data = {3'b000, host_line_len};
            ADDRESS_TEMPLATE:      host_read_data = {20'h00000, host_template[7:4], 4'h0, host_template[3:0]};
            ADDRESS_LMS:           host_read_data = {26'h0000000, host_lms};
            ADDRESS_TIMING:        host_read_data = {5'b00000, host_timing};
            ADDRESS_CARRIER:       host_read_data = {19'h00000, host_carrier[9:5], 3'b000, host_carrier[4:0]};
            ADDRESS_GAIN:          host_read_data = gain_in_use;
            ADDRESS_STATUS:        host_read_data = status_word;
            ADDRESS_LINE:          host_read_data = {status_line_counter, 6'b000000, status_line_number};
            ADDRESS_OVERRANGE:     host_read_data = {template_overrange, raw_overrange};
            ADDRESS_PASSES:        host_read_data = status_passes;
            ADDRESS_TIMING_ERROR:  host_read_data = status_timing_error;
            ADDRESS_CARRIER_ERROR: host_read_data = status_carrier_error;
            ADDRESS_LEVELS:        host_read_data = status_levels;
            default:               host_read_data = 32'h00000000;
        endcase
    end

endmodule
