// Predictor bench with an 18-cycle slot

module frx_predictor_slot_18_tb;

    frx_predictor_tb #(
        .SLOT_CYCLES (18)
    ) bench ();

endmodule
