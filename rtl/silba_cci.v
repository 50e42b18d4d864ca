module silba_cci (
    input         adc_clk,
    input         adc_rst_n,
    input   [9:0] adc_data,
    input         adc_ovr,
    output [11:0] out_data,
    output        out_lock,

    input         msg_clk,
    input         msg_rst_n,
    input   [7:0] msg_in_data,
    input         msg_in_valid,
    output        msg_in_ready,
    output  [7:0] msg_out_data,
    output        msg_out_valid,
    input         msg_out_ready,

    input         scan_en,
    input         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0] scan_out
);

    localparam LOOKAHEAD = 14;
    localparam TAPS = 2;

    // chains are stitched in layout
    assign scan_out = 16'h0000;

    // adc_clk domain reset
    wire rst_n;

    cci_reset_sync u_adc_reset (
        .clk       (adc_clk),
        .rst_n_in  (adc_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // message link and registers
    wire        host_write;
    wire  [7:0] host_address;
    wire [31:0] host_write_data;
    wire [31:0] host_read_data;
    wire        host_address_known;
    wire        host_address_writable;
    wire        frame_error_event;
    wire        link_reset_event;

    cci_packet_port u_packet_port (
        .adc_clk               (adc_clk),
        .adc_rst_n             (rst_n),
        .msg_clk               (msg_clk),
        .adc_rst_pin_n         (adc_rst_n),
        .msg_rst_pin_n         (msg_rst_n),
        .test_mode             (test_mode),
        .msg_in_data           (msg_in_data),
        .msg_in_valid          (msg_in_valid),
        .msg_in_ready          (msg_in_ready),
        .msg_out_data          (msg_out_data),
        .msg_out_valid         (msg_out_valid),
        .msg_out_ready         (msg_out_ready),
        .host_write            (host_write),
        .host_address          (host_address),
        .host_write_data       (host_write_data),
        .host_read_data        (host_read_data),
        .host_address_known    (host_address_known),
        .host_address_writable (host_address_writable),
        .frame_error_event     (frame_error_event),
        .link_reset_event      (link_reset_event)
    );

    wire        cfg_cancel_enable;
    wire        cfg_lms_enable;
    wire        cfg_update_enable;
    wire        cfg_timing_loop_enable;
    wire        cfg_carrier_loop_enable;
    wire [31:0] cfg_carrier_inc;
    wire [19:0] cfg_line_inc;
    wire [28:0] cfg_line_len;
    wire  [3:0] cfg_leak;
    wire  [3:0] cfg_use_passes;
    wire  [5:0] cfg_mu;
    wire  [7:0] cfg_kp;
    wire  [3:0] cfg_ki_shift;
    wire  [3:0] cfg_fine_shift;
    wire [10:0] cfg_e0;
    wire  [4:0] cfg_ckp_shift;
    wire  [4:0] cfg_cki_shift;
    wire        gain_load;
    wire [31:0] gain_value;

    wire        shadow_load;
    wire        status_locked;
    wire        status_timing_ok;
    wire        status_vertical_found;
    wire        status_field_2;
    wire  [2:0] status_line_class;
    wire        status_chroma_phase;
    wire  [9:0] status_line_number;
    wire [15:0] status_line_counter;
    wire [31:0] pass_counts;
    wire [31:0] status_timing_error;
    wire [31:0] status_carrier_error;
    wire [31:0] status_levels;
    wire        lock_lost_event;
    wire        raw_ovr_count;
    wire        template_ovr_count;
    wire [31:0] gain_in_use;

    cci_registers u_registers (
        .clk                     (adc_clk),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .host_write              (host_write),
        .host_address            (host_address),
        .host_write_data         (host_write_data),
        .host_read_data          (host_read_data),
        .host_address_known      (host_address_known),
        .host_address_writable   (host_address_writable),
        .frame_error_event       (frame_error_event),
        .link_reset_event        (link_reset_event),
        .shadow_load             (shadow_load),
        .cfg_cancel_enable       (cfg_cancel_enable),
        .cfg_lms_enable          (cfg_lms_enable),
        .cfg_update_enable       (cfg_update_enable),
        .cfg_timing_loop_enable  (cfg_timing_loop_enable),
        .cfg_carrier_loop_enable (cfg_carrier_loop_enable),
        .cfg_carrier_inc         (cfg_carrier_inc),
        .cfg_line_inc            (cfg_line_inc),
        .cfg_line_len            (cfg_line_len),
        .cfg_leak                (cfg_leak),
        .cfg_use_passes          (cfg_use_passes),
        .cfg_mu                  (cfg_mu),
        .cfg_kp                  (cfg_kp),
        .cfg_ki_shift            (cfg_ki_shift),
        .cfg_fine_shift          (cfg_fine_shift),
        .cfg_e0                  (cfg_e0),
        .cfg_ckp_shift           (cfg_ckp_shift),
        .cfg_cki_shift           (cfg_cki_shift),
        .gain_load               (gain_load),
        .gain_value              (gain_value),
        .status_locked           (status_locked),
        .status_timing_ok        (status_timing_ok),
        .status_vertical_found   (status_vertical_found),
        .status_field_2          (status_field_2),
        .status_line_class       (status_line_class),
        .status_chroma_phase     (status_chroma_phase),
        .status_line_number      (status_line_number),
        .status_line_counter     (status_line_counter),
        .status_passes           (pass_counts),
        .status_timing_error     (status_timing_error),
        .status_carrier_error    (status_carrier_error),
        .status_levels           (status_levels),
        .lock_lost_event         (lock_lost_event),
        .raw_ovr_count           (raw_ovr_count),
        .template_ovr_count      (template_ovr_count),
        .gain_in_use             (gain_in_use)
    );

    // line sequencer
    wire        timing_ready;
    wire        timing_good;
    wire        timing_bad;
    wire  [8:0] sync_count;
    wire [14:0] timing_correction;

    wire [28:0] ahead_phase;
    wire        ahead_wrap;
    wire        ahead_frame_start;
    wire        ahead_active;
    wire  [2:0] ahead_class_low;
    wire  [2:0] ahead_class_high;
    wire  [2:0] next_class_low;
    /* verilator lint_off UNUSEDSIGNAL */
    wire  [2:0] next_class_high;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        next_valid;
    wire        increment_load;
    wire        clear_chroma_passes;
    wire        loop_measured;
    wire        loop_levels_valid;
    wire        level_update;
    wire        level_first;
    wire        line_locked;
    wire        line_split;
    wire        line_writable;
    wire        line_timing_ok;
    wire        sample_frame_start;
    wire        sample_frame_end;
    wire  [8:0] sample_frame_word;

    cci_line_sequencer #(
        .LOOKAHEAD (LOOKAHEAD)
    ) u_line_sequencer (
        .clk                    (adc_clk),
        .rst_n                  (rst_n),
        .cfg_cancel_enable      (cfg_cancel_enable),
        .cfg_line_inc           (cfg_line_inc),
        .cfg_line_len           (cfg_line_len),
        .cfg_use_passes         (cfg_use_passes),
        .timing_ready           (timing_ready),
        .timing_good            (timing_good),
        .timing_bad             (timing_bad),
        .sync_count             (sync_count),
        .timing_correction      (timing_correction),
        .pass_counts            (pass_counts),
        .ahead_phase            (ahead_phase),
        .ahead_wrap             (ahead_wrap),
        .ahead_frame_start      (ahead_frame_start),
        .ahead_active           (ahead_active),
        .ahead_class_low        (ahead_class_low),
        .ahead_class_high       (ahead_class_high),
        .next_class_low         (next_class_low),
        .next_class_high        (next_class_high),
        .next_valid             (next_valid),
        .shadow_load            (shadow_load),
        .increment_load         (increment_load),
        .clear_chroma_passes    (clear_chroma_passes),
        .loop_measured          (loop_measured),
        .loop_levels_valid      (loop_levels_valid),
        .level_update           (level_update),
        .level_first            (level_first),
        .line_locked            (line_locked),
        .line_split             (line_split),
        .line_writable          (line_writable),
        .line_timing_ok         (line_timing_ok),
        .sample_frame_start     (sample_frame_start),
        .sample_frame_end       (sample_frame_end),
        .sample_frame_word      (sample_frame_word),
        .status_locked          (status_locked),
        .status_timing_ok       (status_timing_ok),
        .status_vertical_found  (status_vertical_found),
        .status_field_2         (status_field_2),
        .status_line_class      (status_line_class),
        .status_chroma_phase    (status_chroma_phase),
        .status_line_number     (status_line_number),
        .status_line_counter    (status_line_counter),
        .lock_lost_event        (lock_lost_event)
    );

    // carrier NCO
    wire [31:0] carrier_correction;
    wire [11:0] ahead_cos;
    wire [11:0] ahead_sin;
    wire [11:0] sample_cos;
    wire [11:0] sample_minus_sin;

    cci_carrier_nco #(
        .LOOKAHEAD (LOOKAHEAD)
    ) u_carrier_nco (
        .clk                (adc_clk),
        .rst_n              (rst_n),
        .increment_load     (increment_load),
        .cfg_carrier_inc    (cfg_carrier_inc),
        .carrier_correction (carrier_correction),
        .ahead_cos          (ahead_cos),
        .ahead_sin          (ahead_sin),
        .sample_cos         (sample_cos),
        .sample_minus_sin   (sample_minus_sin)
    );

    // sample path
    wire  [9:0] capture_data;
    wire        capture_ovr;
    wire [17:0] replica;
    wire        replica_active;
    wire [18:0] residual;

    cci_sample_path u_sample_path (
        .clk            (adc_clk),
        .rst_n          (rst_n),
        .adc_data       (adc_data),
        .adc_ovr        (adc_ovr),
        .replica        (replica),
        .replica_active (replica_active),
        .capture_data   (capture_data),
        .capture_ovr    (capture_ovr),
        .residual       (residual),
        .raw_ovr_count  (raw_ovr_count),
        .out_data       (out_data),
        .out_lock       (out_lock)
    );

    // downconverter and decimator
    wire        dec_valid;
    wire  [8:0] dec_word;
    wire [15:0] dec_i;
    wire [15:0] dec_q;
    wire        dec_ovr;

    cci_downconverter u_downconverter (
        .clk              (adc_clk),
        .rst_n            (rst_n),
        .capture_data     (capture_data),
        .capture_ovr      (capture_ovr),
        .sample_cos       (sample_cos),
        .sample_minus_sin (sample_minus_sin),
        .frame_start      (sample_frame_start),
        .frame_end        (sample_frame_end),
        .frame_word       (sample_frame_word),
        .dec_valid        (dec_valid),
        .dec_word         (dec_word),
        .dec_i            (dec_i),
        .dec_q            (dec_q),
        .dec_ovr          (dec_ovr)
    );

    // sync slicer
    wire        envelope_valid;
    wire  [8:0] envelope_word;
    wire [15:0] envelope;
    wire        measure_done;
    wire        edge_found;
    wire [10:0] edge_position;

    cci_sync_slicer u_sync_slicer (
        .clk            (adc_clk),
        .rst_n          (rst_n),
        .dec_valid      (dec_valid),
        .dec_word       (dec_word),
        .dec_i          (dec_i),
        .dec_q          (dec_q),
        .level_update   (level_update),
        .level_first    (level_first),
        .envelope_valid (envelope_valid),
        .envelope_word  (envelope_word),
        .envelope       (envelope),
        .measure_done   (measure_done),
        .edge_found     (edge_found),
        .edge_position  (edge_position),
        .sync_count     (sync_count),
        .status_levels  (status_levels)
    );

    // template updater
    wire        upd_read_valid;
    wire  [2:0] upd_read_class;
    wire  [8:0] upd_read_word;
    wire        upd_write_valid;
    wire  [2:0] upd_write_class;
    wire  [8:0] upd_write_word;
    wire [31:0] upd_write_data;
    wire [31:0] store_read_data;
    wire        fine_enable;
    wire        template_read_valid;
    wire  [8:0] template_read_word;
    wire [31:0] template_read_value;

    cci_template_updater u_template_updater (
        .clk                 (adc_clk),
        .rst_n               (rst_n),
        .cfg_update_enable   (cfg_update_enable),
        .cfg_leak            (cfg_leak),
        .line_locked         (line_locked),
        .line_split          (line_split),
        .line_writable       (line_writable),
        .line_class          (ahead_class_low),
        .clear_chroma_passes (clear_chroma_passes),
        .dec_valid           (dec_valid),
        .dec_word            (dec_word),
        .dec_i               (dec_i),
        .dec_q               (dec_q),
        .dec_ovr             (dec_ovr),
        .upd_read_valid      (upd_read_valid),
        .upd_read_class      (upd_read_class),
        .upd_read_word       (upd_read_word),
        .upd_read_data       (store_read_data),
        .upd_write_valid     (upd_write_valid),
        .upd_write_class     (upd_write_class),
        .upd_write_word      (upd_write_word),
        .upd_write_data      (upd_write_data),
        .template_ovr_count  (template_ovr_count),
        .pass_counts         (pass_counts),
        .fine_enable         (fine_enable),
        .template_read_valid (template_read_valid),
        .template_read_word  (template_read_word),
        .template_read_value (template_read_value)
    );

    // timing and carrier trackers
    cci_timing_tracker u_timing_tracker (
        .clk                    (adc_clk),
        .rst_n                  (rst_n),
        .cfg_timing_loop_enable (cfg_timing_loop_enable),
        .cfg_e0                 (cfg_e0),
        .cfg_fine_shift         (cfg_fine_shift),
        .cfg_kp                 (cfg_kp),
        .cfg_ki_shift           (cfg_ki_shift),
        .envelope_valid         (envelope_valid),
        .envelope_word          (envelope_word),
        .envelope               (envelope),
        .fine_enable            (fine_enable),
        .template_read_valid    (template_read_valid),
        .template_read_word     (template_read_word),
        .template_read_value    (template_read_value),
        .measure_done           (measure_done),
        .edge_found             (edge_found),
        .edge_position          (edge_position),
        .sync_count             (sync_count),
        .increment_load         (increment_load),
        .loop_measured          (loop_measured),
        .loop_levels_valid      (loop_levels_valid),
        .timing_ready           (timing_ready),
        .timing_good            (timing_good),
        .timing_bad             (timing_bad),
        .timing_correction      (timing_correction),
        .status_timing_error    (status_timing_error)
    );

    cci_carrier_tracker u_carrier_tracker (
        .clk                     (adc_clk),
        .rst_n                   (rst_n),
        .cfg_carrier_loop_enable (cfg_carrier_loop_enable),
        .cfg_ckp_shift           (cfg_ckp_shift),
        .cfg_cki_shift           (cfg_cki_shift),
        .dec_valid               (dec_valid),
        .dec_word                (dec_word),
        .dec_i                   (dec_i),
        .dec_q                   (dec_q),
        .line_timing_ok          (line_timing_ok),
        .increment_load          (increment_load),
        .loop_measured           (loop_measured),
        .carrier_correction      (carrier_correction),
        .status_carrier_error    (status_carrier_error)
    );

    // template store
    wire        cancel_read_valid;
    wire  [2:0] cancel_read_class;
    wire  [8:0] cancel_read_word;
    wire        cancel_read_grant;

    cci_template_store u_store (
        .clk               (adc_clk),
        .rst_n             (rst_n),
        .upd_read_valid    (upd_read_valid),
        .upd_read_class    (upd_read_class),
        .upd_read_word     (upd_read_word),
        .upd_write_valid   (upd_write_valid),
        .upd_write_class   (upd_write_class),
        .upd_write_word    (upd_write_word),
        .upd_write_data    (upd_write_data),
        .cancel_read_valid (cancel_read_valid),
        .cancel_read_class (cancel_read_class),
        .cancel_read_word  (cancel_read_word),
        .cancel_read_grant (cancel_read_grant),
        .read_data         (store_read_data)
    );

    // replica path
    wire [15:0] template_i;
    wire [15:0] template_q;

    cci_interpolator #(
        .TAPS (TAPS)
    ) u_interpolator (
        .clk               (adc_clk),
        .rst_n             (rst_n),
        .ahead_phase       (ahead_phase),
        .ahead_wrap        (ahead_wrap),
        .ahead_class_low   (ahead_class_low),
        .ahead_class_high  (ahead_class_high),
        .next_valid        (next_valid),
        .next_class_low    (next_class_low),
        .cancel_read_valid (cancel_read_valid),
        .cancel_read_class (cancel_read_class),
        .cancel_read_word  (cancel_read_word),
        .cancel_read_grant (cancel_read_grant),
        .read_data         (store_read_data),
        .template_i        (template_i),
        .template_q        (template_q)
    );

    wire [17:0] scaled_i;
    wire [17:0] scaled_q;
    wire [11:0] lms_cos;
    wire [11:0] lms_sin;

    cci_gain_lms u_gain_lms (
        .clk               (adc_clk),
        .rst_n             (rst_n),
        .template_i        (template_i),
        .template_q        (template_q),
        .ahead_frame_start (ahead_frame_start),
        .ahead_active      (ahead_active),
        .cfg_lms_enable    (cfg_lms_enable),
        .cfg_mu            (cfg_mu),
        .gain_load         (gain_load),
        .gain_value        (gain_value),
        .lms_cos           (lms_cos),
        .lms_sin           (lms_sin),
        .residual          (residual),
        .scaled_i          (scaled_i),
        .scaled_q          (scaled_q),
        .gain_in_use       (gain_in_use)
    );

    cci_remodulator u_remodulator (
        .clk            (adc_clk),
        .rst_n          (rst_n),
        .scaled_i       (scaled_i),
        .scaled_q       (scaled_q),
        .ahead_active   (ahead_active),
        .ahead_cos      (ahead_cos),
        .ahead_sin      (ahead_sin),
        .lms_cos        (lms_cos),
        .lms_sin        (lms_sin),
        .replica        (replica),
        .replica_active (replica_active)
    );

endmodule
