// ==============================================================================
// requant_tb.sv
// Requantization against the rounding rule, all shifts
// ==============================================================================

`timescale 1ns/1ps

module requant_tb;

    reg  [21:0]  value;
    reg  [21:0]  started;
    reg  [4:0]   shift;
    reg          narrow;
    wire [15:0]  rounded_result;
    wire [15:0]  started_result;
    integer      errors = 0;
    integer      trial;
    integer      bound;
    longint      exact;
    longint      expected;

    requant #(.ROUND(1)) u_round (.value(value), .shift(shift), .narrow(narrow), .rectify(1'b0), .result(rounded_result));
    requant #(.ROUND(0)) u_start (.value(started), .shift(shift), .narrow(narrow), .rectify(1'b0), .result(started_result));

    // Rounding constant that a sum starts from, as the sequencer forms it
    function automatic [21:0] rounding(input [4:0] amount);
        if (amount == 0) begin
            return 22'd0;
        end
        if (amount > 21) begin
            return 22'd1 << 20;
        end
        return 22'd1 << (amount - 1);
    endfunction

    initial begin
        for (trial = 0; trial < 200000; trial = trial + 1) begin
            shift  = $urandom_range(0, 31);
            narrow = $urandom_range(0, 1);
            // Sums stay within +-2^20, the bound of the lane sums.
            bound  = (trial % 4 == 0) ? 64 : 1048575;
            exact  = $signed($urandom_range(0, 2 * bound)) - bound;
            if (trial % 8 == 1) begin
                exact = ((exact >>> shift) <<< shift) + (shift > 0 ? (64'sd1 <<< (shift - 1)) : 0) - (trial % 16 == 1);
                if (exact > 1048575 || exact < -1048575) begin
                    exact = 0;
                end
            end
            value   = exact[21:0];
            started = exact[21:0] + rounding(shift);
            #1;
            expected = (shift > 0) ? ((exact + (64'sd1 <<< (shift - 1))) >>> shift) : exact;
            if (narrow) begin
                expected = (expected > 127) ? 127 : ((expected < -128) ? -128 : expected);
            end else begin
                expected = (expected > 32767) ? 32767 : ((expected < -32768) ? -32768 : expected);
            end
            if ($signed(rounded_result) != expected || $signed(started_result) != expected) begin
                if (errors < 10) begin
                    $display("x %0d shift %0d narrow %0d: %0d and %0d, expected %0d", exact, shift, narrow,
                             $signed(rounded_result), $signed(started_result), expected);
                end
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("REQUANT PASS");
        end else begin
            $display("REQUANT FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
