// Carry-save adder tree

module msc_carry_save_tree #(
    parameter int WIDTH  = 20,
    parameter int INPUTS = 15
) (
    input  logic [WIDTH-1:0] operand [INPUTS],
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    if (INPUTS == 2) begin : last
        assign sum   = operand[0];
        assign carry = operand[1];
    end else begin : level
        localparam int GROUPS    = INPUTS / 3;
        localparam int REMAINING = INPUTS - GROUPS;

        logic [WIDTH-1:0] reduced [REMAINING];

        // Compress each group of three rows into two
        for (genvar group = 0; group < GROUPS; group++) begin : compress
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = operand[3*group];
            assign b = operand[3*group+1];
            assign c = operand[3*group+2];

            assign reduced[2*group]   = a ^ b ^ c;
            assign reduced[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar index = 3 * GROUPS; index < INPUTS; index++) begin : pass
            assign reduced[index-GROUPS] = operand[index];
        end

        msc_carry_save_tree #(
            .WIDTH  (WIDTH),
            .INPUTS (REMAINING)
        ) next (
            .operand (reduced),
            .sum     (sum),
            .carry   (carry)
        );
    end

endmodule
