// Index stream restart points

module stream_setup #(
    parameter int INDEX_WIDTH = 14
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   begin_setup,
    input  logic [INDEX_WIDTH-1:0] length,
    input  logic                   restart_at_point,
    input  logic [INDEX_WIDTH-1:0] point,
    input  logic [INDEX_WIDTH-1:0] end_offset,
    input  logic [INDEX_WIDTH-1:0] weil_index,
    input  logic [INDEX_WIDTH-1:0] start_index,
    output logic [INDEX_WIDTH-1:0] first_restart,
    output logic [INDEX_WIDTH-1:0] first_end,
    output logic [INDEX_WIDTH-1:0] second_restart,
    output logic [INDEX_WIDTH-1:0] second_end,
    output logic [INDEX_WIDTH-1:0] second_start,
    output logic                   done
);

    localparam int FIRST_RESTART = 0;
    localparam int SECOND_START = 1;
    localparam int SECOND_RESTART = 3;
    localparam int FIRST_END = 4;
    localparam int SECOND_END = 6;

    logic [6:0]             issue;
    logic [6:0]             add;
    logic [6:0]             reduce;
    logic [INDEX_WIDTH-1:0] operand_a;
    logic [INDEX_WIDTH-1:0] operand_b;
    logic [INDEX_WIDTH-1:0] addend_a;
    logic [INDEX_WIDTH-1:0] addend_b;
    logic [INDEX_WIDTH:0]   sum;
    logic [INDEX_WIDTH:0]   reduced;
    logic [INDEX_WIDTH-1:0] result;

    // Select the operands of each modular add. The operands are registered
    // ahead of the adder to keep the 15-bit carry chain alone in its stage,
    // and a result is used three cycles after its issue.
    assign operand_a = ({INDEX_WIDTH{issue[FIRST_RESTART] && restart_at_point}} & point)
                     | ({INDEX_WIDTH{issue[SECOND_START]}} & start_index)
                     | ({INDEX_WIDTH{issue[SECOND_RESTART] || issue[FIRST_END]}} & first_restart)
                     | ({INDEX_WIDTH{issue[SECOND_END]}} & second_restart);
    assign operand_b = ({INDEX_WIDTH{issue[FIRST_RESTART] && restart_at_point}} & (length - 1'b1))
                     | ({INDEX_WIDTH{issue[SECOND_START] || issue[SECOND_RESTART]}} & weil_index)
                     | ({INDEX_WIDTH{issue[FIRST_END] || issue[SECOND_END]}} & end_offset);

    // Reduce the registered sum modulo the length
    assign reduced = sum - {1'b0, length};
    assign result = reduced[INDEX_WIDTH] ? sum[INDEX_WIDTH-1:0] : reduced[INDEX_WIDTH-1:0];

    // Step a single bit through the operations
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue <= '0;
            add <= '0;
            reduce <= '0;
            done <= 1'b0;
        end else begin
            issue <= begin_setup ? 7'b0000001 : {issue[5:0], 1'b0};
            add <= begin_setup ? 7'b0000000 : issue;
            reduce <= begin_setup ? 7'b0000000 : add;
            done <= reduce[SECOND_END] && !begin_setup;
        end
    end

    always_ff @(posedge clk) begin
        addend_a <= operand_a;
        addend_b <= operand_b;
        sum <= {1'b0, addend_a} + {1'b0, addend_b};
        if (reduce[FIRST_RESTART]) begin
            first_restart <= result;
        end
        if (reduce[SECOND_START]) begin
            second_start <= result;
        end
        if (reduce[SECOND_RESTART]) begin
            second_restart <= result;
        end
        if (reduce[FIRST_END]) begin
            first_end <= result;
        end
        if (reduce[SECOND_END]) begin
            second_end <= result;
        end
    end

endmodule
