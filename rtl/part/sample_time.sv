// Partition epoch counter

module sample_time (
    input  logic        clk,
    input  logic        reset,
    input  logic        epoch_tick,
    output logic [11:0] epoch_c,
    output logic [11:0] epoch_d,
    output logic [19:0] offset_d
);

    logic        tick_b;
    logic [19:0] offset_c;

    // Count the sample that enters the mixer stage
    always_ff @(posedge clk) begin
        if (reset) begin
            tick_b <= 1'b0;
            epoch_c <= 12'hFFF;
            offset_c <= '0;
        end else begin
            tick_b <= epoch_tick;
            if (tick_b) begin
                epoch_c <= epoch_c + 12'd1;
                offset_c <= '0;
            end else begin
                offset_c <= offset_c + 20'd1;
            end
        end
    end

    // Delay to the accumulate stage
    always_ff @(posedge clk) begin
        if (reset) begin
            epoch_d <= 12'hFFF;
            offset_d <= '0;
        end else begin
            epoch_d <= epoch_c;
            offset_d <= offset_c;
        end
    end

endmodule
