// Channel register write decode

module config_decode #(
    parameter int CHANNELS = 4
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                cfg_valid,
    input  logic [31:0]         cfg_data,
    output logic [CHANNELS-1:0] write_valid,
    output logic [3:0]          write_address,
    output logic [31:0]         write_data
);

    localparam int REGISTERS = 14;

    logic        in_packet;
    logic [9:0]  remaining;
    logic [2:0]  channel;
    logic [10:0] address;
    logic        data_word;
    logic        target_valid;

    assign data_word = cfg_valid && in_packet;
    assign target_valid = (address < 11'(REGISTERS)) && (32'(channel) < CHANNELS);

    // Track the packet from its header count
    always_ff @(posedge clk) begin
        if (reset) begin
            in_packet <= 1'b0;
            remaining <= '0;
            channel <= '0;
            address <= '0;
        end else if (cfg_valid && !in_packet) begin
            channel <= cfg_data[27:25];
            address <= {1'b0, cfg_data[24:15]};
            remaining <= cfg_data[9:0];
            in_packet <= cfg_data[9:0] != 10'd0;
        end else if (data_word) begin
            address <= address + 11'd1;
            remaining <= remaining - 10'd1;
            in_packet <= remaining != 10'd1;
        end
    end

    // Register the write for the channel
    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                write_valid[c] <= data_word && target_valid && (32'(channel) == c);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (data_word) begin
            write_address <= address[3:0];
            write_data <= cfg_data;
        end
    end

endmodule
