// Times of the first ingress beat and the last egress beat of one bench run.
`timescale 1ns/1ps

module power_window_tb;

    baize_sgw_tb bench ();

    real first_ingress = -1.0;
    real last_egress   = -1.0;
    int  ingress_beats = 0;
    int  egress_beats  = 0;

    // A beat is taken on the rising core_clk edge that sees valid and ready.
    always @(posedge bench.core_clk) begin
        if (bench.ing_valid === 1'b1 && bench.ing_ready === 1'b1) begin
            if (ingress_beats == 0) first_ingress = $realtime;
            ingress_beats <= ingress_beats + 1;
        end
        if (bench.egr_valid === 1'b1 && bench.egr_ready === 1'b1) begin
            last_egress  = $realtime;
            egress_beats <= egress_beats + 1;
        end
    end

    final begin
        $display("WINDOW first_ingress_ns %0.3f", first_ingress);
        $display("WINDOW last_egress_ns %0.3f", last_egress);
        $display("WINDOW ingress_beats %0d egress_beats %0d", ingress_beats, egress_beats);
    end

endmodule
