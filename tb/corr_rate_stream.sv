// Table word watch of one index stream

module corr_rate_stream #(
    parameter int    CLIENT = 0,
    parameter string NAME = "stream"
) (
    input  logic   clk,
    input  longint cycle,
    input  logic   mark,
    input  int     deadline_cut,
    input  logic   ready,
    input  logic   need,
    input  logic   chip_valid,
    input  logic   leaving,
    input  logic   req,
    input  logic   grant,
    input  logic   response,
    input  logic   discard,
    input  logic   inflight_next,
    input  logic   current_valid,
    output int     words,
    output int     late_words,
    output int     short_words,
    output int     flag_mismatches,
    output int     margin_min,
    output longint mark_request,
    output longint mark_grant,
    output longint mark_arrival,
    output longint mark_entry,
    output longint mark_need
);

    // The prefetched word, and the word in use since the last word change
    longint next_request;
    longint next_grant;
    longint next_arrival;
    bit     next_marked;

    longint word_request;
    longint word_grant;
    longint word_arrival;
    longint word_entry;
    longint word_need;
    bit     word_marked;
    bit     word_open;

    initial begin
        words = 0;
        late_words = 0;
        short_words = 0;
        flag_mismatches = 0;
        margin_min = 1 << 30;
        mark_request = -1;
        mark_grant = -1;
        mark_arrival = -1;
        mark_entry = -1;
        mark_need = -1;
        next_request = -1;
        next_grant = -1;
        next_arrival = -1;
        next_marked = 1'b0;
        word_open = 1'b0;
    end

    // Record the margin of a word once it is needed and held.
    // The margin counts the cycles that the word could have come later. The
    // bit register and the chip register each take one cycle after the word
    // is held, so a word held in cycle A serves a chip needed in cycle A + 2.
    function automatic void close_word();
        int margin;
        margin = int'(word_need - 2 - word_arrival);
        if (margin < margin_min) margin_min = margin;
        if (margin >= 0 && margin < deadline_cut) begin
            short_words++;
            $display("ERROR rate: cycle %0d, client %0d (%s) word held %0d cycles ahead of its chip, %0d required",
                     cycle, CLIENT, NAME, margin, deadline_cut);
        end
        if (word_marked) begin
            mark_request = word_request;
            mark_grant = word_grant;
            mark_arrival = word_arrival;
            mark_entry = word_entry;
            mark_need = word_need;
        end
        word_open = 1'b0;
    endfunction

    // Sample between the edges, where every register of the cycle has settled
    always @(negedge clk) begin
        bit held;

        // Judge the word in use at the first chip that reads it
        if (word_open && word_need < 0 && need) begin
            word_need = cycle;
            held = word_arrival >= 0 && word_arrival <= cycle - 2;
            words++;
            if (!held) begin
                late_words++;
                $display("ERROR rate: cycle %0d, client %0d (%s) word not held when its first chip is needed, word change at cycle %0d",
                         cycle, CLIENT, NAME, word_entry);
            end

            // The generator must not take a chip from a word that is not held
            if (!held && chip_valid) flag_mismatches++;
        end

        // File an arriving word, held from the next cycle
        if (response && !discard) begin
            if (inflight_next) begin
                if (next_arrival < 0) next_arrival = cycle + 1;
            end else if (word_open && word_arrival < 0) begin
                word_arrival = cycle + 1;
            end
        end

        // File the request and the grant of each word
        if (req) begin
            if (current_valid) begin
                if (next_request < 0) next_request = cycle;
            end else if (word_open && word_request < 0) begin
                word_request = cycle;
            end
        end
        if (grant) begin
            if (current_valid) begin
                if (next_grant < 0) next_grant = cycle;
            end else if (word_open && word_grant < 0) begin
                word_grant = cycle;
            end
        end

        if (word_open && word_need >= 0 && word_arrival >= 0) close_word();

        // Move to the prefetched word at a word change
        if (leaving) begin
            if (word_open) begin
                $display("ERROR rate: cycle %0d, client %0d (%s) left a word that never arrived", cycle, CLIENT, NAME);
                late_words++;
                margin_min = -(1 << 30);
            end
            word_open = ready;
            word_request = next_request;
            word_grant = next_grant;
            word_arrival = next_arrival;
            word_entry = cycle;
            word_need = -1;
            word_marked = next_marked;
            next_request = -1;
            next_grant = -1;
            next_arrival = -1;
            next_marked = mark;
        end
    end

endmodule
