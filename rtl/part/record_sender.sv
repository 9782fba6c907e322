// Measurement packet sender

module record_sender #(
    parameter int CHANNELS = 4
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic [CHANNELS-1:0]    dump_ready,
    input  logic [CHANNELS-1:0]    phase_ready,
    input  logic [32*CHANNELS-1:0] record_words,
    input  logic                   meas_credit,
    output logic                   read_phase,
    output logic [3:0]             read_word,
    output logic [CHANNELS-1:0]    dump_sent,
    output logic [CHANNELS-1:0]    phase_sent,
    output logic                   meas_valid,
    output logic [31:0]            meas_data
);

    localparam logic [3:0] DUMP_LAST = 4'd10;
    localparam logic [3:0] PHASE_LAST = 4'd3;

    logic       busy;
    logic [2:0] channel;
    logic [2:0] last_channel;
    logic [4:0] credits;
    logic       send;
    logic       packet_end;
    logic       found;
    logic [2:0] pick;
    logic       pick_phase;

    // Pick the next channel with a record, after the last one served
    always_comb begin
        found = 1'b0;
        pick = '0;
        pick_phase = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (!found && (dump_ready[c] || phase_ready[c]) && (c > 32'(last_channel))) begin
                found = 1'b1;
                pick = 3'(c);
                pick_phase = phase_ready[c];
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            if (!found && (dump_ready[c] || phase_ready[c])) begin
                found = 1'b1;
                pick = 3'(c);
                pick_phase = phase_ready[c];
            end
        end
    end

    assign send = busy && (credits != 5'd0);
    assign packet_end = send && (read_word == (read_phase ? PHASE_LAST : DUMP_LAST));

    // Packet state, phase records first within a channel
    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            channel <= '0;
            last_channel <= 3'(CHANNELS - 1);
            read_phase <= 1'b0;
            read_word <= '0;
        end else if (!busy) begin
            if (found) begin
                busy <= 1'b1;
                channel <= pick;
                last_channel <= pick;
                read_phase <= pick_phase;
                read_word <= '0;
            end
        end else if (packet_end) begin
            busy <= 1'b0;
        end else if (send) begin
            read_word <= read_word + 4'd1;
        end
    end

    // Release the record with its last word
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            dump_sent[c] = packet_end && !read_phase && (32'(channel) == c);
            phase_sent[c] = packet_end && read_phase && (32'(channel) == c);
        end
    end

    // Spend a credit for each word
    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= 5'd16;
        end else if (send && !meas_credit) begin
            credits <= credits - 5'd1;
        end else if (!send && meas_credit) begin
            credits <= credits + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            meas_valid <= 1'b0;
            meas_data <= '0;
        end else begin
            meas_valid <= send;
            if (send) begin
                meas_data <= record_words[32 * channel +: 32];
            end
        end
    end

endmodule
