// Weil primary code generator

module weil_generator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        stop,
    input  logic        system,
    input  logic [13:0] weil_index,
    input  logic [13:0] point,
    input  logic [13:0] start_index,
    input  logic [13:0] chip_start,
    input  logic        advance,
    input  logic        early_next,
    output logic        ready,
    output logic        chip_prev,
    output logic        chip_cur,
    output logic        chip_next,
    output logic        late,
    output logic        table_pending,
    output logic [1:0]  table_req,
    output logic [17:0] table_addr,
    input  logic [1:0]  table_grant,
    input  logic [1:0]  table_rvalid,
    input  logic [31:0] table_rdata
);

    localparam logic [13:0] GPS_LENGTH = 14'd10223;
    localparam logic [13:0] BDS_LENGTH = 14'd10243;
    localparam logic [13:0] GPS_END_OFFSET = 14'd10222;
    localparam logic [13:0] BDS_END_OFFSET = 14'd10229;
    localparam logic [13:0] CHIP_LAST = 14'd10229;
    localparam logic [13:0] CHIP_COUNT = 14'd10230;
    localparam logic [7:0]  INSERTION = 8'b00010110;
    localparam logic [13:0] GPS_LAST = GPS_LENGTH - 14'd1;
    localparam logic [13:0] BDS_LAST = BDS_LENGTH - 14'd1;

    logic        beidou;
    logic        setup_start;
    logic        setup_done;
    logic        setting_up;
    logic        load;
    logic        loaded;
    logic        primed;
    logic [13:0] length;
    logic [13:0] last_index;
    logic [13:0] end_offset;
    logic [13:0] first_restart;
    logic [13:0] first_end;
    logic [13:0] second_restart;
    logic [13:0] second_end;
    logic [13:0] second_start;

    logic [14:0] insertion_diff;
    logic        insertion_before;
    logic [13:0] insertion_offset;
    logic        in_insertion;
    logic        insertion_bit;

    logic [1:0]  stream_bit;
    logic [1:0]  stream_bit_valid;
    logic [1:0]  stream_full;
    logic [1:0]  stream_pending;
    logic        stream_clear;
    logic        stream_step;
    logic        prime;
    logic        move;
    logic        chip_next_valid;

    // Latch the system at the start
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beidou <= 1'b0;
            setup_start <= 1'b0;
        end else begin
            if (start) begin
                beidou <= system;
            end
            setup_start <= start;
        end
    end

    assign length = beidou ? BDS_LENGTH : GPS_LENGTH;
    assign last_index = beidou ? BDS_LAST : GPS_LAST;
    assign end_offset = beidou ? BDS_END_OFFSET : GPS_END_OFFSET;

    stream_setup #(
        .INDEX_WIDTH(14)
    ) u_setup (
        .clk(clk),
        .rst_n(rst_n),
        .begin_setup(setup_start),
        .length(length),
        .restart_at_point(beidou),
        .point(point),
        .end_offset(end_offset),
        .weil_index(weil_index),
        .start_index(start_index),
        .first_restart(first_restart),
        .first_end(first_end),
        .second_restart(second_restart),
        .second_end(second_end),
        .second_start(second_start),
        .done(setup_done)
    );

    // Track the chip offset from the insertion start, modulo the code length.
    // The difference and the reduction take one adder stage each, so the
    // difference lacks the one that is added back here (n - p = -1 is offset 0).
    always_ff @(posedge clk) begin
        insertion_diff <= {1'b0, chip_start} - {1'b0, point};
    end

    assign insertion_before = insertion_diff[14] && !(&insertion_diff);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            insertion_offset <= '0;
        end else if (load) begin
            insertion_offset <= insertion_diff[13:0] + (insertion_before ? CHIP_COUNT + 14'd1 : 14'd1);
        end else if (move) begin
            insertion_offset <= (insertion_offset == CHIP_LAST) ? 14'd0 : insertion_offset + 14'd1;
        end
    end

    // Insert 0110100 (first chip in bit 0 of the pattern) and hold the streams meanwhile
    assign in_insertion = !beidou && insertion_offset[13:3] == 11'd0 && insertion_offset[2:0] != 3'd7;
    assign insertion_bit = INSERTION[insertion_offset[2:0]];

    // Run the two index streams
    assign stream_clear = stop || start;
    assign stream_step = move && !in_insertion;

    index_stream #(
        .WORD_WIDTH(32),
        .ADDR_WIDTH(9),
        .INDEX_WIDTH(14)
    ) u_first (
        .clk(clk),
        .rst_n(rst_n),
        .load(load),
        .stop(stream_clear),
        .load_index(start_index),
        .restart_index(first_restart),
        .end_index(first_end),
        .last_index(last_index),
        .step(stream_step),
        .req(table_req[0]),
        .req_addr(table_addr[8:0]),
        .grant(table_grant[0]),
        .rvalid(table_rvalid[0]),
        .rdata(table_rdata),
        .bit_value(stream_bit[0]),
        .bit_valid(stream_bit_valid[0]),
        .full(stream_full[0]),
        .pending(stream_pending[0])
    );

    index_stream #(
        .WORD_WIDTH(32),
        .ADDR_WIDTH(9),
        .INDEX_WIDTH(14)
    ) u_second (
        .clk(clk),
        .rst_n(rst_n),
        .load(load),
        .stop(stream_clear),
        .load_index(second_start),
        .restart_index(second_restart),
        .end_index(second_end),
        .last_index(last_index),
        .step(stream_step),
        .req(table_req[1]),
        .req_addr(table_addr[17:9]),
        .grant(table_grant[1]),
        .rvalid(table_rvalid[1]),
        .rdata(table_rdata),
        .bit_value(stream_bit[1]),
        .bit_valid(stream_bit_valid[1]),
        .full(stream_full[1]),
        .pending(stream_pending[1])
    );

    assign table_pending = |stream_pending;

    // Load the streams only from a setup that no start or stop has cut short
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            setting_up <= 1'b0;
        end else if (start || stop) begin
            setting_up <= 1'b0;
        end else if (setup_start) begin
            setting_up <= 1'b1;
        end else if (setup_done) begin
            setting_up <= 1'b0;
        end
    end

    assign load = setup_done && setting_up && !stop && !start;

    // Shift the chips at each advance, and once at the start to prime them
    assign prime = loaded && !primed && chip_next_valid;
    assign move = prime || (ready && advance);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            primed <= 1'b0;
            ready <= 1'b0;
        end else if (stream_clear) begin
            loaded <= 1'b0;
            primed <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (load) begin
                loaded <= 1'b1;
            end
            if (prime) begin
                primed <= 1'b1;
            end
            if (primed && chip_next_valid && (&stream_full)) begin
                ready <= 1'b1;
            end
        end
    end

    // Compute the next chip from the stream bits every cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chip_prev <= 1'b0;
            chip_cur <= 1'b0;
            chip_next <= 1'b0;
            chip_next_valid <= 1'b0;
            late <= 1'b0;
        end else begin
            if (move) begin
                chip_cur <= chip_next;
                chip_prev <= primed ? chip_cur : chip_next;
            end
            chip_next <= in_insertion ? insertion_bit : ^stream_bit;
            chip_next_valid <= loaded && !move && !stream_clear && (in_insertion || (&stream_bit_valid));
            late <= ready && (advance || early_next) && !chip_next_valid;
        end
    end

endmodule
