// Snapshot bus feedthrough

module feedthrough (
    input  logic         clk,
    input  logic         in_valid,
    input  logic [15:0]  in_addr,
    input  logic [127:0] in_data,
    output logic         out_valid,
    output logic [15:0]  out_addr,
    output logic [127:0] out_data
);

    // Pass every beat, also during reset
    always_ff @(posedge clk) begin
        out_valid <= in_valid;
        out_addr <= in_addr;
        out_data <= in_data;
    end

endmodule
