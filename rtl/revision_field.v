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

    // The bit is a tie cell of the kit, so that no constant passes into the
    // read multiplexer and a metal change of one tie connection sets the bit.
    generate
        if (VALUE) begin : g_high
            sg13g2_tiehi u_tie (
                .L_HI(value)
            );
        end else begin : g_low
            sg13g2_tielo u_tie (
                .L_LO(value)
            );
        end
    endgenerate

endmodule
