// Legendre index stream

module index_stream #(
    parameter int WORD_WIDTH = 32,
    parameter int ADDR_WIDTH = 9,
    parameter int INDEX_WIDTH = 14
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   load,
    input  logic                   stop,
    input  logic [INDEX_WIDTH-1:0] load_index,
    input  logic [INDEX_WIDTH-1:0] restart_index,
    input  logic [INDEX_WIDTH-1:0] end_index,
    input  logic [INDEX_WIDTH-1:0] last_index,
    input  logic                   step,
    output logic                   req,
    output logic [ADDR_WIDTH-1:0]  req_addr,
    input  logic                   grant,
    input  logic                   rvalid,
    input  logic [WORD_WIDTH-1:0]  rdata,
    output logic                   bit_value,
    output logic                   bit_valid,
    output logic                   full,
    output logic                   pending
);

    localparam int OFFSET_WIDTH = $clog2(WORD_WIDTH);
    localparam int WORD_INDEX_WIDTH = INDEX_WIDTH - OFFSET_WIDTH;

    logic                        active;
    logic [INDEX_WIDTH-1:0]      index;
    logic [INDEX_WIDTH-1:0]      next_entry;
    logic                        entry_stale;
    logic [WORD_WIDTH-1:0]       current_word;
    logic [WORD_WIDTH-1:0]       next_word;
    logic                        current_valid;
    logic                        next_valid;
    logic                        inflight;
    logic                        inflight_next;
    logic                        discard;

    logic [WORD_INDEX_WIDTH-1:0] index_word;
    logic [OFFSET_WIDTH-1:0]     index_offset;
    logic [WORD_INDEX_WIDTH-1:0] entry_word;
    logic                        in_end_word;
    logic                        in_last_word;
    logic [INDEX_WIDTH-1:0]      entry_after;
    logic                        at_exit;
    logic                        moving;
    logic                        leaving;
    logic                        response;

    logic [INDEX_WIDTH-1:0]      index_n;
    logic [WORD_WIDTH-1:0]       current_word_n;
    logic [WORD_WIDTH-1:0]       next_word_n;
    logic                        current_valid_n;
    logic                        next_valid_n;
    logic                        inflight_n;
    logic                        inflight_next_n;
    logic                        discard_n;

    assign index_word = index[INDEX_WIDTH-1:OFFSET_WIDTH];
    assign index_offset = index[OFFSET_WIDTH-1:0];
    assign entry_word = next_entry[INDEX_WIDTH-1:OFFSET_WIDTH];

    // Find where the stream enters the word after the current run.
    // This is registered in the cycle after each run change, so two steps
    // must be at least two cycles apart.
    assign in_end_word = (index_word == end_index[INDEX_WIDTH-1:OFFSET_WIDTH]) && (index_offset <= end_index[OFFSET_WIDTH-1:0]);
    assign in_last_word = index_word == last_index[INDEX_WIDTH-1:OFFSET_WIDTH];

    always_comb begin
        if (in_end_word) begin
            entry_after = restart_index;
        end else if (in_last_word) begin
            entry_after = '0;
        end else begin
            entry_after = {index_word + 1'b1, {OFFSET_WIDTH{1'b0}}};
        end
    end

    // Detect the last index of the current run
    assign at_exit = (index == end_index) || (index == last_index) || (&index_offset);
    assign moving = active && step;
    assign leaving = moving && at_exit;
    assign response = rvalid && inflight;

    // Request the current word first, then the next one
    assign req = active && !inflight && !entry_stale && !(current_valid && next_valid);
    assign req_addr = ADDR_WIDTH'(current_valid ? entry_word : index_word);
    assign full = current_valid && next_valid;
    assign pending = inflight;

    // Move the index, the words and the request slot
    always_comb begin
        index_n = index;
        current_word_n = current_word;
        next_word_n = next_word;
        current_valid_n = current_valid;
        next_valid_n = next_valid;
        inflight_n = inflight && !response;
        inflight_next_n = inflight_next;
        discard_n = discard && !response;

        if (grant) begin
            inflight_n = 1'b1;
            inflight_next_n = current_valid;
        end

        if (response && !discard) begin
            if (inflight_next) begin
                next_word_n = rdata;
                next_valid_n = 1'b1;
            end else begin
                current_word_n = rdata;
                current_valid_n = 1'b1;
            end
        end

        if (moving) begin
            index_n = {index_word, index_offset + 1'b1};
        end

        // A request still open for the word being left is dropped on arrival.
        if (leaving) begin
            index_n = next_entry;
            current_word_n = next_word_n;
            current_valid_n = next_valid_n;
            next_valid_n = 1'b0;
            if (inflight_n && !inflight_next_n) begin
                discard_n = 1'b1;
            end
            inflight_next_n = 1'b0;
        end

        if (load) begin
            index_n = load_index;
        end

        if (load || stop) begin
            current_valid_n = 1'b0;
            next_valid_n = 1'b0;
            discard_n = inflight_n;
        end
    end

    // Hold the stream state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            entry_stale <= 1'b0;
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            inflight <= 1'b0;
            inflight_next <= 1'b0;
            discard <= 1'b0;
        end else begin
            if (load) begin
                active <= 1'b1;
            end else if (stop) begin
                active <= 1'b0;
            end
            entry_stale <= load || leaving;
            current_valid <= current_valid_n;
            next_valid <= next_valid_n;
            inflight <= inflight_n;
            inflight_next <= inflight_next_n;
            discard <= discard_n;
        end
    end

    always_ff @(posedge clk) begin
        index <= index_n;
        current_word <= current_word_n;
        next_word <= next_word_n;
        if (entry_stale) begin
            next_entry <= entry_after;
        end
    end

    // Register the bit at the index
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bit_value <= 1'b0;
            bit_valid <= 1'b0;
        end else begin
            bit_value <= current_word[index_offset];
            bit_valid <= active && current_valid && !step && !load;
        end
    end

endmodule
