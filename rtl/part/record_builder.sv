// Dump and phase records

module record_builder #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         start,
    input  logic         late,
    input  logic         interval_end,
    input  logic [11:0]  epoch_d,
    input  logic [19:0]  offset_d,
    output logic         dump_copy,
    input  logic [191:0] shadow_sums,
    input  logic [7:0]   shadow_overflow,
    input  logic [23:0]  shadow_count,
    input  logic         tick_a,
    input  logic [15:0]  fraction_low_a,
    input  logic [15:0]  fraction_high_b,
    input  logic [15:0]  carrier_low_b,
    input  logic [11:0]  epoch_c,
    input  logic [13:0]  chip_c,
    input  logic [15:0]  carrier_high_c,
    input  logic         read_phase,
    input  logic [3:0]   read_word,
    input  logic         dump_sent,
    input  logic         phase_sent,
    output logic         dump_ready,
    output logic         phase_ready,
    output logic         phase_busy,
    output logic [31:0]  record_word
);

    logic        late_seen;
    logic        dump_late;
    logic [31:0] dump_time;
    logic [7:0]  lost_count;
    logic [7:0]  dump_lost;
    logic        phase_fill_b;
    logic        phase_fill_c;
    logic        phase_take;
    logic [7:0]  dropped_count;
    logic [7:0]  phase_dropped;
    logic [11:0] phase_epoch;
    logic [13:0] phase_chip;
    logic [31:0] phase_fraction;
    logic [31:0] phase_carrier;

    assign dump_copy = interval_end && !dump_ready;

    // Collect the late flag over the interval
    always_ff @(posedge clk) begin
        if (reset || start) begin
            late_seen <= 1'b0;
        end else if (interval_end) begin
            late_seen <= 1'b0;
        end else if (late) begin
            late_seen <= 1'b1;
        end
    end

    // Dump record, or count it lost
    always_ff @(posedge clk) begin
        if (reset) begin
            dump_ready <= 1'b0;
        end else if (dump_copy) begin
            dump_ready <= 1'b1;
        end else if (dump_sent) begin
            dump_ready <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || start) begin
            lost_count <= '0;
        end else if (dump_copy) begin
            lost_count <= '0;
        end else if (interval_end && lost_count != 8'hFF) begin
            lost_count <= lost_count + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (dump_copy) begin
            dump_late <= late_seen || late;
            dump_time <= {epoch_d, offset_d};
            dump_lost <= lost_count;
        end
    end

    // Phase record, captured over three stages as the NCO halves arrive
    assign phase_take = tick_a && !phase_ready && !phase_fill_b && !phase_fill_c;
    assign phase_busy = phase_fill_b || phase_fill_c;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase_fill_b <= 1'b0;
            phase_fill_c <= 1'b0;
            phase_ready <= 1'b0;
        end else begin
            phase_fill_b <= phase_take;
            phase_fill_c <= phase_fill_b;
            if (phase_fill_c) begin
                phase_ready <= 1'b1;
            end else if (phase_sent) begin
                phase_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || start) begin
            dropped_count <= '0;
        end else if (phase_take) begin
            dropped_count <= '0;
        end else if (tick_a && dropped_count != 8'hFF) begin
            dropped_count <= dropped_count + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_take) begin
            phase_fraction[15:0] <= fraction_low_a;
            phase_dropped <= dropped_count;
        end
        if (phase_fill_b) begin
            phase_fraction[31:16] <= fraction_high_b;
            phase_carrier[15:0] <= carrier_low_b;
        end
        if (phase_fill_c) begin
            phase_epoch <= epoch_c;
            phase_chip <= chip_c;
            phase_carrier[31:16] <= carrier_high_c;
        end
    end

    // Select the word for the sender
    logic [31:0] dump_word;
    logic [31:0] phase_word;
    logic [2:0]  channel_field;

    assign channel_field = 3'(INDEX);

    always_comb begin
        case (read_word)
            4'd0: dump_word = {4'd1, 2'b00, channel_field, dump_late, 2'b00, 4'd10, dump_lost, shadow_overflow};
            4'd1: dump_word = {8'd0, shadow_count};
            4'd2: dump_word = dump_time;
            4'd3: dump_word = {{8{shadow_sums[23]}}, shadow_sums[23:0]};
            4'd4: dump_word = {{8{shadow_sums[47]}}, shadow_sums[47:24]};
            4'd5: dump_word = {{8{shadow_sums[71]}}, shadow_sums[71:48]};
            4'd6: dump_word = {{8{shadow_sums[95]}}, shadow_sums[95:72]};
            4'd7: dump_word = {{8{shadow_sums[119]}}, shadow_sums[119:96]};
            4'd8: dump_word = {{8{shadow_sums[143]}}, shadow_sums[143:120]};
            4'd9: dump_word = {{8{shadow_sums[167]}}, shadow_sums[167:144]};
            default: dump_word = {{8{shadow_sums[191]}}, shadow_sums[191:168]};
        endcase
    end

    always_comb begin
        case (read_word[1:0])
            2'd0: phase_word = {4'd2, 2'b00, channel_field, 1'b0, 2'b00, 4'd3, phase_dropped, 8'd0};
            2'd1: phase_word = {phase_epoch, 6'd0, phase_chip};
            2'd2: phase_word = phase_fraction;
            default: phase_word = phase_carrier;
        endcase
    end

    assign record_word = read_phase ? phase_word : dump_word;

endmodule
