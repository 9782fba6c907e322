// BeiDou secondary code

module secondary_code (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        stop,
    input  logic [11:0] weil_index,
    input  logic [11:0] point,
    input  logic [11:0] start_index,
    input  logic        period_advance,
    output logic        ready,
    output logic        secondary_bit,
    output logic        late,
    output logic        table_pending,
    output logic [1:0]  table_req,
    output logic [19:0] table_addr,
    input  logic [1:0]  table_grant,
    input  logic [1:0]  table_rvalid,
    input  logic [7:0]  table_rdata
);

    localparam logic [11:0] LENGTH = 12'd3607;
    localparam logic [11:0] LAST_INDEX = 12'd3606;
    localparam logic [11:0] END_OFFSET = 12'd1799;

    logic        setup_start;
    logic        setup_done;
    logic        setting_up;
    logic        load;
    logic        loaded;
    logic        primed;
    logic [11:0] first_restart;
    logic [11:0] first_end;
    logic [11:0] second_restart;
    logic [11:0] second_end;
    logic [11:0] second_start;

    logic [1:0]  stream_bit;
    logic [1:0]  stream_bit_valid;
    logic [1:0]  stream_full;
    logic [1:0]  stream_pending;
    logic        stream_clear;
    logic        prime;
    logic        move;
    logic        bit_next;
    logic        bit_next_valid;

    // Derive the restart points after the start
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            setup_start <= 1'b0;
        end else begin
            setup_start <= start;
        end
    end

    stream_setup #(
        .INDEX_WIDTH(12)
    ) u_setup (
        .clk(clk),
        .rst_n(rst_n),
        .begin_setup(setup_start),
        .length(LENGTH),
        .restart_at_point(1'b1),
        .point(point),
        .end_offset(END_OFFSET),
        .weil_index(weil_index),
        .start_index(start_index),
        .first_restart(first_restart),
        .first_end(first_end),
        .second_restart(second_restart),
        .second_end(second_end),
        .second_start(second_start),
        .done(setup_done)
    );

    // Run the two index streams on the byte table
    assign stream_clear = stop || start;

    index_stream #(
        .WORD_WIDTH(8),
        .ADDR_WIDTH(10),
        .INDEX_WIDTH(12)
    ) u_first (
        .clk(clk),
        .rst_n(rst_n),
        .load(load),
        .stop(stream_clear),
        .load_index(start_index),
        .restart_index(first_restart),
        .end_index(first_end),
        .last_index(LAST_INDEX),
        .step(move),
        .req(table_req[0]),
        .req_addr(table_addr[9:0]),
        .grant(table_grant[0]),
        .rvalid(table_rvalid[0]),
        .rdata(table_rdata),
        .bit_value(stream_bit[0]),
        .bit_valid(stream_bit_valid[0]),
        .full(stream_full[0]),
        .pending(stream_pending[0])
    );

    index_stream #(
        .WORD_WIDTH(8),
        .ADDR_WIDTH(10),
        .INDEX_WIDTH(12)
    ) u_second (
        .clk(clk),
        .rst_n(rst_n),
        .load(load),
        .stop(stream_clear),
        .load_index(second_start),
        .restart_index(second_restart),
        .end_index(second_end),
        .last_index(LAST_INDEX),
        .step(move),
        .req(table_req[1]),
        .req_addr(table_addr[19:10]),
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

    // Take the next period's bit at each period advance, and once to prime it
    assign prime = loaded && !primed && bit_next_valid;
    assign move = prime || (ready && period_advance);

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
            if (primed && bit_next_valid && (&stream_full)) begin
                ready <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            secondary_bit <= 1'b0;
            bit_next <= 1'b0;
            bit_next_valid <= 1'b0;
            late <= 1'b0;
        end else begin
            if (move) begin
                secondary_bit <= bit_next;
            end
            bit_next <= ^stream_bit;
            bit_next_valid <= loaded && !move && !stream_clear && (&stream_bit_valid);
            late <= ready && period_advance && !bit_next_valid;
        end
    end

endmodule
