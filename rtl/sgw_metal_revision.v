// Metal revision field, one tie-high and one tie-low cell per bit.
module sgw_metal_revision #(
    parameter       WIDTH = 8,
    parameter [WIDTH-1:0] VALUE = {WIDTH{1'b0}}
) (
    output wire [WIDTH-1:0] value
);

    // Both ties of a bit stay in the base layers, so a metal-only change can move
    // the bit's loads from one to the other. The unused tie's output is left open.
    genvar index;
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
            wire high;
            wire low;

            sg13g2_tiehi u_high (
                .L_HI (high)
            );

            sg13g2_tielo u_low (
                .L_LO (low)
            );

            assign value[index] = VALUE[index] ? high : low;
        end
    endgenerate

endmodule
