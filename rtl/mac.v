// ==============================================================================
// mac.v
// Int8 multiply, product register and accumulator
// ==============================================================================

module mac (
    input              clk,
    input              accumulate_clk,
    input      [7:0]   weight,
    input      [7:0]   operand,
    input              first,
    input      [21:0]  start,
    output     [21:0]  sum
);

    reg  [7:0]   operand_q;
    reg  [15:0]  product_q;
    reg  [21:0]  accumulator_q;

    // ------------------------------------------------------------------------------
    // Operand copy and product
    // ------------------------------------------------------------------------------

    wire signed [7:0]   weight_signed  = weight;
    wire signed [7:0]   operand_signed = operand_q;
    wire signed [15:0]  product        = weight_signed * operand_signed;

    always @(posedge clk) begin
        operand_q <= operand;
        product_q <= product;
    end

    // ------------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------------

    // The first column of a sum adds to the start value instead of the old sum.
    wire [21:0]  addend = first ? start : accumulator_q;

    always @(posedge accumulate_clk) begin
        accumulator_q <= addend + {{6{product_q[15]}}, product_q};
    end

    assign sum = accumulator_q;

endmodule
