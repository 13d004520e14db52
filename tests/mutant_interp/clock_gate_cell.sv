// Integrated clock gate cell for the proof

module sky130_fd_sc_hd__sdlclkp_2 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    logic enable;

    // Latch the enable while the clock is low
    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
