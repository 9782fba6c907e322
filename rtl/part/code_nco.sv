// Code NCO and tap selection

module code_nco (
    input  logic        clk,
    input  logic        reset,
    input  logic        freq_write,
    input  logic        phase_write,
    input  logic        chip_write,
    input  logic [31:0] write_data,
    input  logic [3:0]  dump_interval,
    input  logic        running,
    input  logic        start,
    input  logic        advance,
    input  logic        valid_b,
    input  logic        valid_c,
    input  logic        pilot_prev,
    input  logic        pilot_cur,
    input  logic        pilot_next,
    input  logic        data_cur,
    input  logic        period_bit,
    output logic [15:0] fraction_low,
    output logic [15:0] fraction_high,
    output logic [13:0] chip_index,
    output logic        chip_advance,
    output logic        period_wrap,
    output logic        interval_end,
    output logic        early_uses_next,
    output logic [3:0]  replica,
    output logic        freq_held
);

    localparam logic [13:0] LAST_CHIP = 14'd10229;

    logic [31:0] step;
    logic [31:0] pending_step;
    logic        pending_valid;
    logic        take_pending;
    logic        hold_write;
    logic [15:0] low_step;
    logic [16:0] low_sum;
    logic        low_carry;
    logic [16:0] high_steps;

    // Bit 0 of these sums only forms the carry in.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] reach;
    logic [16:0] high_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        reach_low;
    logic        reach_high;
    logic        carry;
    logic        carry_c;
    logic [1:0]  quadrant;
    logic [13:0] interval_chips;
    logic [13:0] interval_last;
    logic        interval_at_last;

    // Frequency registers, a held write is used from the next interval
    // A write in the start cycle is held as well, because the first sample
    // adds the low half of the step in that cycle and the high half after it.
    assign hold_write = running || start;
    assign take_pending = pending_valid && ((interval_end && advance) || !running);

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else if (freq_write) begin
            pending_valid <= hold_write;
        end else if (take_pending) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (freq_write && !hold_write) begin
            step <= write_data;
        end else if (take_pending) begin
            step <= pending_step;
        end
        if (freq_write && hold_write) begin
            pending_step <= write_data;
        end
    end

    assign freq_held = pending_valid;

    // Add the low half at stage A
    assign low_step = (pending_valid && interval_end) ? pending_step[15:0] : step[15:0];
    assign low_sum = {1'b0, fraction_low} + {1'b0, low_step};

    always_ff @(posedge clk) begin
        if (phase_write) begin
            fraction_low <= write_data[15:0];
        end else if (advance) begin
            fraction_low <= low_sum[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset || !advance) begin
            low_carry <= 1'b0;
        end else begin
            low_carry <= low_sum[16];
        end
    end

    // Add the high half at stage B with the low carry as carry in
    assign high_sum = {fraction_high, 1'b1} + {step[31:16], low_carry};

    always_ff @(posedge clk) begin
        if (phase_write) begin
            fraction_high <= write_data[31:16];
        end else if (valid_b) begin
            fraction_high <= high_sum[16:1];
        end
        quadrant <= fraction_high[15:14];
    end

    // Predict the 32-bit carry of this sample's step at stage A, from the high
    // half of the previous sample and two high steps, so that the interval end
    // is a register when it selects the step of the next low half. The step
    // must stay below 2^31, which keeps two carries at least two samples apart.
    assign high_steps = start ? {1'b0, step[31:16]} : {step[31:16], 1'b0};
    assign reach = {2'b00, fraction_high, 1'b1} + {1'b0, high_steps, low_carry};
    assign reach_low = reach[18:17] != 2'b00;
    assign reach_high = reach_low || (reach[16:1] == 16'hFFFF);

    always_ff @(posedge clk) begin
        if (reset || !advance) begin
            carry <= 1'b0;
        end else begin
            carry <= !carry && (low_sum[16] ? reach_high : reach_low);
        end
    end

    assign interval_end = valid_b && carry && interval_at_last;

    always_ff @(posedge clk) begin
        if (reset || !valid_b) begin
            carry_c <= 1'b0;
        end else begin
            carry_c <= carry;
        end
    end

    assign chip_advance = carry_c && valid_c;
    assign period_wrap = chip_advance && (chip_index == LAST_CHIP);

    // Chip index at stage C
    always_ff @(posedge clk) begin
        if (chip_write) begin
            chip_index <= write_data[13:0];
        end else if (period_wrap) begin
            chip_index <= '0;
        end else if (chip_advance) begin
            chip_index <= chip_index + 14'd1;
        end
    end

    // Count chips to the end of the dump interval. The count is one stage behind
    // the carry, so two carries must be at least two samples apart.
    assign interval_last = ({dump_interval, 10'd0} - 14'(dump_interval)) - 14'd1;

    always_ff @(posedge clk) begin
        if (reset || start) begin
            interval_chips <= '0;
            interval_at_last <= 1'b0;
        end else if (chip_advance && interval_at_last) begin
            interval_chips <= '0;
            interval_at_last <= 1'b0;
        end else if (chip_advance) begin
            interval_chips <= interval_chips + 14'd1;
            interval_at_last <= (interval_chips + 14'd1) == interval_last;
        end
    end

    // Early, prompt, late and data replicas
    logic early_chip;
    logic late_chip;

    assign early_uses_next = valid_c && (quadrant == 2'b11);
    assign early_chip = (quadrant == 2'b11) ? pilot_next : pilot_cur;
    assign late_chip = (quadrant == 2'b00) ? pilot_prev : pilot_cur;

    assign replica[0] = early_chip ^ quadrant[1] ^ quadrant[0] ^ period_bit;
    assign replica[1] = pilot_cur ^ quadrant[1] ^ period_bit;
    assign replica[2] = late_chip ^ ~(quadrant[1] ^ quadrant[0]) ^ period_bit;
    assign replica[3] = data_cur ^ quadrant[1];

endmodule
