// Behavioural model of the kit's ICG cell for the project's own quick simulations.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
