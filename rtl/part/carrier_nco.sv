// Carrier NCO and mixer

module carrier_nco (
    input  logic              clk,
    input  logic              reset,
    input  logic              freq_write,
    input  logic              phase_write,
    input  logic [31:0]       write_data,
    input  logic              running,
    input  logic              advance,
    input  logic              advance_high,
    input  logic              new_interval,
    input  logic [1:0]        sample_i,
    input  logic [1:0]        sample_q,
    output logic [15:0]       phase_low,
    output logic [15:0]       phase_high,
    output logic signed [4:0] mixed_i,
    output logic signed [4:0] mixed_q,
    output logic              freq_held
);

    logic [31:0] step;
    logic [31:0] pending_step;
    logic        pending_valid;
    logic [15:0] step_low;
    logic [16:0] low_sum;
    logic        low_carry;
    logic        take_pending;

    // Apply a held frequency write on the first step of a dump interval
    assign take_pending = pending_valid && ((new_interval && advance) || !running);
    assign step_low = (pending_valid && new_interval) ? pending_step[15:0] : step[15:0];

    // Frequency registers
    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else if (freq_write) begin
            pending_valid <= running;
        end else if (take_pending) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (freq_write && !running) begin
            step <= write_data;
        end else if (take_pending) begin
            step <= pending_step;
        end
        if (freq_write && running) begin
            pending_step <= write_data;
        end
    end

    assign freq_held = pending_valid;

    // Add the low half at stage B and the high half at stage C
    assign low_sum = {1'b0, phase_low} + {1'b0, step_low};

    always_ff @(posedge clk) begin
        if (phase_write) begin
            phase_low <= write_data[15:0];
        end else if (advance) begin
            phase_low <= low_sum[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset || !advance) begin
            low_carry <= 1'b0;
        end else begin
            low_carry <= low_sum[16];
        end
    end

    always_ff @(posedge clk) begin
        if (phase_write) begin
            phase_high <= write_data[31:16];
        end else if (advance_high) begin
            phase_high <= phase_high + step[31:16] + 16'(low_carry);
        end
    end

    // Mixer tables
    logic signed [2:0] value_i;
    logic signed [2:0] value_q;
    logic signed [2:0] cos_value;
    logic signed [2:0] sin_value;

    always_comb begin
        case (phase_high[15:13])
            3'd0: cos_value = 3'sd2;
            3'd1: cos_value = 3'sd1;
            3'd2: cos_value = -3'sd1;
            3'd3: cos_value = -3'sd2;
            3'd4: cos_value = -3'sd2;
            3'd5: cos_value = -3'sd1;
            3'd6: cos_value = 3'sd1;
            default: cos_value = 3'sd2;
        endcase
    end

    always_comb begin
        case (phase_high[15:13])
            3'd0: sin_value = 3'sd1;
            3'd1: sin_value = 3'sd2;
            3'd2: sin_value = 3'sd2;
            3'd3: sin_value = 3'sd1;
            3'd4: sin_value = -3'sd1;
            3'd5: sin_value = -3'sd2;
            3'd6: sin_value = -3'sd2;
            default: sin_value = -3'sd1;
        endcase
    end

    // Convert sign and magnitude to 1 or 3
    assign value_i = sample_i[1] ? (sample_i[0] ? -3'sd3 : -3'sd1) : (sample_i[0] ? 3'sd3 : 3'sd1);
    assign value_q = sample_q[1] ? (sample_q[0] ? -3'sd3 : -3'sd1) : (sample_q[0] ? 3'sd3 : 3'sd1);

    // Rotate the sample
    logic signed [4:0] product_ic;
    logic signed [4:0] product_qs;
    logic signed [4:0] product_qc;
    logic signed [4:0] product_is;

    assign product_ic = value_i * cos_value;
    assign product_qs = value_q * sin_value;
    assign product_qc = value_q * cos_value;
    assign product_is = value_i * sin_value;

    // Mixed sample at stage C, at most 9 in magnitude
    assign mixed_i = product_ic + product_qs;
    assign mixed_q = product_qc - product_is;

endmodule
