// Clock gate around the kit's integrated clock-gating cell.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,        // synchronous, active high
    input  wire test_enable,  // scan_en
    output wire gated_clk
);

    // Reset opens the gate so that every register behind it sees the reset.
    wire gate_open = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_open),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
