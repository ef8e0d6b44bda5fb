// Leading-one smear: bit i is set when any bit at or above i is set. A smear split
// over two stages runs its spans from SPAN_FIRST up to below SPAN_LIMIT in each.
module gj_smear #(
    parameter WIDTH = 36,
    parameter SPAN_FIRST = 1,
    parameter SPAN_LIMIT = WIDTH
) (
    input  [WIDTH-1:0] value,
    output [WIDTH-1:0] smeared
);

    function [WIDTH-1:0] smear;
        input [WIDTH-1:0] bits;
        integer span;
        begin
            smear = bits;
            for (span = SPAN_FIRST; span < SPAN_LIMIT; span = span * 2) begin
                smear = smear | (smear >> span);
            end
        end
    endfunction

    assign smeared = smear(value);

endmodule
