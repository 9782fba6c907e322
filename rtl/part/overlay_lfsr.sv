// GPS overlay code

module overlay_lfsr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [10:0] taps,
    input  logic [10:0] bit0_state,
    input  logic [10:0] start_state,
    input  logic [10:0] start_bit,
    input  logic        period_advance,
    output logic        overlay_bit
);

    localparam logic [10:0] LAST_BIT = 11'd1799;

    logic [10:0] state;
    logic [10:0] bit_index;

    assign overlay_bit = state[10];

    // Shift once per code period and reload at bit 0
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= '0;
            bit_index <= '0;
        end else if (start) begin
            state <= start_state;
            bit_index <= start_bit;
        end else if (period_advance) begin
            if (bit_index == LAST_BIT) begin
                state <= bit0_state;
                bit_index <= '0;
            end else begin
                state <= {state[9:0], ^(state & taps)};
                bit_index <= bit_index + 11'd1;
            end
        end
    end

endmodule
