// Complex correlators with dump shadow

module correlator (
    input  logic              clk,
    input  logic              reset,
    input  logic              clear,
    input  logic              valid,
    input  logic              last,
    input  logic              copy,
    input  logic [39:0]       terms,
    output logic [191:0]      shadow_sums,
    output logic [7:0]        shadow_overflow,
    output logic [23:0]       shadow_count
);

    localparam logic [23:0] SUM_MAX = 24'h7F_FFFF;
    localparam logic [23:0] SUM_MIN = 24'h80_0000;

    logic [23:0] count;

    // Count samples in the interval
    always_ff @(posedge clk) begin
        if (reset || clear) begin
            count <= '0;
        end else if (valid && last) begin
            count <= '0;
        end else if (valid) begin
            count <= count + 24'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (valid && last && copy) begin
            shadow_count <= count + 24'd1;
        end
    end

    // Sums in order early, prompt, late, data, each I then Q
    for (genvar s = 0; s < 8; s++) begin : g_sum
        logic signed [4:0]  term;
        logic signed [23:0] sum;
        logic signed [24:0] wide_sum;
        logic [23:0]        limited_sum;
        logic               overflow;
        logic               out_of_range;

        assign term = terms[5 * s +: 5];

        // Saturate at the 24-bit limits
        assign wide_sum = {sum[23], sum} + 25'(term);
        assign out_of_range = wide_sum[24] != wide_sum[23];
        assign limited_sum = out_of_range ? (wide_sum[24] ? SUM_MIN : SUM_MAX) : wide_sum[23:0];

        always_ff @(posedge clk) begin
            if (reset || clear) begin
                sum <= '0;
                overflow <= 1'b0;
            end else if (valid && last) begin
                sum <= '0;
                overflow <= 1'b0;
            end else if (valid) begin
                sum <= limited_sum;
                overflow <= overflow || out_of_range;
            end
        end

        // Copy at the interval end, in the cycle that clears the sum
        always_ff @(posedge clk) begin
            if (valid && last && copy) begin
                shadow_sums[24 * s +: 24] <= limited_sum;
                shadow_overflow[s] <= overflow || out_of_range;
            end
        end
    end

endmodule
