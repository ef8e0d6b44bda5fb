// Carry out of one bit of an add
module gj_carry (
    input  generate_in,
    input  propagate_in,
    input  carry_in,
    output carry_out
);

    assign carry_out = generate_in | (propagate_in & carry_in);

endmodule
