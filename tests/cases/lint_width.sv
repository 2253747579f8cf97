// Bad lint input: an eight-bit sum assigned to four bits.
module lint_width (
    input  logic [7:0] a,
    input  logic [7:0] b,
    output logic [3:0] sum
);

    assign sum = a + b;

endmodule
