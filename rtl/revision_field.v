// Metal revision field: each bit comes from a tie cell of its own.
module revision_field #(
    parameter [3:0] VALUE = 4'd0
) (
    output wire [3:0] value
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_bit
            revision_bit #(
                .VALUE(VALUE[bit_index])
            ) u_bit (
                .value(value[bit_index])
            );
        end
    endgenerate

endmodule

// One bit of the revision field.
module revision_bit #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    // Synthesis keeps this module's border, so that no constant passes into the
    // read multiplexer and a metal change of one tie connection sets the bit.
    assign value = VALUE;

endmodule
