module cci_sample_path (
    input             clk,
    input             rst_n,
    input      [9:0]  adc_data,
    input             adc_ovr,
    input      [17:0] replica,
    input             replica_active,
    output     [9:0]  capture_data,
    output            capture_ovr,
    output     [18:0] residual,
    output            raw_ovr_count,
    output reg [11:0] out_data,
    output reg        out_lock
);

    // capture at the west edge
    reg [9:0] capture_sample;
    reg       capture_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_sample <= 10'd0;
            capture_flag <= 1'b0;
        end else begin
            capture_sample <= adc_data;
            capture_flag <= adc_ovr;
        end
    end

    assign capture_data = capture_sample;
    assign capture_ovr = capture_flag;

    // transport east, beside the replica register
    // the raw sample and its flag stay in registers up to the subtractor, where revision A1 selects the raw sample on overrange.
    reg [9:0]  transport_sample;
    reg        transport_flag;
    reg [17:0] replica_sample;
    reg        replica_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_sample <= 10'd0;
            transport_flag <= 1'b0;
            replica_sample <= 18'd0;
            replica_flag <= 1'b0;
        end else begin
            transport_sample <= capture_sample;
            transport_flag <= capture_flag;
            replica_sample <= replica;
            replica_flag <= replica_active;
        end
    end

    assign raw_ovr_count = transport_flag;

    // subtract, round and saturate
    wire [18:0] scaled_sample = {{3{transport_sample[9]}}, transport_sample, 6'd0};
    wire [18:0] rounding_sample = {{3{transport_sample[9]}}, transport_sample, 6'd8};
    wire [18:0] replica_extended = {replica_sample[17], replica_sample};
    wire [14:0] rounded;
    wire [3:0]  unused_fraction;

    assign residual = scaled_sample - replica_extended;
    assign {rounded, unused_fraction} = rounding_sample - replica_extended;

    wire [11:0] cleaned = (rounded[14:11] == {4{rounded[11]}}) ? rounded[11:0] : {rounded[14], {11{~rounded[14]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 12'd0;
            out_lock <= 1'b0;
        end else begin
            out_data <= cleaned;
            out_lock <= replica_flag;
        end
    end

endmodule
